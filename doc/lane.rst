Splitter lane
=============

The lane walks the frame boundaries of two links' channel streams, 16 bytes a
beat, checks every HCS and CRC-32, and reports frames, requests and outcomes.
Its ports and the rules it applies are those of the specification
(``splitter_lane``) and of the interface document (Accepted MAC framing). This
document describes how it is built. The module is ``splitter_lane`` in
``rtl/lane``, with the lane's own types in ``lane_pkg``. It adds the ports
``core_clk`` and ``core_reset``, and the specification's ``event`` port is
named ``frame_event``, because ``event`` is a SystemVerilog keyword.
``read_valid`` only enables the capture of ``read_data``; the lane counts the
staging latency itself.

Every output of the lane comes straight from a flip-flop, as the
specification's unit boundaries require. The inputs (segment descriptors, beat data, the channel
table and the two almost-full flags) come from flip-flops of other units, and
the lane puts logic after them.

Every register stage after the segment arbiter moves on every cycle. Nothing
behind the arbiter ever stalls, so the spacing of beats set by the arbiter is
kept down the whole pipeline.

Stages
------

.. table:: Lane pipeline

   ===== ================== ============================================================
   Stage Module             Work
   ===== ================== ============================================================
   P     ``lane_issue``     segment port and its two-entry queue
   T     ``lane_issue``     take a segment or a marker, issue one beat a cycle
   R0    ``lane_issue``     read registers to staging, beat token
   R1-R2 ``lane_window``    staging read latency
   C     ``lane_window``    capture the beat, read and write the tail store
   A0    ``lane_window``    assemble the byte window
   A1    ``lane_window``    frame kind and length at every start position
   A2    ``lane_window``    successor position of every start position
   A3    ``lane_window``    first hop of the successor table, and of a header parked
                            before a head beat
   B, D  ``lane_successor`` compose the table to two and three hops, read ahead for W
   W     ``lane_walk``      the walk (the only loop), walk context
   X1    ``lane_checks``    header bytes of each start slot
   X2    ``lane_checks``    header fields and lengths
   X3    ``lane_checks``    frame kind, check masks and per-byte contributions
   X4    ``lane_checks``    masked HCS and CRC-32 trees
   S     ``lane_checks``    residues of the open frame, check context
   K     ``lane_checks``    compare the slot checks
   Z1    ``lane_emit``      outcome of each start slot
   Z2    ``lane_emit``      frame state and decisions, frame context, request outputs
   Z3    ``lane_emit``      releases, release context, descriptor output
   E     ``lane_events``    rows of outcomes ranked and queued, three outcomes a cycle
   ===== ================== ============================================================

A request leaves 19 cycles after the read of the beat holding its HCS leaves
the lane (0.20 µs at 93.75 MHz), and a descriptor 20 cycles after the read of
the beat that decided it. T issues a beat one cycle before its read reaches
staging. Frame outcomes leave through the event queue, six or more cycles
after the requests of their beat.

T alternates between the two links when both have a segment and takes the
next one from the queue in the cycle the current segment's last beat is
issued. A gap-only descriptor takes one cycle and issues no read. T takes
nothing while ``desc_almost_full``, ``request_almost_full`` or the event
queue backlog is asserted, and nothing from taking a flush marker until that
flush is done.

``segment_ready`` is a register, raised for one link at a time in the cycle
before T can use the descriptor: when the queue will be empty and the segment
in T has at most two cycles left, or when the queue's one entry is a one-beat
segment that T takes in this cycle. The port therefore takes descriptors at
the intervals at which T starts segments, a cycle ahead, and a one-beat
segment still takes one cycle. The ready register sees the almost-full flags
and the backlog a cycle late, so one descriptor can enter behind a rising
flag, and the queue's second entry holds it. The beats of a segment and its
channel table bit are worked out as it enters the queue.
The channel table bit applies to every outcome decided while that segment is
walked.

Beats and the tail
------------------

A beat token carries the channel, the beat number, the first and last
segment byte in the beat (``lo``, ``hi``) and the segment flags. A segment
takes one walked beat per staging beat, so a six-byte segment takes one cycle
or two.

.. table:: Token beats

   ========= =================================================================
   Flag      Meaning
   ========= =================================================================
   first     first walked beat of the segment, where contexts are loaded
   head      beat holding the segment's first byte (``lo``); the same beat
             as ``first``
   last      beat holding the segment's last byte (``hi``)
   gap_only  the token of a gap-only descriptor, which holds no byte; first,
             head and last are set with it
   ========= =================================================================

