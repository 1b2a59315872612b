Specification
=============

The splitter is built from seven kinds of unit in one core clock domain and
five link clock domains. Four receive links bring segments into the core.
Each link has its own channel staging unit, which drops the bursts of the
grant SIDs that the host has chosen and holds its eight channels' byte
streams. Two splitter lanes walk the frame boundaries, lane 0 over
links 0 and 1 and lane 1 over links 2 and 3. Each lane's frame aligner reads
good frames back out of staging and builds tagged records, and the output
merge sends records and requests over the transmit link. Statistics and the
register bus sit beside the data path. The link and record formats are in
the interface document.

.. table:: Units

   ===================== ===== ============================ =========================
   Unit                  Count Module                       Clock
   ===================== ===== ============================ =========================
   receive link          4     ``rx_link``                  rx_sclk[n], core_clk
   channel staging       4     ``channel_staging``          core_clk
   splitter lane         2     ``splitter_lane``            core_clk
   frame aligner         2     ``frame_aligner``            core_clk
   output merge          1     ``output_merge``             core_clk
   transmit link         1     ``tx_link``                  tx_sclk, tx_left_sclk
   statistics            1     ``statistics``               core_clk
   host port             1     ``qspi_slave``,              core_clk
                               ``register_bank``
   ===================== ===== ============================ =========================

Shared types and constants are in ``splitter_pkg``. A stream position is a
15-bit byte offset in a channel's stream, taken modulo 32 KB, and a beat
position is a stream position without its four low bits.

Clocks
------

.. table:: Clocks

   ============= ========= ===================================================
   Clock         Frequency Source
   ============= ========= ===================================================
   ref_clk       25 MHz    board oscillator
   core_clk      93.75 MHz core PLL, VCO 750 MHz, CLKOP divide 8, feedback
                           from CLKOS divide 5 (150 MHz), PFD 25 MHz
   rx_eclk[n]    300 MHz   forwarded clock of link n through ECLKSYNCB
   rx_sclk[n]    150 MHz   CLKDIVF divide 2 of rx_eclk[n]
   tx_eclk       300 MHz   right transmit PLL CLKOP, VCO 600 MHz divide 2,
                           through ECLKSYNCB in banks 2 and 3
   tx_sclk       150 MHz   right transmit PLL CLKOS divide 4
   tx_left_eclk  300 MHz   left transmit PLL CLKOP through ECLKSYNCB in the
                           left transmit bank
   tx_left_sclk  150 MHz   left transmit PLL CLKOS divide 4
   ============= ========= ===================================================

The device has four CLKDIVF blocks, two per side, and all four serve the
receive links. Five geared links would need five, so the transmit gearboxes
take their 150 MHz clock straight from their PLL's CLKOS, phase-aligned with
CLKOP by the PLL. The phase margin between the edge clock and this slow
clock is derived from the routed clock delays at each release.

The transmit link needs 20 output pairs. True LVDS outputs exist only on A/B
pairs, of which the right side bonds 17 and the left side 16, and the
emulated LVDS25E output is rated for 150 MHz, half the pair rate. The
transmit clock, strobe and 15 data pairs therefore use the 17 right-side
pairs and the other three data pairs use a left bank with their own PLL.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
synchronously. A two-clock structure (an asynchronous FIFO or a handshake)
is reset on both sides whenever either side is, by ``cross_reset``. Its read
side is released first and its write side only after it has seen the read
side running, so neither side runs against a stale pointer.

The core reset leaves its synchronizer through one register per unit
(``reset_copy``), each placed near its unit, so that no reset net spans the
die. Every copy is set asynchronously with the synchronizer and takes as
data the synchronizer's output or the sweep flag, so all units leave reset
in the same cycle, one after the sweep ends. The testbench takes the host
port's copy as the end of the core reset.

The drop filter tables are cleared inside the core reset. Beside the
synchronizer sit a sweep flag and a 10-bit sweep address, and the
synchronizer sets the flag and clears the address asynchronously. From the first cycle in which the synchronizer's
output is low, the address counts up one a cycle and every staging unit
writes zero into its table word at that address (``table_sweep``,
``table_sweep_address``). The flag falls after word 1,023 is written. Every
unit, the host port included, is held in reset until then, so the first
access after the reset finds every table cleared, and the receive links
stay in reset as well, so no segment waits behind the sweep.

.. table:: Core reset length

   =============================================== ==============
   Term                                            Core cycles
   =============================================== ==============
   table words per link, 16,384 SIDs at 16 a word  1,024
   sweep, one word a cycle, four tables at once    1,024
   copies, one register after the sweep flag       1
   core reset after the synchronizer releases      1,025 (10.93 µs)
   release 1.0, copies only                        1
   longer than release 1.0                         1,024 (10.92 µs)
   =============================================== ==============

Two other resets reach logic far from where they are made, and take the
same kind of register on the way. A receive link's aligner at the pins
takes its own copy of the link reset, so it leaves reset one rx_sclk cycle
after the deframer. Each transmit side takes its word FIFO's read reset
through one register before the pair of registers at each gearbox, so a
gearbox reset is applied and released one slow clock cycle after its FIFO's.

