Channel staging and frame aligner
=================================

Each receive link has a ``channel_staging`` unit that drops the bursts of the
grant SIDs set in its link's drop table and keeps the byte streams of its
eight channels until the lane has walked them and the aligner has read the
delivered frames back. Each lane has a ``frame_aligner`` that serves the
lane's descriptors in order, reads delivered frames from its two staging
units and packs them, with their tags, into whole records for the output
merge. Both units run on core_clk and have the ports of the specification.
``small_fifo`` (distributed RAM, head read asynchronously) and ``block_fifo``
(a registered memory read with a two-register output stage, in block RAM
with ``BLOCK_RAM``, in distributed RAM with ``LUT_RAM`` and otherwise where
synthesis puts it) are shared modules. Each keeps
its flags in registers beside its count: ``small_fifo`` has ``any`` (not
empty) and ``block_fifo`` has ``above`` (more than ``ABOVE`` entries stored,
set in reset).

Every output that another unit uses comes from a flip-flop or a block RAM
output register, as the specification's unit boundaries require. Inputs from
other units are either taken straight into registers or pass through a few
look-up tables inside the unit.

Channel staging
---------------

Memory
~~~~~~

The 32 KB store is built as sixteen byte lanes, each a 2,048 x 8 memory that
maps to one DP16KD in its 2,048 x 9 mode, sixteen block RAMs in all. Beat
address b of the store holds byte j of the beat in lane j. Every lane has its
own write address and write enable, which gives byte-enable writes and more:
a DATA entry of up to eight bytes that straddles two beats is written in one
cycle, the lanes at or above the write offset taking the current beat and
the lanes below it taking the next beat, which may lie in the next page. A
lane that is not written keeps its byte, so a segment that starts inside a
beat leaves the earlier bytes of that beat alone. All lanes share one read
address. The synthesis log shows one ``mapping memory ... via $__DP16KD_``
line for each ``byte_lane[j].memory``, one for the ring and one for the drop
table (``table_memory.table_word``).

Pages
~~~~~

The store is split into 128 pages of 256 bytes, and the physical beat of
stream position p of a channel is {page, p[7:4]}, the page being the ring
entry of that channel at p[14:8]. The ring is a 1,024 x 7 table (channel,
page index) in one more block RAM, used through two ports. Port A
translates read requests. Port B writes the page number of a newly taken
page, one cycle after the allocation and so before its segment can be
committed, and reads the page numbers that are about to be freed.

.. table:: Channel state

   ================ ===== =====================================================
   Register         Bits  Content
   ================ ===== =====================================================
   committed        15    position after the last committed byte
   committed_page   7     page holding the committed position, used when the
                          position is not on a page boundary
   tail             7     first page index still held
   target           7     page index up to which pages are to be freed
   expected         8     sequence number the next committed segment should
                          carry (distributed RAM)
   expected_valid   1     the expected number is known
   page flags       2     the committed position is on a page boundary, or in
                          a page's last beat
   burst_open       1     a burst of the channel is open in the filter
                          (distributed RAM)
   burst_drop       1     the open burst is dropped (distributed RAM)
   ================ ===== =====================================================

A page is taken when the first byte is written into it. A segment of at most
256 bytes takes at most one page, because a segment that starts on a page
boundary fits in one new page and a segment that starts inside a page
continues in that page and can spill into only one more. Free pages come
from a spare page register, which is cleared in the cycle after it is used
and refilled in the cycle after that, then from the pages not handed out
since reset, then from a 128-entry recycled list in distributed RAM. The free
count covers all three. It counts a page once it is pushed into the recycled
list and takes an allocation off a cycle late. The header check allows for
an allocation whenever the held entry is a DATA entry that may need a page,
whatever its count.

The write page, and the page to return if the segment is dropped, are
recorded in the cycle after the allocation, while the page is still in the
spare register. A commit or a drop in that cycle takes the page from the
spare register.

Segments
~~~~~~~~