The tail store keeps, for each of the 16 channels, the last staging beat of
its previous segment and the six bytes before it (22 bytes). It is written when
a segment's last beat is captured and read when the next segment's first beat
is captured, one or more cycles later. The head beat takes the bytes before
``lo`` from the tail, so a header that straddles two segments is seen whole.
The six bytes before the last beat are taken from the beat captured just
before it. For a segment of one beat that is another segment's beat, and
those bytes are never marked present. Such a segment holds six bytes or
more of its beat, so the channel's next segment starts at ``lo`` 6 or later
in that beat, or at 0 in the next, which takes the bytes before it from the
last beat itself.

The window holds the walked beat and the seven bytes after it (23 bytes). A
start at offset 15 still has its fixed header (seven bytes for a queue-depth
request) in the window. A head beat also has the six bytes before it, from the
tail: the last six bytes of the beat before the segment's first beat when
``lo`` is 0, and otherwise the six bytes before the previous segment's last
beat, of which those from ``lo - 6`` on are present. A header parked by the
previous segment (fewer than six of its bytes, seven for C8 and C9, in that
segment) starts there when the segment starts in the first six bytes of a
beat. Bytes outside the segment or the tail are marked absent.

Successor table and selection
-----------------------------

For each start position ``i`` (0 to 15), and for the six positions before a
head beat, stages A1 to A3 compute the frame
length from the FC byte (6, 7, or 6 + LEN, see Accepted frame types), whether
the start is complete (six bytes present, seven for C8 and C9) and below the
segment's end in this beat, its successor position, and whether that successor
lies in the same beat. A packet or unsupported header with EHDR_ON and ELEN
above LEN is given the length 6 + ELEN, so no start inside its extended header
is walked before its HCS, which then ends the burst.

A chain from ``i`` leaves the beat at one of three places: a successor at or
beyond the limit, a start that is not complete (the walk parks there), or a
position at or beyond the limit that was reached. Stage B composes the table
two hops deep and stage D three, which covers every chain because starts are at
least six bytes apart. For each ``i`` the table gives the exit position
(absolute, 15 bits), whether the exit is exactly the limit, whether the chain
parked, the second and third starts as one-hot vectors, and the exit as a
one-hot spot when it lands in the beat walked next. The exits of a segment's
last beat are placed in the first beat of the channel's next segment, which is
the beat walked next whenever that segment follows at once. A start parked in
a last beat that ends in its last byte then falls in the six bytes before that
beat, and the table marks it with its place there.

The six positions before a head beat get their first hop only: the successor
of a header parked there, its spot when it lies in the head beat, and whether
the header is complete. The walk never selects through them. It takes the
successor in their place in three ways, so the state of the head beat is
always a start in or after that beat:

.. table:: A header parked before the head beat

   =============================== ===========================================
   How the head beat follows       Where the successor is taken
   =============================== ===========================================
   at once, the previous segment   B: the exits parked there are replaced by
   ended in its last beat's last   the first hops of the beat in A3 before
   byte                            the table is composed, and the parked place
                                   stays in the exit for the context and the
                                   outputs
   at once, the parked start was   W: the state keeps the parked place beside
   found a beat before the last    the position, and the first hop of the beat
                                   in D is selected by it (a 6-way and-or on
                                   the path that keeps a far position)
   after other beats               W: the walk context holds the parked place,
                                   and the load selects the first hop of the
                                   beat in D by it
   =============================== ===========================================

In each case the selection is made before the head beat enters W, so the loop
is unchanged. A segment is at least six bytes long, so a header parked before
its head beat is always complete in it, and the testbench asserts this for
every token except a gap-only one, which holds no byte (see Gap-only
descriptors).