.. table:: What each reset does

   ================== ======================== ===============================
   Reset              Source                   Effect
   ================== ======================== ===============================
   core               rst_n or core PLL unlock everything in core_clk, every
                                               segment FIFO and both word
                                               FIFOs. Counters and tables
                                               return to their reset values,
                                               and the drop filter tables
                                               are swept to pass-all before
                                               any unit leaves reset, 1,025
                                               cycles after the synchronizer
                                               releases. Training follows.
   rx_sclk[n]         link manager of link n   the link is cut (see `Link
                      (cut, disable) or core   loss and rejoin`_), and its
                      reset                    divider and gearboxes are
                                               reset by the edge clock
                                               start-up before the release.
                                               The rest of the device keeps
                                               running.
   tx_sclk and        rst_n or either          both transmit domains and both
   tx_left_sclk       transmit PLL unlock      word FIFOs. The merge discards
                                               the record in flight, counts
                                               the discarded words and sends
                                               training when both domains
                                               run again. The core keeps
                                               running and staging absorbs
                                               the traffic.
   ================== ======================== ===============================

No port accepts a transfer while the logic behind it is in reset. A receive
link in reset presents nothing to staging, a word FIFO in reset is full to
the merge, and the host port ignores transactions during a core reset.

Clock crossings
---------------

Every crossing is one of the structures below. Nothing else crosses between
clocks.

.. table:: Clock crossings

   ================= =============== ==========================================
   From              To              Structure
   ================= =============== ==========================================
   rx_sclk[n]        core_clk        segment FIFO ``async_fifo`` 512 x 71,
                                     which also carries the cut entry
   rx_sclk[n]        core_clk        status bits (aligned, stopped) and a
                                     clock activity toggle through
                                     ``sync_bit``
   rx_sclk[n]        core_clk        link counts, four Gray codes of 9 bits
                                     in all, through ``sync_bit`` (`Link
                                     counts`_)
   core_clk          rx_sclk[n]      link reset through ``cross_reset``
   core_clk          rx_sclk[n]      CRC_ERROR_LIMIT, quasi-static, from a
                                     register of ``rx_fabric`` through
                                     ``sync_bit`` (`CRC error limit`_)
   core_clk          rx_eclk[n],     ``edge_stop`` and ``edge_reset``, link
                     rx_sclk[n]      manager registers straight into
                                     ECLKSYNCB STOP, CLKDIVF RST and the
                                     four IDDRX2F RST (`Edge clock
                                     start-up`_)
   core_clk          tx_sclk         right word FIFO (``word_fifo``, block
                                     RAM read through its output register),
                                     2 words written per core cycle, one
                                     read per tx_sclk cycle
   core_clk          tx_left_sclk    left word FIFO, distributed RAM, same
                                     pointers' rules
   tx_sclk,          core_clk        FIFO Gray pointers (inside
   tx_left_sclk                      ``word_fifo``), PLL lock through
                                     ``sync_bit``
   tx_sclk           core_clk        transmit status code through
                                     ``sync_bit``, Gray coded (idle 00,
                                     training 01, trained 11)
   qspi pins         core_clk        ``sync_bit`` on SCK, CS and data. CS
                                     also sets the host port's drive release
                                     flop asynchronously
   rst_n, PLL locks  every domain    ``reset_sync``
   ================= =============== ==========================================

The transmit status is one two-bit code in which every change outside a
reset flips one bit, so a TX_STATUS read returns the state before or after a
change. A reset of the transmit domains takes the code from trained to idle,
two bits at once. The synchronizer of the training bit is reset by the write
reset of the right word FIFO, which asserts from the same request as the read
reset that clears the code. The two reset nets arrive far less than a core
cycle apart, and the synchronizer's output flop would take a value that the
first flop sampled during the change only one core edge later, when it is
already held in reset. The trained bit's synchronizer is reset with the core
alone, so after a transmit reset it clears two or three core cycles after
the code. The output therefore passes through 10, which reads as idle, and
never shows training on the way from trained to idle.

Unit boundaries
---------------

The units of the core clock sit far apart on the die: a lane and its
aligner can be 40 rows from each other, and a route that long takes 3 to
4 ns of the 10.67 ns cycle. So no register-to-register path in core_clk has
logic in two units. A signal may leave a unit from logic (a look-up table or
a carry chain), but then the receiving unit takes it straight into
flip-flops or block RAM ports; or it leaves from a flip-flop, and the
receiving unit may put logic after it. Glue logic in ``splitter_top`` counts
as a unit of its own. The units are the top-level instances: each receive
link, each staging unit, each lane, each aligner, the merge, the transmit
link, statistics, the host port, the register bank and the reset
synchronizers.

The rule concerns paths that end at a register. A path that ends at a pin
has no receiving unit, so a unit may drive an I/O buffer from logic. The
host port drives the output enable of ``qspi_io`` from its own gate, and the
inversion at the tristate input of the buffers in ``splitter_top`` merges
into that gate in synthesis.

``flow/cross_unit_paths.py`` checks this on a synthesis that keeps the
hierarchy until the look-up tables are mapped: it lists every core_clk
look-up table or carry cell of one unit that has an input driven by logic of
another unit.

The handshakes between units follow from the rule:

- **Receive link to staging.** ``out_valid`` and ``out_entry`` come from
  flip-flops. ``in_ready`` is a staging flip-flop: staging takes entries into
  a two-entry buffer and ``in_ready`` says that the buffer can take an entry
  in this cycle. An entry moves when ``out_valid`` and ``in_ready`` are both
  high. ``in_ready`` and the aligner grant rise on the first clock edge
  after a core reset ends. Staging forms the drop table's lookup address
  from ``out_entry``, or from the entry waiting in its buffer, and takes it
  straight into the block RAM port.
- **Drop table access.** ``filter_write``, ``filter_read``,
  ``filter_address`` and ``filter_write_data`` come from register bank
  flip-flops and go straight into the table's host port in each staging
  unit. ``filter_read_data`` comes from the block RAM output and the low-half
  register beside it, and ``filter_read_valid`` from a staging flip-flop, so
  the register bank registers the word before use. ``table_sweep`` and
  ``table_sweep_address`` come from flip-flops beside the core reset
  synchronizer.
- **Staging to lane.** ``segment_valid`` and ``segment_desc`` come from
  staging flip-flops (the output stage of the 64-entry segment queue),
  ``segment_ready`` from a lane flip-flop, with the same two-entry buffer in
  the lane.
- **Lane reads.** ``read_en``, ``read_channel`` and ``read_beat`` come from
  lane flip-flops. Staging serves a lane read in the cycle it arrives, and the
  data returns ``STAGING_READ_LATENCY`` (2) cycles later with
  ``read_lane_valid``.
- **Aligner reads.** ``read_request``, ``read_channel`` and ``read_beat``
  come from aligner flip-flops. ``aligner_read_grant`` is a staging flip-flop
  that says staging can take an aligner read in this cycle; a read is taken
  when request and grant are both high. Staging keeps taken reads in a
  two-entry queue and serves its head in a cycle with no lane read. The data
  returns with ``read_aligner_valid`` in the order the reads were taken, at
  least three cycles after the take, but not at a fixed latency. The two
  staging units of a lane return data at different latencies, so the aligner
  keeps a 16-beat buffer per link. The aligner sends the release of a deliver descriptor's pages only
  after the data of its last beat has returned.
- **Descriptors.** ``desc_valid`` and ``desc`` come from lane flip-flops.
  ``desc_almost_full`` is an aligner flip-flop set from the queue's next
  count when more than 478 of the 512 entries are stored. The 34 entries of
  room are the lane's 32, one for the aligner's input register and one for
  a single register of the flag in the lane.
- **Requests.** ``request_valid`` and ``request`` come from lane flip-flops,
  ``request_almost_full`` from a merge flip-flop. The merge's request queue
  keeps room, when the flag rises, for every request the lane can still emit
  (`Descriptors and requests`_).
- **Records.** ``record_available``, ``record_words``, ``record_second`` and
  ``record_last`` come from aligner flip-flops; ``record_read`` is a merge
  flip-flop. The merge decides in one cycle to pop the head in the next, from
  the head it sees and its own state. The head is popped only when
  ``record_read`` and ``record_available`` are both high, and
  ``record_available`` describes the head alone, so after popping the last
  entry of a record the merge sees the next record a cycle later.
- **Word FIFOs.** ``fifo_level``, ``fifo_left_level`` and ``fifo_blocked``
  come from flip-flops of the transmit link; the merge's ``fifo_write`` and
  ``fifo_words`` from merge flip-flops.
- **Status and events.** The register bank and the statistics unit take every
  status bit and event pulse from other units into flip-flops before any
  logic; the reads they answer are one cycle later.

Receive link
------------

``rx_link`` captures each pair with IDDRX2F on rx_eclk[n] and rx_sclk[n],
finds bit alignment with a 4-position window over two captured nibbles,
deskews the pairs by 0 to 3 words and assembles 16-bit link words. Each
word passes one register between the aligner, which sits beside the pins,
and the deframer. The deframer checks sync, header CRC-8 and payload CRC-16 and packs payload
bytes eight at a time into segment FIFO entries (``rx_entry_t``). A segment
is a HEADER entry, its DATA entries and an END entry that carries the
payload CRC result.

The deframer also counts the link's errors and keeps the CRC error limit.
The link manager sits on the core side of the segment FIFO. It passes
entries to staging, keeps the link counts, watches clock activity and cuts
the link (see `Link loss and rejoin`_).

The deframer accepts a segment only when the FIFO has at least 40 free
entries at its header, and otherwise passes over the whole segment. The 40
entries cover the 34 of the largest segment, up to four in flight that the
deframer's registered FIFO level does not yet show, and one cut entry. The
FIFO therefore holds at most 510 entries after an accepted segment, and the
cut entry, which is written without a room check, always fits.

.. table:: ``rx_link`` ports

   ====================== ===== =============== ==============================
   Port                   Dir   Clock           Content
   ====================== ===== =============== ==============================
   rx_clk_pad             in    pin             forwarded clock (P side)
   rx_data_pad[3:0]       in    pin             data pairs (P side)
   core_clk, core_reset   in
   link_enable            in    core_clk        LINK_ENABLE bit
   crc_error_limit[7:0]   in    core_clk        CRC_ERROR_LIMIT
   out_valid, out_ready   out,  core_clk        entry stream to staging
                          in
   out_entry              out   core_clk        ``rx_entry_t`` (HEADER, DATA,
                                                END, FLUSH)
   flush_done             in    core_clk        the lane has taken the marker
   link_up, aligned,      out   core_clk        LINK_STATUS bits
   clock_present
   event_header_error     out   core_clk        one-cycle pulses for counters
   event_payload_error
   event_cut
   sync_error_count[15:0] out   core_clk        running count, wraps
   fifo_drop_count[15:0]  out   core_clk        segments passed over for
                                                lack of FIFO room, running
                                                count, wraps
   discard_count[9:0],    out   core_clk        entries discarded by a cut
   event_discard
   ====================== ===== =============== ==============================