Entries from the receive link enter a two-entry buffer. The held entry is
the one being worked on, and a second entry waits behind it when it arrived
while the held entry could not finish. ``in_ready`` is a register that is set
when the waiting slot is free after the cycle, so the receive link sees it
one cycle before it can use it and staging still takes one entry a cycle.
``in_ready`` is low in reset. The kind of the held entry and the checks on
its count are decoded as it is loaded, so the decision to hold it starts
from registers. The segment that is open at a time is
written at the channel's write position, which starts at the committed
position. Nothing of it is visible to the lane until it is committed, so a
failed segment is simply overwritten by the next segment of its channel.

.. table:: Entry handling

   ====== =============================== =====================================
   Entry  Held while                      Action
   ====== =============================== =====================================
   HEADER its lookup cycle, then, for a   opens a segment of the header's
          passed segment, fewer than two  channel, dropping one left open, as
          free pages                      a skip segment when the filter drops
                                          it
   DATA   a passed segment is open, the   writes count bytes at the write
          spare is empty and the write    position, or only counts them in a
          position is at a page start or  skip segment; a count outside 1 to 8
          in a page's last beat           or past the header length marks the
                                          segment bad
   END    it commits, or completes a skip commits when data[0] (crc_ok) is set,
          with a gap, and the segment     the segment is not bad and exactly
          queue is full                   its length was written, or completes
                                          a skip segment under the same
                                          conditions; otherwise drops the
                                          segment
   FLUSH  the segment queue is full       drops the open segment, forgets the
                                          eight expected sequence numbers and
                                          open bursts and queues a marker
   ====== =============================== =====================================

A commit moves the committed position to the write position, sets ``gap``
when the expected number is known and differs from the segment's, and makes
the expected number the segment's plus one. The first committed segment after
a reset or a FLUSH therefore never has ``gap`` set. A failed segment returns
the page it took, if any, through the recycled list. ``event_no_space``
pulses once for each header that has to wait for pages. DATA and END entries
with no open segment are ignored.

The hold condition of a DATA entry does not look at its count, so an entry
that fits in the current page can also wait. While a segment is open at
least one free page is counted, so the spare is empty only in the second
cycle after an allocation. The entry after the allocating one never needs a
page, because its write position is neither at a page start nor in a page's
last beat. The next segment's first DATA entry comes at least three cycles
after the allocation, behind an END and a header, so the wait never happens
in normal operation. It lasts one cycle when a header drops the segment
right after its allocation.

The segment queue holds 64 descriptors, in an input register whose write
enable comes from a flip-flop, a ``block_fifo`` in 48 DPR16X4 and its
two-register output stage, the last of which drives ``segment_valid`` and
``segment_desc``. The queue is full when its count, which covers the input
register, the memory and the output stage, reaches 64. The output stage is
refilled in the cycle it is taken (``segment_ready`` from the lane), so the
lane can take one descriptor a cycle. A marker enters the queue behind the
last committed segment of the link. A commit reaches ``segment_valid`` four
cycles after its END entry is worked on.

Drop filter
~~~~~~~~~~~

The drop table is one DP16KD in true dual-port use, both ports 1,024 x 18
with 16 bits used, laid out as the specification gives (``drop_table``).
Port A writes and reads for the host and writes for the reset sweep. Port B
only reads, for the lookup. Synthesis infers the block RAM from a memory
with ``no_rw_check``, so it adds no read-during-write logic, and the
collision of a host write with a lookup is handled in fabric. Port B's data
comes about 4.3 ns after the clock edge (the block RAM has no output register
here), so each header is decided in a lookup cycle of its own between its
load and its work, and everything that the decision needs besides the table
word is worked out before the edge that loads the header. Only the bit
select lies behind the block RAM.