The walk state is the next start as an absolute position and, when that start
lies in the current beat, as a one-hot spot. A start parked in the six bytes
before the next beat is also kept as a one-hot place, from a column of the
table. Each cycle W selects through the table with the spot (a 16-way and-or),
or keeps the position and compares it with the next beat when the next start is
further on. How the state is loaded for the next beat (from W itself, from the
walk context, or from the start of a burst) is decided a cycle early from the
tokens in D and B. The selection is built from pairs of spots and two groups of
four pairs, each one LUT deep, and the far path and the loads from the context
or a burst start are formed beside it. The loop through the table is then four
LUTs deep, and the far path, with its compare of the kept position's beat, six.
These boundaries are kept through synthesis. Without them the tool merged the
selection with the context write into a chain of up to eight LUTs. The walk
context also holds the spot of the next start in the first beat the channel's
next segment walks (the segment's end beat, or the beat after it when the
segment fills its end beat), or the place of a start parked before that beat,
so loading it needs no compare. Whether each exit of the table lands in that
beat is composed in B and D beside the exit position, so the context write sees
one and-or level after the selection. The beat compares behind both flags (the
exit's beat against the next walked beat and against the resume beat) are made
in A3 on registered beat numbers, so B only composes flags.

The slots are the starts found in the beat, at most three, in stream order.
Slot 0 is the incoming start when it is complete, slots 1 and 2 come from the
table. A header parked before the head beat is not a slot. It is the header
carried in (see Check sequences), and the slots are the starts its successor
leads to.

Contexts
--------

Each of the four stages that carry per-channel state across beats keeps its
own fields of the context, in a 16-entry store. The rule is the same at every
stage: the store is read in the cycle before the segment's first beat enters
the stage, written at the end of the cycle in which its last beat leaves it,
and a segment that directly follows one of the same channel takes the stage's
own output instead (the bypass). Which of the three loads applies is decided a
cycle early. The distributed RAM writes of W, S and Z2 are registered to keep
them off the loops, and a read of the entry being written takes the registered
value, so each store reads as if written at the end of the cycle. W and S read
their stores a cycle ahead into registers, taking a write-back of the cycle as
well, and S forms the masks of a carried header from the entry before the beat
enters. The read addresses of the S and Z2 stores, and the
choice of the registered write over the store, are registers of their own,
set a cycle before the read.

.. table:: Context fields

   ======= ===================================================== ======
   Stage   Fields                                                Bits
   ======= ===================================================== ======
   C       tail: last beat and the six bytes before it            176
   W       next start position, and its spot in the first beat    38
           the channel's next segment walks, or the place of a
           start parked before that beat
   S       HCS residue, CRC-32 residue, header pending,           59
           header end relative to the beat
   Z2      walking, open, skip, parked, data frame, the header's  124
           outcome once its HCS passes, start, LEN, ELEN,
           EHDR_ON, SID, request fields (amount, SID, bytes, SID
           bytes missing), walked end, SID of the last segment
   Z3      released up to the open frame, clean                   2
   ======= ===================================================== ======

A channel not written since reset starts with a clean state at its segment's
start. A flush clears the Z2 fields of the link's eight channels. The W and S
fields of a channel that is not walking are never used, because the next
segment that is walked starts a burst and loads its own start.

Check sequences
---------------

Both check sequences are reflected CRCs, so advancing the register by a byte is
a linear map ``A`` and the contribution of byte ``j`` of a beat to the register
seen from the end of the beat is ``A^(16-j)·d(j)``. X3 computes the 16 HCS and
16 CRC-32 contributions of the beat. A range of bytes is summed by a masked
tree (an and-xor over the 16 contributions).

.. table:: Check values, seen from the end of the beat

   ====================================== ======================================
   Quantity                               Value
   ====================================== ======================================
   header from ``s`` ending at ``e``      sum(s..e-1) + A^(16-s)·0xFFFF,
                                          passes when equal to A^(16-e)·0xF0B8
   header carried in, ending at ``e``     A^16·H + sum(lo..e-1), same check
   header from ``s`` before the beat,     sum(s..-1) + sum(0..e-1)
   ending at ``e``                        + A^(16-s)·0xFFFF, same check
   PDU carried in, ending at ``e``        A^16·R + sum(0..e-1), passes when
                                          equal to A^(16-e)·0xDEBB20E3
   PDU starting at ``a``                  sum(a..15) + A^(16-a)·0xFFFFFFFF
   ====================================== ======================================

The constants are computed at elaboration from the polynomials. In S the
choice between stepping the residue by a beat, keeping it, or taking a slot's
or a carried header's value is made a cycle early into registers beside the
state, so each residue bit is one XOR of the gated matrix and the gated
values. The remaining length of a header carried on by the beat's last slot,
and its masks for either step of the next beat, are formed in X4. A residue is
kept as the register seen from the end of the beat that produced it, with
absent bytes counted as zero. The next beat multiplies it by ``A^16``, except a
head beat that continues in the same staging beat as the previous segment
ended (``lo`` above 0), which uses it as it is and starts its sum at ``lo``.
Each slot has one HCS tree, summed to its header end when the header ends in
the beat and to the end of the beat otherwise, so the same tree gives the
check or the residue to carry. Whether a header ends in the beat is a compare
of its end with ``hi`` in X3, formed beside the one-hot decode of the end and
not from it. A header that starts in the six bytes before a head beat is
checked from scratch in X4, with six more HCS contributions for
those bytes, and its result replaces the carried header's check. The residue
that the beat's last header carries on is its own tree's value, picked in S.
S has one more HCS tree for a carried header. A carried header that goes on
past the beat has every byte from ``lo`` on below its end, and bytes past the
segment's end count as zero, so that tree also gives the residue it carries
on. The contributions of the bytes before ``lo`` are cleared as they are
registered into S, so each term of that tree is one contribution and one mask
bit. The carried header's check leaves S in two halves, the stepped residue
with its end constant and this tree's sum, and Z1 compares the two halves
instead of testing their XOR for zero, so the tree is not added into the check
in S. S has one CRC-32 tree for a PDU that starts behind the beat's last header
or behind a carried header's end, with its mask and start constant chosen a
cycle early. X4 has one CRC-32 tree for the carried PDU, summed to its end or
over the whole beat. At most two PDUs touch a beat, because a checked PDU is
at least 64 bytes.

Decisions
---------

Z1 judges each slot whose header ends in the beat, independently of the
channel's state, and Z2 applies the slots in order to the state. A slot stops
the walk of its burst when its HCS fails, when it is untrusted, or when its
length cannot be stepped over. Every outcome after it in the beat is dropped.
Whether a slot stops the walk and whether it sends a request once its HCS
passes are formed in K, so Z1 forms the slots that count and packs their
requests from the HCS results alone. The request of the frame carried into
the beat selects every bit of the request outputs. Its terms that do not come
from the channel's state (a valid beat that restarts nothing, the channel
table bit and the carried header's check) are combined in Z1 into one
register, so in Z2 it is two levels from the state.

A header that starts in the six bytes before a head beat is judged as the
header carried into that beat. Z1 works out what it will do once its HCS
passes, as it does for a beat's last slot, and the channel's state takes it,
with the frame open and its start in the previous segment, as the beat
enters Z2. Its fields are chosen with the context's before the beat's own
state, so the state loop passes a single select. Its outcomes are then those of the carried frame. An untrusted one
is reported at once, without its HCS, and ends the burst.

.. table:: Header outcomes (HCS good)

   ================================= ===================================================
   Header                            Outcome
   ================================= ===================================================
   C4, C8                            request, or disabled drop
   F8                                concatenation event, stepped into
   C5, C9, F9                        unsupported at its start, no HCS, burst ends
   packet, lengths good              piggybacked request if any, data frame open
   packet, ELEN over 240 or PDU      piggybacked request if any, length error,
   outside 64 to 1,522               stepped over
   packet, LEN over 1,762, or ELEN   piggybacked request if any, length error,
   over LEN with EHDR_ON             burst ends
   other FC                          unsupported, stepped over, or burst ends
                                     under the same length rules
   ================================= ===================================================

A data frame is delivered when its CRC-32 passes at its end and the channel is
enabled. A frame open when its burst ends, when a SOB or gap arrives or when
its link is flushed is a partial frame, unless it is being stepped over. The
piggybacked SID bytes that lie in the next segment are taken from the head
beat's first two bytes.

Z3 keeps two flags per channel: whether the last release stopped at the frame
that is still open, and whether everything walked is released. They decide
whether a release is owed at the end of a segment and whether a flush must
release.

A beat can report up to eleven outcomes. A row is valid when it holds an
outcome or the end of a flush, which E works out from the row's registers
rather than Z2 from the whole cone of outcomes. Rows of outcomes wait in a
32-entry queue, ranked so that three leave each cycle, and T takes no segment in the
cycle after four or more rows wait. Rows keep coming after that from the beats
in the pipeline (about 23) and from the rest of the segment being walked (up to
17 beats). The densest stream of outcomes, ten-byte packet headers that each
carry a piggybacked request and fail the PDU length, gives rows of two and
four outcomes that leave at five rows in eight cycles, so at most about 20
rows wait. The unit testbench sends 4,000 bytes of such frames and sees at
most 16.

For the error capture, each row also carries the frame of the first channel
error (an outcome from HCS error to disabled drop) in each of its rounds. The
frame's SID follows the rule of a deliver descriptor, and its position is the
stream position of its FC byte. Z2 registers both beside the row for the frame
carried into the beat, for each slot and for the frame left open at the end
of the beat, which is read from the registered context write. A start parked
on an incomplete header still holds the SID of the frame before it, so its
SID is taken from the channel's last segment.

E counts the events ahead of each source from the row's registers, ranks the
row in its next stage and registers the ranks before it looks for errors, so
nothing is added to the Z2 decisions or to the ranking. Ranks rise with the
source, so the first frame with an error in a round holds that round's first
error, and the error's place is the lowest place of the round that holds one.
The frames' SIDs and positions travel beside the row, and each round's pair is
selected as the row is written into the queue. A queued row holds 107 bits of
outcomes and ranks and 124 bits of error marks (a place or none, a SID and a
position for each of the four rounds). In every cycle ``event_error_place``
marks the first error among the outcomes that leave, and ``event_error_sid``
and ``event_error_position`` give its frame's values. All three are registered
with ``frame_event``, and the outcomes leave in the same cycles as they would
without the marks. A partial frame reported by a flush takes the values of the
channel's state before it is cleared.

Releases
--------

A frame that may still be delivered (a packet PDU with its lengths good, or a
start parked on an incomplete header) is the only thing that needs staging.
At the end of each segment the lane releases up to the first byte that frame
needs, or up to the segment's end when there is none, unless the last release
already stopped at that frame. A deliver descriptor carries the same release
point, which can lie beyond the frame's end. A channel that only carries
requests therefore frees its pages segment by segment.

Flush marker
------------

A marker taken by the arbiter stops it. The marker travels down the pipeline in
its own slot behind every segment of its link, so when it has passed Z3 every
context of the link has been written back. Z2 then takes one channel of the
link a cycle: a partial event for an open frame, a release descriptor up to
the channel's walked end when something walked is unreleased, and the cleared
state. After the eighth channel the arbiter resumes, and ``flush_done`` goes
through the event queue as a row of its own, so it pulses behind the link's
last outcomes.

Gap-only descriptors
--------------------

A descriptor with ``length`` zero is a gap-only descriptor, which staging
queues for a dropped segment that found a sequence gap. Its ``gap`` is set,
SOB and EOB are clear, and ``start`` is the channel's committed position,
which is the end of the channel's last walked segment. The port queue works
out its token as it enters, like a segment's, but gives it one cycle and ends
it where it starts. T issues it as one token with ``first``, ``head``,
``last`` and ``gap_only`` set and ``lo`` and ``hi`` both at the start's beat
offset, so no byte of it is present, and ``read_en`` stays low in its cycle.
The capture stage writes no tail for it, so the tail keeps the bytes before
the committed position.

From there the token follows the rules of a segment's first and last beat. It
takes the channel's state from the contexts, or from the stages' own outputs
when it directly follows a beat of the same channel, and writes the contexts
back. Z2 applies it as the first beat of a segment with a gap and no start of
burst (walk rule 7). The open frame, unless it is being stepped over, is
reported as a partial frame in the token's row, the state stops walking, and
Z3 releases up to ``hi``, which is the token's start. A channel with nothing
open still gets that release, which then repeats its last release point. The
token moves down the pipeline behind every beat ahead of it, so a frame that the last of
those beats completes is delivered first, and the partial frame and release
leave behind every descriptor and row of that beat.

The walk, the successor table and the checks see a beat without bytes. No
start in it is complete, so it has no slot and the walk state it computes is
never used by Z2, because the channel is not walking. The next segment that
the channel walks starts a burst and loads its own start. A header parked
before a gap-only token stays incomplete in it, so the walk's check that such
a header is complete skips gap-only tokens. When the token directly follows a
segment that filled its last beat, B still takes the first hops of that
header from the token (the first row of A header parked before the head
beat), and the parked place stays in the exit, so the segment's own outputs
are those it has without the token.

Queue room
----------

T takes no segment in a cycle in which ``desc_almost_full`` or
``request_almost_full`` is high. What the lane emits from that cycle on comes
from the beats T issued in the 20 cycles before it (21 for descriptors) and
from the segment T took in the cycle before it, whose beats all follow.

.. table:: Outputs after a flag rises

   ============================================== =========== ========
   Source                                         Descriptors Requests
   ============================================== =========== ========
   beats in flight (20 for requests, 21 for       21          60
   descriptors)
   the segment taken in the cycle before the      5           43
   flag (256 bytes, up to 17 walked beats)
   total                                          26          103
   ============================================== =========== ========

A beat gives at most one descriptor, and a segment gives at most one per data
frame (70 bytes or more) and one release at its end. A request needs an HCS
end in the segment's bytes of the beat, and HCS ends of one channel are at
least six bytes apart, so n bytes of one segment give at most
``floor((n - 1) / 6) + 1`` requests, and a beat gives at most three. A segment
boundary costs no byte positions when a segment that fills its last beat is
followed by one starting at byte 0, and a header parked before that beat can
end its HCS at its second byte, so each of the 20 beats in flight can give
three. A piggybacked request whose SID lies in the next segment leaves from
that segment's head beat, whose bytes then belong to the frame's PDU and give
no other request.

The merge raises ``request_almost_full`` from its next count when more than
22 of its 192 entries are stored, so in the first cycle the flag is high at
most 25 are stored and at least 167 are free, 64 more than the 103 above
(the specification's Request queue room). The lane therefore needs no earlier
stop. The unit testbench raises the flag in the cycle after a segment of
back-to-back request frames is taken, with the pipeline full of them, and
counts 94 requests after it, against the bound of 103. It also keeps the
occupancy of a merge queue that pops nothing while the flag is high. The
queue is taken to hold 22 in every cycle with the flag low, the most that
the flag allows, every request adds one, and a request pushed into a full
queue fails the run. The queue peaks at 118 of its 192 entries.

Unit testbench
--------------

``tb/unit/lane`` holds a smoke testbench of the lane alone, separate from
the model comparison of ``doc/lane_verification.rst``.

.. table:: Unit testbench files

   ========================= =====================================================
   File                      Use
   ========================= =====================================================
   ``run.sh``                builds ``tb_lane_events.sv`` and
                             ``tb_splitter_lane.sv`` in Verilator, runs both and
                             writes a trace of every cycle's ports of the second
   ``fourstate.sh``          replays that trace in Icarus on yosys's elaboration
                             of the lane (``proc``, ``bwmuxmap``, ``demuxmap``),
                             with data unknown whenever its valid is low, and
                             fails on any difference or unknown control output
   ``mutants.py``            plants each of 36 bugs in a copy of ``rtl/lane`` and
                             fails unless ``run.sh`` fails on every one
   ``output_registers.py``   reads the lane's netlist from ``synth_ecp5`` and
                             fails unless every output bit comes from a
                             flip-flop
   ========================= =====================================================

The scenarios cover request, queue-depth, concatenation, packet, untrusted
(C5) and unsupported frames, HCS and CRC-32 failures, headers and SID bytes
split over segments, parks and headers walked on from before the head beat in
each of the three ways above, walk and residue bypasses (a
channel's segments back to back on one link among them), the
event queue under a dense stream of outcomes, a flush with frames open,
six-byte segments at full rate, a header whose ELEN exceeds its LEN with its
HCS two segments on, a walk context stored with the next start beyond a
segment that fills its last beat, and the queues' almost-full flags, including
the requests that still leave after ``request_almost_full`` rises (see Queue
room) and a descriptor that waits in the port queue behind the flag.
Gap-only descriptors come with an open frame, with a header parked in the
last bytes of a full beat (from the context and directly behind its segment),
with nothing open and in front of a segment without a start of burst, which
must not be walked, directly behind a last beat that completes a frame (with
and without a next frame opened in it), and back to back. The testbench fails
when a gap-only token issues a read, and when a partial frame of those cases
is reported ahead of a delivery of the same channel that comes before it in
the stream. It prints how often the harder paths were taken and fails when
one was not. In every cycle the first place that holds a channel error must be
marked, and no other. In two cases on channels 0.6 and 1.6, each with a beat
whose errors leave in two rounds, the testbench also knows every error's SID
and FC position and checks them wherever the error is marked.

``tb_lane_events.sv`` drives ``lane_events`` alone with random rows, sparse,
dense and full, and compares every cycle of outcomes, ``flush_done`` and error
marks with a model of the rounds. It holds rows back while ``backlog`` is
high, as T does, and fails unless first errors are marked in all four rounds.
Walked traffic in the smoke testbench marks errors in the first two rounds
only.