Link counts
~~~~~~~~~~~

Link counters 1, 2, 4 and 8 are decided in the deframer and reach the core
apart from the segment FIFO, so they never wait for FIFO room or for
staging. The deframer keeps a Gray-coded running count of each, which steps
at most once an rx_sclk cycle, and the codes cross to core_clk through
``sync_bit``. The link manager samples every code in every cycle. It adds
the difference from its last sample to ``sync_error_count`` or
``fifo_drop_count``, and raises ``event_header_error`` or
``event_payload_error`` for one cycle when that code has stepped.

.. table:: Link counts in the receive domain

   ==================== ==== ============================= ====================
   Count                Bits Stepped in the cycle after    Closest steps
   ==================== ==== ============================= ====================
   sync errors          3    the unexpected word           every word
   header errors        2    the last header word          4 words
   payload CRC errors   2    the segment's last word       8 words
   segments passed over 2    the last header word          8 words
   ==================== ==== ============================= ====================

A core sample comes every 10.67 ns, and the crossing check holds each code
bit's routed delay below one rx_sclk period (6.67 ns), so the steps that one
sample finds since the last fall within 17.3 ns. That is at most three sync
errors, which a 3-bit code tells apart, and at most one step of any other
count, whose steps are at least 26.7 ns apart. A simulation check in the
link manager fails when a header or payload error code moves two steps
between samples. A code steps no later than an END entry for a segment
ending on the same word would enter the FIFO, which the unit testbench
holds within 16 words of the word leaving the pins, and the count leaves
the manager at most five core cycles later.

The link manager takes steps in RUN only, so every count before a cut
point is taken and none after it. A code steps at least one rx_sclk cycle
before a cut entry behind it is written, and each code bit's routed delay
is below one rx_sclk period, so the code reaches its synchronizer before the
entry's write pointer reaches the FIFO's. Its step is then taken at least
one core cycle before the entry, after its read and the two-cycle read
latency, can take the manager out of RUN, even when the code's synchronizer
resolves a cycle late. A cut for a stopped clock comes 64 quiet core cycles
after the last word, and the reference model refuses words other than
training around a LINK_ENABLE clear, so their counts are in by then. Words that reach the
deframer after such a cut, while the manager waits in CUT for staging, are
past the cut point and are not counted.

Outside RUN the manager holds its last samples at zero. In HOLD the receive
domain is in reset and every code returns to zero, which is not a count.
The reset asserts asynchronously as HOLD begins, the synchronizers read zero
two core cycles later, and HOLD lasts at least 49 cycles (16 cycles and the
33-cycle edge clock start-up), so at the release the last samples and the
codes both read zero. The deframer counts nothing until the link has
trained again, and a simulation check in the manager fails if a code is not
zero when the link reset is released.

CRC error limit
~~~~~~~~~~~~~~~

The deframer counts header errors and payload CRC errors against
CRC_ERROR_LIMIT in an 8-bit count that stops at 255. Sixty-four good
segments in a row clear the count. A segment passed over at a full FIFO is
neither good nor an error, because its payload is not checked. A register
in ``rx_fabric`` takes the limit from the register bank, and it crosses into
the deframer through ``sync_bit``. The limit is quasi-static: its bits cross
apart, so for a cycle or two after a write the deframer can see a mixture of
the old and the new value, and an error that close to a write can be
judged against neither. A header or payload error near a CRC_ERROR_LIMIT
write is therefore outside what is specified, and the reference model
rejects a description with one inside the write's window. The comparison (count at
or above the limit less one, limit not zero) is registered and is ready
within three rx_sclk cycles of an error, before the next error can be
decided four words later.

At the limit the deframer stops its walk for good, as at alignment loss, so
no word after the cut point is walked or counted. A header error is decided
in the cycle of the last header word and the walk stops there. The payload
check is registered, so a payload error is decided one cycle after the
segment's last word, when the next word is already being scanned. That word
is kept out of the sync errors, and the walk stops after it. The deframer
then writes one control entry (bit 70 of the 71-bit FIFO entry set, the
other bits undefined) behind the segment's last entry. The walk writes no
segment entry in the cycle that stops it, so the cut entry never meets one
at the FIFO's write stage. Alignment loss writes the same entry. The link
manager cuts the link when the entry arrives, in order behind every segment
before the cut point.

The cut is therefore still made in order through the FIFO, but it is
counted when the deframer stops. The deframer's ``stopped`` flag crosses
through ``sync_bit``, and the manager counts the cut (``event_cut``) the
first time it sees the flag in RUN, within five core cycles of the stop. The
cut entry that follows is not counted again, nor is a cut for a stopped
clock or a LINK_ENABLE clear that comes before it. The cut entry waits
behind the segments ahead of it, and the count of FIFO entries discarded and
the partial frames flushed by the cut follow the interface's rule for errors
decided behind those segments (Error capture).