.. table:: Header timing

   ======= ====================================================================
   Cycle   Action
   ======= ====================================================================
   L       The held slot is free and the header is the next entry, from the
           waiting slot or from ``in_entry``. Port B's address is SID[13:4],
           and the edge that loads the held slot clocks the read. In the same
           cycle the channel's expected number and burst state are read from
           distributed RAM, the burst and gap tests are made, and a host
           write of the same table word at that edge is found, with the bit
           it writes for the SID. An END that completes in this cycle is
           passed straight to a header of its own channel. The edge registers
           a one-hot SID[3:0], whether the table bit decides, the decision
           when it does not (the burst's drop bit or the written bit), and
           the gap.
   L+1     Lookup cycle, the header is held. The table bit is an AND-OR of
           port B's data with the one-hot SID[3:0], and the decision and its
           inverse go into ``is_skip`` and ``is_header`` three look-ups from
           the block RAM output. Both are zero outside the lookup cycle,
           because the registers loaded in L are.
   L+2     The header is worked on as in the entry table, with the decision
           from its register. A skip header never waits for pages. The burst
           state is written from ``is_skip`` in every cycle until the header
           is taken.
   ======= ====================================================================

A segment continues its channel's burst when ``burst_open`` is set, SOB is
clear, ``expected_valid`` is set and the sequence number equals
``expected``. It is then dropped when ``burst_drop`` is set. Any other segment
is dropped when its own drop bit is set. ``burst_drop`` takes the decision
and ``burst_open`` the inverse of EOB. The burst state changes for every
header that reaches the lookup cycle, whether or not its segment commits.

``expected`` and the burst state sit in distributed RAM, eight entries each,
which cannot be cleared at once. Both are read only together with
``expected_valid``, which a core reset and a FLUSH clear, so clearing that
bit closes every open burst of the link, and the channel's state is
rewritten by its next header before a segment of it can complete and set
``expected_valid`` again.

A header loaded in the cycle in which another header is taken would read the
burst state before the other's write. The receive link never sends two
headers in a row, because every segment has at least one DATA entry, and
such a header continues no burst.

The header sets ``open_skip`` for a dropped segment. A skip segment's DATA
entries are checked and counted against its length but write no byte lane,
take no page and never wait for the spare, because its header loads page
flags that say the write page is valid and no page boundary is near, and its
DATA entries keep them so. Its END completes the skip under the conditions
of a commit: ``expected`` and ``expected_valid`` are set as by a commit,
``gap`` comes from the same comparison, ``event_segment`` and ``event_drop``
pulse, and ``event_gap`` pulses on a gap. ``event_drop_channel`` and
``event_drop_bytes`` are the open segment's channel and length registers,
which keep their values until the next header is taken, at least two cycles
after the END. The committed position, its page and page flags, the ring and
the free pages stay as they were. A skip with a gap writes a gap-only
descriptor into the segment queue and waits like a commit while the queue is
full. A skip without a gap writes nothing there and never waits.

A host write in cycle W writes table word 2w with bits 15:0 at the end of W
and word 2w+1 with bits 31:16 at the end of W+1. A host read in cycle R
reads the same two words at the end of R and R+1. The low half is
registered, and ``filter_read_valid`` is high in R+2, with the high half
straight from port A's data. The register bank holds the address and the
write data until the access is done and starts no other access meanwhile.
While ``table_sweep`` is high, port A writes zero at
``table_sweep_address`` in every cycle. Staging and the register bank are in
reset for the whole sweep, so it never meets a lookup or a host access.

In simulation a port B read of the word that port A writes at the same edge
returns random data, as the device leaves it undefined, so a lookup that
missed the written bit would show.

Releases
~~~~~~~~

The release port has no back-pressure, so a release only moves the
channel's target and a freer frees the pages in the background. A release
of channel c to position p is taken when p lies between target x 256 and the
committed position, taken modulo 32 KB. It then sets the target to p[14:8],
which frees every page of c that lies wholly before p. A repeated, stale or
out-of-range release changes nothing. A release is registered as it arrives
and the channel's target and committed position are looked up into
registers in the next cycle, with a target written in that cycle passed
straight to the lookup. The check is made in the cycle after the lookup and
applied in the next one. When two releases of one channel follow each other
directly, the second is checked against the page of the first, which may
have moved the target in between.

The freer picks the lowest channel whose tail differs from its target into
a register, reads that channel's tail in the next cycle, reads the page
number at the tail through ring port B in the cycle after (waiting while an
allocation writes the ring), advances the tail, and pushes the page into the
recycled list a cycle later. A pick is made only after the last tail update,
and targets only move forward, so a picked channel still has a page to
free. It frees a page every three cycles, against one page taken every 80
cycles at the full link rate.

A channel can hold at most 127 pages (32,512 bytes), because a header is
held until two pages are free and a segment takes at most one. The distances
in the release check are therefore never ambiguous modulo 32 KB. The
specification's worst occupancy of 21,867 bytes takes 86 pages and leaves 42
free.

Read port
~~~~~~~~~

The port serves one read a cycle, a lane read whenever one arrives and
otherwise the oldest aligner read. Aligner reads are taken into a queue of two
registers when ``aligner_read_request`` and ``aligner_read_grant`` are both
high. ``aligner_read_grant`` is a register, set when the queue will hold at
most one read after the cycle, so a steady stream of aligner reads is taken
and served one a cycle while the lane is idle. A lane burst fills the queue,
and the grant then stays low until the lane leaves a cycle free.

.. table:: Read timing

   ====== ====================================================================
   Cycle  Action
   ====== ====================================================================
   0      A lane read arrives and is served, or else the head of the aligner
          queue is served. The ring entry is read.
   1      The store is read at {page, beat[3:0]}.
   2      ``read_data`` holds the beat, with ``read_lane_valid`` or
          ``read_aligner_valid``.
   ====== ====================================================================

An aligner read is served one cycle after it is taken at the earliest, so its
data returns three or more cycles after the take, in take order.

``read_data`` comes straight from the block RAM outputs, so a reader must
register it before use. A byte that is written in the cycle it is read
returns an undefined value. Such a byte is never committed data, which is
why the memories carry ``no_rw_check``.

``occupancy`` is (128 - free pages) x 256, registered, and includes pages
that are waiting for the freer.

Frame aligner
-------------

Service order
~~~~~~~~~~~~~

Descriptors pass an input register and enter a 512-entry queue in two block
RAMs (512 x 69). ``desc_almost_full`` is a register set from the queue's next
count while more than 478 entries are stored, and it is set in reset. The
lane needs room for 32 descriptors from the last cycle in which it saw the
flag low. Two more are reserved because two descriptors are outside the
count when the lane decides: one in the input register and one sent while a
register on the lane's side still showed the flag low. The unit testbench
drives exactly that lane and fills the queue to 512.

Descriptors are taken strictly in queue order. A DELIVER is loaded into the
issue registers in the cycle its predecessor has its last beat taken, so
consecutive frames are read with no gap. It reads beats (start + 4)[14:4] to
(start + 5 + LEN)[14:4] of its link's staging unit. ``read_request``,
``read_channel`` and ``read_beat`` are registers worked out from the issue
state of the next cycle, and a read is taken in a cycle in which request and
grant are both high. Requests are made only while fewer than 16 beats are in
flight or waiting in the beat buffers. A RELEASE is taken as soon as the
release queue has room.

Every descriptor enters an eight-entry release queue in order. A RELEASE's
entry leaves as soon as it reaches the head. A DELIVER's entry leaves only
after the data of its last beat has returned, so a release never overtakes
the reads of a frame ahead of it, whatever the staging latency. Each taken
read pushes a flag, set for the last beat of a frame, into a 16-entry queue of
its link, and each returned beat pops one. A link's data returns in take
order, so a popped set flag marks the return of the oldest outstanding last
beat of that link, and a per-link count holds these until their entries
leave. ``release_valid``, ``release_channel`` and ``release_to`` are
registers, so a release leaves three cycles after ``read_valid`` of the last
beat at the earliest.

Packing
~~~~~~~

Returned beats are registered once and queued in a 16-beat buffer for each
link, because the two staging units return data at their own latencies and a
frame on one link can be served before the end of a frame on the other. The
packer takes beats from the buffer of the frame that still needs beats, or
else of the next frame, a choice kept in a register.

Entry e of a record holds record bytes 18e to 18e + 17. The tag replaces
FC, MAC_PARM, LEN and the HCS, six bytes, so record byte k equals frame byte
k for every k of at least 6 + ELEN, frame byte k - 2 for 6 <= k < 6 + ELEN
(the EHDR moves two bytes later because the HCS is removed) and tag byte k
below 6. ELEN counts as zero when EHDR_ON is clear. The packer therefore
takes 18 frame bytes N at the entry's own position through one byte shifter,
forms S from N and the last two bytes of N of the previous entry, and selects
per byte the tag, S, N or zero. The bytes after the record's end are zero.

The shifter works on a window of three beats and an offset o, the position
of the entry's first frame byte relative to the first beat of the window.
o starts at start[3:0]. An entry is written when o is below 16 and the
window holds every beat the entry needs, (o + n - 1) / 16 + 1 beats for n
record bytes in the entry. After each entry o grows by 18 and the window
drops a beat, a net step of 2, and when o reaches 16 or 17 the window drops a
beat without an entry. Nine beats thus give eight entries, and the packer
keeps up with one beat a cycle. When start[3:0] is 12 or more, the first beat
read is the one after the FC byte's beat, and the first window slot is
counted as filled without a read. At a record's end the window is emptied and
the next frame's parameters, waiting in a register, are loaded in the same
cycle.

A window slot keeps its beat only in a cycle in which the packer stalls
(no entry and no dropped beat) with the slot inside the window. In any other
cycle it takes the beat of the slot above when the window moves past it and
the frame goes on, and otherwise the buffer head, which stays outside the
window count when there is no fill. The enables and selects of the 384
window registers are thus worked out from registers alone. The other
next-state values of the packer are worked out both for a cycle with an
entry and for one without, and the emit decision selects between them last.

Record FIFO
~~~~~~~~~~~

The record FIFO holds 1,024 entries of two 72-bit words in eight block RAMs
(1,024 x 18 each). A record starts in word 0 of a new entry. The packer
writes only while fewer than 1,020 entries are stored. The strobe codes are
not stored. They are rebuilt at the output from each record's LEN, which is
in bytes 3 and 4 of its first entry: 6 + LEN bytes are left at the first
entry and 18 fewer at each further one, an entry is the last when 18 or fewer
are left, and its second word belongs to the record when more than 9 are
left. This is worked out one entry ahead, so ``record_last``,
``record_second`` and the strobe codes come from registers.

``record_available`` is a register, set while the output register holds an
entry and at least one record has its last entry written, and worked out from
the next state of both. The head is popped in a cycle in which
``record_read`` and ``record_available`` are both high, so a read that the
merge raises a cycle ahead and that finds no record is ignored.
``record_read`` is a merge register, and the aligner puts the pop logic after
it. A
started record is complete in the FIFO, so the merge can take one entry a
cycle up to ``record_last`` and never finds the head empty on the way.
``record_available`` describes only the head. A merge that decides a cycle
ahead therefore sees the head of the next record one cycle after the cycle in
which it pops a record's last entry.

Throughput
~~~~~~~~~~

.. table:: Aligner smoke test, both links, output never stalled

   ============================== ============ ================= =============
   Traffic                        Lane reads   Beats per cycle   Words a cycle
   ============================== ============ ================= =============
   1,524-byte frames              none         0.994             1.71
   70-byte frames                 none         0.963             1.48
   1,006 to 1,505-byte frames,    40% of       0.983 of the free not measured
   link 0 only                    cycles       cycles
   ============================== ============ ================= =============

A 70-byte record needs five or six beats for eight words, so 1.6 words a
cycle is the most that one beat a cycle can give for it. The transmit link
needs at most 0.79 words a cycle from each aligner in the interface
document's worst mix. The testbench's merge starts a record only from a head
that it sees and does not pop in the same cycle, which leaves one idle cycle
after every record and accounts for most of the loss on 70-byte frames.

Resources
---------

.. table:: synth_ecp5 -nowidelut, one instance

   =============== ===== ===== ========= ===== ======
   Unit            LUT4  CCU2C DPR16X4   FF    DP16KD
   =============== ===== ===== ========= ===== ======
   channel_staging 1,397 102   64        1,181 17
   frame_aligner   2,080 212   84        1,769 10
   =============== ===== ===== ========= ===== ======

The seventeenth block RAM of a staging unit is its ring. These are the
release 1.0 figures, against which the drop filter's limit in the
specification is set, and the drop table is an eighteenth. Out-of-context
timing is recorded in the run record "Channel staging and frame aligner,
out-of-context timing".

.. table:: Channel staging with the drop filter, synth_ecp5 -nowidelut

   ======================== ========== ======= ===== ======
   Version                  LUT4+CCU2C DPR16X4 FF    DP16KD
   ======================== ========== ======= ===== ======
   release 1.0, same tools  1,540      64      1,203 17
   second release           1,623      67      1,231 18
   limit                    1,648      70      1,299 18
   ======================== ========== ======= ===== ======

The second release adds the drop filter, which takes three DPR16X4 and the
drop table's block RAM, and the segment queue's two-register output stage.
The eight expected sequence numbers moved into distributed RAM, which more
than pays for the filter's own registers. ``make -C tb/unit/staging
resources`` synthesizes the unit and fails when a count is over the limit
row, and the staging CI runs it. ``make -C tb/unit/staging ooc-seeds``
synthesizes the unit once and places and routes it on seeds 1 to 4 side by
side at 140 MHz, one thread each.

Smoke tests
-----------

``make -C tb/unit/staging`` builds and runs two Verilator testbenches.
``staging_tb`` writes segments of several channels with failed segments,
sequence gaps, FLUSH entries, a header without an END, a full segment queue,
a stall for pages and a channel whose positions wrap past 32 KB. It reads
every committed byte back through both read ports with random collisions,
releases in order with repeated and stale positions mixed in, and compares
descriptors, events and occupancy with its own model. It models the aligner
read queue and checks the grant in every cycle, the cycle in which each read
is served and its data. A last phase has the lane read in bursts of 12
cycles while the aligner requests in every cycle, and fails unless the grant
held requests back and some read waited behind the lane.

The drop table starts with random contents, and the testbench drives the
reset sweep as the top does and reads the window back as zero. The filter
phases set drop bits through the window and compare descriptors, events and
the dropped segments and bytes of each channel with the model's decisions:
whole bursts dropped and passed, later segments of a burst that carry other
SIDs, a table write in mid-burst, segments with no open burst after an EOB
and after a gap, skips with and without a gap (gap-only descriptors), a
failed skip, a FLUSH inside a dropped burst, skips at a full segment queue
and with one free page, skips with the reads held back (no byte written),
window writes that start two cycles before to one cycle after a header's
lookup on the same word for SIDs in both halves and both bit values, random
traffic with window accesses beside it, and core resets with the table set
followed by a window read or write in the first cycle after them. Removing
the bypass, the sweep, the expected-number gate on burst continuation, the
gap-only descriptor, the END passed to the next header, the skip's write
gate or the skip's page flags each makes it fail.

``aligner_tb`` drives a behavioural staging model with the same read queue
on each link and a lane that reads at random or in bursts of up to 32
cycles. The model overwrites every freed page, so a release that overtakes a
read shows as wrong bytes, and a release that arrives before the data of its
frame's last beat fails on its own. The testbench compares every record word,
strobe code, ``record_second`` and ``record_last`` with records built from
the descriptors. Its merge sets ``record_read`` a cycle ahead, sometimes with
no record available, and fails if the head is not available in the middle of
a record. One phase stalls the output and drives
a lane that sees ``desc_almost_full`` a cycle late and then sends 32 more
descriptors, and fails if one is written into a full queue. ``SEED=n`` picks
the random seed.