Channel staging
---------------

Each staging unit holds 32 KB in 2,048 beats of 128 bits, as sixteen
byte-wide 2,048 x 8 memories (16 EBRs) so that each byte lane has its own
write address, and a page table in a seventeenth EBR. The memory is shared by the link's eight channels in 128 pages of
256 bytes. Each channel has a ring of up to 128 page numbers that maps its
stream positions to pages, so physical beat = {page[stream position
14:8], stream position 7:4}. A free list holds the pages in no ring.

Payload bytes are written at the channel's write position with byte enables,
so a segment that starts in the middle of a beat leaves the earlier bytes of
that beat alone. A segment is committed at its END entry when the CRC passed.
Only then does the channel's committed position advance and a segment
descriptor (``segment_desc_t``) enter the lane queue. A failed segment is
overwritten by the next one of its channel. Before the HEADER entry of a
passed segment is accepted, two free pages must be available (a segment of
256 bytes touches at most two new pages). Otherwise staging holds the entry
stream, and the segment FIFO absorbs the wait. The header of a dropped
segment never waits for pages (`Drop filter`_).

Staging keeps each channel's expected sequence number. The first committed
segment after a reset or a flush is never a gap. Every later committed
segment whose sequence number differs from the expected one has ``gap`` set.
Committed segments that the filter drops update the expected number and are
checked for gaps in the same way.

A FLUSH entry drops any uncommitted segment, forgets the expected sequence
numbers and the open bursts of all eight channels and queues a flush marker
behind the last committed segment.

Pages are freed by release requests from the aligner. A release of channel c
to position p frees every page of c that lies wholly before p.

The read port serves the lane and the aligner, lane first. A lane read is
never refused, and its data returns ``STAGING_READ_LATENCY`` (2) cycles
after the request. Aligner reads wait in a two-entry queue and are served in
cycles with no lane read, so their data returns at least two cycles after
the take but not at a fixed latency (`Unit boundaries`_).

.. table:: ``channel_staging`` ports

   ========================== ===== =========================================
   Port                       Dir   Content
   ========================== ===== =========================================
   in_valid, in_ready,        in,   entry stream from the receive link
   in_entry                   out
   segment_valid,             out,  segment descriptors to the lane
   segment_ready,             in
   segment_desc
   lane_read_en,              in    lane read of one beat of a channel
   lane_read_channel[2:0],
   lane_read_beat[10:0]
   aligner_read_request,      in    aligner read
   aligner_read_channel,
   aligner_read_beat
   aligner_read_grant         out   an aligner read can be taken this cycle
                                    (flip-flop)
   read_data[127:0]           out   beat data, two cycles after a lane read,
                                    two or more after an aligner read
   read_lane_valid,           out   which reader the data belongs to
   read_aligner_valid
   release_valid,             in    release from the aligner
   release_channel[2:0],
   release_to[14:0]
   occupancy[15:0]            out   bytes in pages held by channels
   event_segment, event_gap,  out   one-cycle pulses for counters
   event_no_space
   filter_write, filter_read  in    window access of word
                                    ``filter_address``, one-cycle pulses
   filter_address[8:0],       in    window word and write data, held until
   filter_write_data[31:0]          the access is done
   filter_read_data[31:0],    out   the word read, with its one-cycle valid
   filter_read_valid                two cycles after ``filter_read``
   table_sweep,               in    reset sweep of the drop table
   table_sweep_address[9:0]
   event_drop,                out   one-cycle pulse for each dropped
   event_drop_channel[2:0],         segment, with its channel and payload
   event_drop_bytes[8:0]            length
   ========================== ===== =========================================

Drop filter
~~~~~~~~~~~

Each staging unit filters its own link's segments as they enter its input
buffer, so the filter adds no pipeline stage and no copy of the sequence
numbers. Its table is one DP16KD with both ports 1,024 x 18, of which 16
bits are used. Word a holds the drop bits of SIDs 16a to 16a+15, SID
16a+b in bit b. Port A serves the host window and the reset sweep, and
port B the lookup. Window word w is table words 2w (bits 15:0) and 2w+1
(bits 31:16), written or read at two consecutive edges.

Each channel keeps two bits of burst state, open and drop. A HEADER entry
is looked up at the edge that loads it into the held slot, and it then
spends one lookup cycle there before it is worked on. In the lookup cycle
the segment continues its channel's burst when open is set, SOB is clear
and the sequence number is the expected one. While no number is expected
(after a reset, a flush or a cut) no burst is continued, because a lost
end and start of burst in between cannot be seen. Otherwise
it takes the drop bit of its own SID. At the end of the cycle the decision
is registered for the segment, drop takes the decision and open takes the
inverse of EOB. A FLUSH entry and a core reset clear the eight open bits.

The lookup compares its table word with the word that port A writes at the
same edge, and on a match it takes the written bit instead of port B's
data, which the block RAM leaves undefined for that collision. A write at a
later edge is not seen by that header, and one at an earlier edge is in the
table.

A dropped segment becomes a skip segment. Its DATA entries are checked
against its length but are not written and take no page, and an END that
would commit it completes the skip instead. The skip sets the channel's
expected number and finds a gap exactly as a commit does, pulses
``event_segment`` and ``event_drop`` (and ``event_gap`` on a gap), and
leaves the committed position, the pages and the ring as they were. Only a
skip that finds a gap puts anything in the segment queue: a gap-only
descriptor with ``gap`` set, ``length`` zero, SOB and EOB clear, ``start``
at the channel's committed position and the dropped segment's SID. Its END
waits like a commit while the queue is full. A skip without a gap never
waits, and a failed skip segment is dropped like any failed segment.

A HEADER takes two cycles of the input buffer, so a minimum segment
(HEADER, one DATA entry and END) takes four cycles against the five core
cycles that a 16-byte segment lasts at 300 MB/s. The lookup cycle adds one
core cycle to a segment's passage through staging only when entries queue
behind its header.

With the filter, a staging unit must stay within 110% of each release 1.0
figure in the staging document, measured out of context on the same flow:
at most 1,648 LUT4 and CCU2C together, 70 DPR16X4, 1,299 flip-flops and 18
DP16KD.

Worst occupancy
~~~~~~~~~~~~~~~

The aligner serves frames in the order its lane finished them, and the
merge gives each aligner half of the transmit link when both have records.
Each aligner needs at most 667 MB/s in the worst mix, against the 675 MB/s
half share, so a backlog drains in the long run. The worst case for link 0's
staging is eight channels of link 1 completing 1,524-byte frames together
while link 0 sends channel 0 alone at the full rate.

.. table:: Staging occupancy of link 0 in that case

   =================================================== ============
   Term                                                Bytes
   =================================================== ============
   link 0's eight channels each holding an open frame  14,144
   of the longest walkable length (8 x 1,768)
   link 1's eight frames ahead in the aligner queue,   5,419
   12,192 bytes at 675 MB/s while link 0 writes at
   300 MB/s
   one partly used page per channel                    2,048
   one segment in the write path                       256
   total                                               21,867
   =================================================== ============

This leaves 10.9 KB of the 32 KB spare. A frame whose tail segment failed
stays open, and holds its pages, until its channel's next segment or a cut.
Staging therefore needs room for one open frame per channel plus the segment
being written, 66 of its 128 pages, or the link can stall for good. The
message-level protocol model found that deadlock with one page too few. The
testbench reports the peak occupancy (STAGING_PEAK) for the occupancy
traffic.

Splitter lane
-------------

The lane takes one segment at a time from its two staging units' queues,
alternating when both have one, and walks it beat by beat in the channel's
stream. Every byte position's successor is computed in parallel from the
beat and one beat of look-ahead. The successor is the position plus the
frame length implied by the FC byte (see the interface document). Successors
of successors are composed from that table, so the only loop-carried logic
is the selection, by the start carried in from the previous beat, of up to
three starts and the carry-out. Three start slots cover a beat of
back-to-back 6-byte frames.

HCS and CRC-32 are computed from per-byte contributions. Each start slot
combines the contributions of its frame's bytes within the beat and compares
the result with a constant chosen by its end position. A PDU is at least 64
bytes, so at most two PDUs touch one beat and two CRC-32 trees are enough.
A long extended header carries its HCS residue from beat to beat like a PDU
carries its CRC-32 residue.

When a segment ends before a frame's fixed header (6 or 7 bytes) is
complete, the walk parks at that frame and keeps the segment's last beat in
the context, so the next segment of the channel resumes there without a
second staging read.

Pipeline
~~~~~~~~

.. table:: Lane pipeline

   ====== =================================================================
   Stage  Work
   ====== =================================================================
   T      take a segment descriptor or marker, issue one beat read a cycle;
          the read leaves the lane from a register one cycle later
   R1, R2 staging read latency
   W      walk one beat (the loop stage), with the next beat as look-ahead
   E1, E2 compare check sequences, emit descriptors, requests and events
   ====== =================================================================

The context store holds 16 walk contexts (link and channel). The context of
a segment is read in the cycle before its first beat enters W and written at
the end of the cycle in which its last beat leaves W. When a segment follows
a segment of the same channel directly, it takes the walk state from W
instead (the only bypass). Any other order sees the written-back context,
because the read comes at least one cycle after the write. The next
descriptor is taken in the cycle the current segment's last beat read is
issued, so consecutive segments leave no bubble.

A minimum segment of 6 bytes spans at most two beats, so it takes at most
two cycles. At the worst segment rate (37.5 M segments/s per lane) that is
80% of the lane's cycles.

A segment directly follows another when its first beat enters W in the
cycle after the other's last beat. After an idle cycle the context read
already sees the write-back.

A flush marker moves down the pipeline in a slot of its own and needs the
same room in the descriptor queue as a segment. T takes nothing behind it
until the flush is reported. When the marker reaches W, every segment of its
link ahead of it has written back, and the link's eight contexts are
cleared. The release descriptors and partial frame events of the open
frames, and then ``flush_done``, are emitted only when the marker leaves E2,
behind every descriptor of the beats ahead of it. Each open frame is
released to the end of its channel's last walked segment. Emitting them
at W would let a release overtake the deliver descriptor of a completed
frame still in E1 or E2, which the pipeline model found.

A gap-only descriptor (``length`` zero) stands for a segment that the drop
filter removed and that found a gap. T takes it in one cycle and issues no
read. It reaches W behind every beat ahead of it, takes the channel's walk
state as a segment does (through the bypass when it directly follows a
segment of the same channel), and acts as walk rule 7: the open frame, if
any, is flushed and counted as a partial frame and released to the end of
the channel's last walked segment, and the channel waits for its next start
of burst. A frame that the last beat ahead of it completes is delivered,
and the partial frame event and release leave behind every descriptor of
those beats. Gap-only descriptors come at most one per segment and take one
cycle each, so they never raise the lane's load above that of the segments
they replace.

Descriptors and requests
~~~~~~~~~~~~~~~~~~~~~~~~

A deliver descriptor (``frame_desc_t``) is emitted when a data frame's
CRC-32 passes. At most one data frame ends in a beat, because a data frame
is at least 70 bytes. Its ``release_to`` is the frame's end, or later when
dropped frames follow it in the same beat. A release descriptor is emitted
at the end of a segment when the bytes walked since the last descriptor are
not needed by any open frame, and at a flush for each open frame.

A request descriptor (``request_desc_t``) is emitted as soon as the HCS of a
request frame, a queue-depth request or a frame with a piggybacked request
passes. A beat can hold three of them. Requests leave the lane in stream
order, slot 0 first.

The lane stops taking segments while its descriptor queue or its request
queue is almost full. After the flag rises the lane still emits what the
beats in its pipeline and the rest of the segment being walked hold, so the
aligner's descriptor queue keeps 32 entries of room and the merge's request
queue at least 167 of its 192 (`Request queue room`_). The lane's worst case
after the flag is derived in the lane document.

.. table:: ``splitter_lane`` ports

   ========================== ===== =========================================
   Port                       Dir   Content
   ========================== ===== =========================================
   segment_valid[1:0],        in,   segment queues of its two links
   segment_ready[1:0],        out
   segment_desc[1:0]
   read_en[1:0],              out   staging reads, one port per link
   read_channel[1:0],
   read_beat[1:0]
   read_data[1:0],            in    beat data and its valid
   read_valid[1:0]
   channel_enable[15:0]       in    channel table bits, 8 x link + channel
   desc_valid, desc           out   descriptors to the aligner
   desc_almost_full           in
   request_valid[2:0],        out   up to three requests a cycle
   request[2:0]
   request_almost_full        in
   event[2:0]                 out   up to three frame outcomes a cycle
                                    (``frame_event_t``)
   event_error_place[2:0]     out   the place of ``event`` that holds the
                                    first channel error of the cycle
   event_error_sid[13:0],     out   that frame's SID and the stream position
   event_error_position[14:0]       of its FC byte
   flush_done[1:0]            out   marker taken, per link
   ========================== ===== =========================================

Frame aligner
-------------

The aligner takes descriptors in order from a 512-entry queue. A release
descriptor takes effect only after the last staging read of every earlier
deliver descriptor of its link has returned, because a release that passes
a record still being read would free that record's pages. A deliver descriptor reads the frame's
extended header and PDU from staging, puts the six-byte tag ahead of them
and packs the bytes into 72-bit words through a 128-bit rotator. Records are
written into a record FIFO of 1,024 entries of two words (8 EBRs). The
aligner releases staging once the data of the record's last beat is back. The merge starts a
record only when all of it is in the FIFO, so a stalled staging read never
holds up the transmit link.

.. table:: ``frame_aligner`` ports

   ========================== ===== =========================================
   Port                       Dir   Content
   ========================== ===== =========================================
   desc_valid, desc,          in,   descriptors from the lane
   desc_almost_full           out
   read_request[1:0],         out   staging reads, one port per link
   read_channel[1:0],
   read_beat[1:0]
   read_grant[1:0]            in    staging can take a read this cycle
   read_data[1:0],            in
   read_valid[1:0]
   release_valid[1:0],        out   releases to staging, one per link
   release_channel[1:0],
   release_to[1:0]
   record_available           out   a complete record is at the FIFO head
   record_read                in    pop the head entry (merge flip-flop)
   record_words[1:0]          out   two ``tx_word_t``
   record_second              out   word 1 is part of the record
   record_last                out   the entry ends the record
   ========================== ===== =========================================

Output merge and transmit link
------------------------------

The merge decides the whole word stream in core_clk. Each cycle it writes up
to two words into both word FIFOs together (60 data bits and the strobe code
to the right FIFO, 12 data bits to the left). It writes only while the right
FIFO holds fewer than 64 words. Requests go first: each lane's requests wait
in a 192-entry queue and are packed two to a word, lane 0 first. Data records
alternate between the aligners, one whole record at a time, with request
words slipped in between any two words. When there is nothing to send, idle
words are written only while the FIFO is below 32 words, so the latency term
stays small. The pointer crossings hide about 20 words between the merge's
view and the readers, and a fill of 16 let a reader find its FIFO empty and
slip the left pairs a word against the right.

Training is written by the merge through both FIFOs after every reset of the
word FIFOs or the transmit domains and on request from TX_CONTROL.

``tx_link`` reads one word a cycle from each FIFO in its own clock, and
drives each pair through ODDRX2F on its edge and slow clocks. An empty FIFO
after training sends idle words.

Request queue room
~~~~~~~~~~~~~~~~~~

From the first cycle in which the lane sees ``request_almost_full`` high it
can still emit 103 requests (derived under queue room in the lane
document). The queue raises the flag from its next count, so in that first
cycle it holds at most the threshold plus the three requests pushed in the
cycle before. Release 1.0 had exactly the 103 free entries that this needs
and no margin. The second release keeps at least a quarter more room than
the bound, 129 entries.

.. table:: Request queue room

   ================================================ ==========
   Term                                             Entries
   ================================================ ==========
   requests after the flag rises, lane bound        103
   room needed, a quarter above the bound           129
   flag threshold, set when more than this stored   22
   stored in the first cycle of the flag, at most   25
   depth                                            192
   free in the first cycle of the flag, at least    167
   margin over the bound                            64 (62%)
   most ever stored, 25 + 103                       128
   ================================================ ==========

An earlier flag alone cannot give the room. With 128 entries and the flag
at a single stored request, three more can arrive before the lane sees it,
which leaves at most 125 free. The queue is four interleaved banks of
distributed RAM, so its depth grows in steps of 64 (one 16-entry DPR16X4
row per bank). 192 is the first such depth above the 154 entries that 25
stored plus 129 free need. It costs 36 more DPR16X4 per queue (108 instead
of 72, 35-bit entries), against 72 more for 256 entries. The pointers wrap
at 192, and the wrapped next pointers and bank read addresses are formed
from registers before the late pop count selects one, as the read addresses
are formed in release 1.0, so the pop path keeps its depth.

The threshold stays at 22, so the lane stops at the same fill as in release
1.0 and the queue holds at most 128 requests. The queue's part of the
request latency and the lane's throughput are therefore unchanged, and
entries 129 to 192 are margin only. A lower threshold would add room that
is not needed and stop the lane more often.

Link loss and rejoin
--------------------

The link manager cuts a link when the deframer's cut entry arrives (for
alignment loss or the CRC error limit), when no receive clock activity is
seen for 64 core cycles, or when LINK_ENABLE is cleared. It then:

1. passes on every entry up to the cut point and drops the rest;
2. emits a FLUSH entry, which staging turns into a flush marker behind the
   link's last committed segment;
3. holds rx_sclk[n] and both sides of the segment FIFO in reset, counting
   the entries discarded;
4. waits for ``flush_done`` from the lane;
5. once the clock is present and the link is enabled, runs the edge clock
   start-up and then releases the reset.

The receive domain then retrains and raises ``aligned`` after a clean
training interval, and the link is up again. Its channels' contexts were
cleared by the marker, so each waits for its next start of burst. Lanes,
aligners and the other staging units never pause.

Because the marker travels in order with the segments, every committed
segment ahead of it is walked, no late write-back can revive a flushed
channel, and complete frames that passed their checks are still delivered.

Edge clock start-up
~~~~~~~~~~~~~~~~~~~

Every release of a link reset, the first after a core reset included, is
preceded by the start-up of the link's edge clock domain, so the divider and
the four gearboxes start on the same edge clock edge whatever the forwarded
clock did while it was away. The link manager drives two registers for it,
``edge_stop`` to ECLKSYNCB STOP and ``edge_reset`` to CLKDIVF RST and every
IDDRX2F RST. Both are low in a core reset, so the divider runs and clock
activity is seen during it.

.. table:: Edge clock start-up

   ===== =========== ============ ===========================================
   Cycle edge_stop   edge_reset   Step
   ===== =========== ============ ===========================================
   0     low         low          hold count done, no flush pending, clock
                                  present and link enabled
   2     high        low          edge clock stopped
   10    high        high         divider and gearboxes in reset
   18    high        low          reset released with the clock stopped
   26    low         low          edge clock restarted
   33    low         low          link reset released, if the clock is still
                                  present and the link enabled; otherwise the
                                  start-up runs again once they are
   ===== =========== ============ ===========================================

Cycles are core_clk cycles from the cycle in which the conditions are
first met, so the start-up adds 33 cycles (352 ns) to every rejoin. The
steps are 8 cycles (85.3 ns, more than 25 edge clock periods) long.
``edge_reset`` changes only while the edge clock has been stopped for a
whole step, so the reset needs no timing against rx_eclk or rx_sclk. The
crossing check after routing requires both registers to reach their pins
with no logic between and each routed delay to stay below one core_clk
period, which keeps the steps in order.

The edge clock stands still for 24 cycles, and with the activity toggle's
own lag the link manager sees under 32 quiet cycles, against the 64 that
declare the clock lost. The clock detector therefore keeps running through
the start-up and still catches a clock that really stops.

Memories
--------

.. table:: Memories

   ========================= ====== ==================== ======================
   Memory                    Count  Size                 Derivation
   ========================= ====== ==================== ======================
   segment FIFO              4      512 x 71, 2 EBRs     a 256-byte segment is
                                                         34 entries
   staging                   4      2,048 x 128 and page worst occupancy above
                                    table, 17 EBRs
   drop filter table         4      1,024 x 16, 1 EBR    one bit per 14-bit
                                                         grant SID
   descriptor queue          2      512 x 72, 2 EBRs     16 KB of short frames
   record FIFO               2      1,024 x 144, 8 EBRs  store-and-forward of
                                                         10 maximum frames
   word FIFOs                1 + 1  128 x 128 and        watermark 64 words
                                    128 x 24
   counters                  1      14 EBRs              three partial counts
                                                         per lane slot
   ========================= ====== ==================== ======================
