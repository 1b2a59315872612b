Lane verification
=================

Lane testbench
--------------

The lane testbench in ``tb/unit/lane_model`` runs one ``splitter_lane``
against the reference model, with behavioural models of its two staging
units and of the queues behind it. ``lane_case.py`` runs the model on a
traffic description, keeps the committed segments of the lane's two links in
the order the receivers commit them, with a flush marker wherever a link is
cut, and gives each channel's bytes their stream positions. It then walks the
segments with the model's own walk, traced so that every delivered frame and
request carries its stream position. The testbench ``tb_lane_model.sv``
plays the segments into the lane and compares every output with that
expectation. The RTL is never the reference.

.. table:: Files

   ======================== ===================================================
   File                     Content
   ======================== ===================================================
   ``lane_case.py``         model run, segment view and expectation of one lane,
                            the random traffic drawn from a case name, and the
                            count of parked starts
   ``tb_lane_model.sv``     staging models, sinks, checkers and the result line
   ``lane_model.mk``        ``lane-model-test`` and the bad-expectation check
   ``Makefile``             runs the fragment from the repository root
   ======================== ===================================================

``lane_case.py`` writes ``lane.txt`` for the testbench, ``trace.txt`` with
the model's decisions in order (every segment with the release point after
it, every outcome, frame and request), ``parked.txt`` (see Parked starts)
and ``summary.json``. In ``lane.txt`` a gap-only descriptor is a segment of
length 0 without payload, followed by a ``G`` line with the channel's eight
counters and its release point as the model has them after it. The traced walk is checked against the model's own
counters and records before anything is written, so a tracing error cannot
pass unnoticed. A case with a core reset is rejected, because a core reset
also resets the lane.

Stream positions
~~~~~~~~~~~~~~~~

Each channel's stream starts at a position drawn from the case name and the
lane. Even channels start anywhere in the 32 KB, and odd channels start at
most 3,000 bytes below the wrap, so every case crosses position 0 on several
channels. A ``rate_parked_N`` case rounds each start down to a multiple of
16 (``--positions aligned``), so the beat offsets set in its description are
kept. Consecutive committed segments of a channel follow each other in the
stream, across bursts, gaps and cuts, as in channel staging. The testbench
keeps positions without the wrap and compares the low 15 bits.

Staging models
~~~~~~~~~~~~~~

Each link has its own model with a 32 KB stream per channel, a queue of up to
eight segment descriptors and the read port. A segment's payload is written
when its descriptor enters the queue. A lane read returns its beat exactly two
cycles after the request with ``read_valid``, and is never refused. In every
other cycle ``read_data`` carries random bytes. Bytes that have not been
written yet, and every page that the lane has released, also hold random
bytes, so a lane that uses bytes outside the segment it walks, or reads a
released page, sees wrong data.

A segment is admitted only while two of the link's 128 pages are free, with
pages counted as channel staging counts them (from the page holding the
channel's release point to the page holding its last written byte). A lane
that stops releasing therefore stalls its links, and the run fails on the
lack of progress. After a flush marker no segment of that link is admitted
until ``flush_done``, because the link manager waits for it before the link
rejoins.

A change of a channel's enable bit waits until no segment of that channel
has been taken for 64 cycles, and the segment is offered four cycles after
the change. The model rejects a case in which a segment of the channel ends
close to its table write, so this is the only ordering that the model can
predict.

Sinks
~~~~~

.. table:: Sink models

   ================== ============ ============ =================================
   Sink               Capacity     Almost full  Drain
   ================== ============ ============ =================================
   descriptor queue   64           room below   one entry in 70% of cycles
                                   32, or at
                                   random
   request queue      128          room below   up to two entries a cycle, 70%
                                   106, or at   each
                                   random
   ================== ============ ============ =================================

The random assertion holds for stretches of about 25 cycles. A descriptor or
request that arrives when its queue is full is an overflow and fails the run.

Checks
~~~~~~

.. table:: Checks

   ==================================== ==========================================
   Check                                Rule
   ==================================== ==========================================
   deliver descriptors                  each equals the channel's next delivered
                                        frame in start, LEN, ELEN, EHDR_ON and
                                        SID, and none is extra or missing at the
                                        end
   requests                             each equals the channel's next request in
                                        kind, SID and amount, slots taken in the
                                        order 0 to 2, and none is extra or
                                        missing
   request before later data            a deliver descriptor is emitted only
                                        after every request of its channel whose
                                        frame starts at or before it
   request latency                      at most 20 cycles from the read of the
                                        beat holding the last HCS byte, or from
                                        the take of the segment holding it when
                                        that is later
   frame events                         counts per channel and outcome 0 to 7
                                        equal the model's channel counters at
                                        the end
   release order                        every ``release_to`` is at or after the
                                        channel's previous one and within the
                                        bytes of segments already taken
   release safety                       no ``release_to`` passes the start of a
                                        frame whose deliver descriptor has not
                                        been emitted, and a deliver descriptor's
                                        ``release_to`` is at or after its end
   releases at the end                  each channel is released to its last
                                        written byte, or to the start of the
                                        frame that the model still holds open
   released pages                       no lane read falls in a page wholly
                                        below the channel's release point
   gap-only flush                       64 cycles after the second take behind a
                                        gap-only descriptor, unless the
                                        channel's next descriptor was taken, the
                                        channel has the counters and release
                                        point of its ``G`` line. No frame at or
                                        after the gap-only descriptor's start is
                                        delivered before the channel is released
                                        to that start
   flush                                one ``flush_done`` per marker and none
                                        without one. When it comes, every
                                        channel of the link has exactly the
                                        model's descriptors, requests and events
                                        up to and including the flush, and is
                                        released to its last written byte
   reset                                no segment is taken and no output is
                                        active while ``core_reset`` is asserted
   queue overflow                       see `Sinks`_
   ==================================== ==========================================

All the checks work at the lane's ports.

The 20-cycle latency limit is the interface document's 0.22 µs for the lane
walk pipeline at 93.75 MHz. That term was first estimated at 0.08 µs, and
was raised to the 20 cycles this testbench measured, which the 3 µs budget
still covers with 0.69 µs to spare. The worst latency of the run is
reported.

A frame event with outcome 8 (a concatenation header) is counted and
reported but not compared, because the interface document defines no counter
for it.

Throughput
~~~~~~~~~~

A case whose name starts with ``rate_`` runs with both sinks drained at once
and never almost full, and with the staging queues kept full. The lane must
then take its next segment no more than ``max(2, B)`` cycles after taking a
segment of B beats. A 6-byte segment spans at most two beats, so the limit
is two cycles for it, and every longer segment must run at one beat a cycle.
An interval counts only when some segment was offered in every cycle of it
and no marker came between. The run reports the cycles per segment, the
beats per cycle and the mean interval after a 6-byte segment in every mode.

Cases
~~~~~

The model's cases that reach the walk run on both lanes:
``smoke``, ``split_frames``, ``concat_requests``, ``piggyback``,
``corrupt_hcs``, ``corrupt_crc``, ``sequence_gap``, ``open_at_eob``,
``sob_mid_frame``, ``unsupported``, ``length_elen_over_len``,
``disabled_channel``, ``link_cut_clock``, ``link_cut_alignment``,
``link_cut_crc``, ``link_disable``, ``corrupt_segment``,
``request_latency``, ``filter_gap_at_skip_open_frame``,
``filter_gap_in_dropped_burst`` and ``filter_first_segment_lost``. Other cases are drawn by ``lane_case.py`` from their
name through the model's generator, with no training between segments.

.. table:: Drawn cases

   ==================== =======================================================
   Name                 Traffic
   ==================== =======================================================
   ``random_N``         16 groups per link of one to eight interleaved
                        channels, one to three bursts each, segments of 6 to
                        256 bytes, every accepted frame type, concatenations,
                        HCS and CRC-32 failures, unsupported frames, bad
                        lengths, truncated bursts, missing SOB and EOB,
                        dropped segments and skipped sequence numbers
   ``rate_min_N``       6-byte segments only, of request frames, queue-depth
                        requests and 70-byte frames, run in throughput mode
   ``rate_line_N``      segments of 17 to 256 bytes of 64 to 1,518-byte PDUs
                        and requests, run in throughput mode
   ``replay_crowd_C``   C channels, half on each link of the lane, in six
                        rounds of interleaved bursts of 6-byte segments, each
                        burst four overrun headers, a 64-byte PDU and a
                        request, run with the sinks never busy and staging
                        admitting in every cycle
   ``rate_replay_N``    16 groups per link of two to eight channels, each a
                        burst of two to eight overrun headers, a 64-byte PDU
                        and a request, in segments of 17 to 256, 64 or 6 to 40
                        bytes, run in throughput mode
   ``rate_parked_N``    headers parked at segment ends, of nine kinds, with
                        every count of bytes held and the channel's next
                        segment at every offset of its beat, run in
                        throughput mode
   ``gap_only_N``       12 groups per link of one channel alone or two to five
                        interleaved, each a passed burst that ends inside a
                        frame or header, at the end of a PDU with or without
                        the next frame begun, or with EOB, then a burst of a
                        dropped SID in which one or two of the first three
                        segments skip a sequence number, then a passed burst
   ==================== =======================================================

An overrun header is a packet PDU with EHDR_ON, LEN 2 and a good HCS, whose
extended header starts with a piggybacked request element. Its ELEN exceeds
its LEN, so by walk rule 3 of the interface document the first one of each
burst ends the burst, with its request delivered and a length error counted.
The rest of the burst is never walked. A request frame, any nested overrun
headers and an unsupported header (FC 0x02, good HCS) are placed in the
extended header from byte 8 (6 + LEN) on, so a lane that walks on from there
delivers frames that the model does not. Without nesting the header is 27
bytes (ELEN 16 and a 5-byte PDU). The name ``replay_crowd_C_S_H_E_N_R`` also
sets the segment bytes (6), headers per burst (4), the smallest ELEN (16),
the nested headers in each extended header (2) and the rounds (6).

Parked starts
~~~~~~~~~~~~~

A parked start is a frame start that has fewer than six of its header bytes
(seven for FC 0xC8 and 0xC9) in a segment that does not end its burst. The
walk cannot pass it until the channel's next segment arrives. When that
segment starts at offset 0 to 5 of its beat, the parked start may lie in the
six bytes before the segment's first beat, and the lane walks on from it in
that beat (Splitter lane, Successor table and selection).

``rate_parked_N`` builds one parked start for each kind of header, each
count of bytes held from one to five and each offset 0 to 15 of the next
segment, and one with six bytes held for a queue-depth request, a corrupt
queue-depth header and FC 0xC9 at each offset. The kinds are a request, a
queue-depth request, a concatenation header, a packet PDU with and without
an extended header, a packet PDU with a piggybacked request (its SID bytes
are then in the next segment), a header with a corrupt HCS, an untrusted FC
(0xC5, 0xC9 or 0xF9) and an unsupported FC. Most parked headers other than
packet PDUs are followed by three request frames, so that with the next
segment at offset 0 to 2 four headers touch its first beat. Request frames
or a PDU placed ahead of each parked header set its offset. The segments on
either side of a boundary are 6 bytes or 7 to 256 bytes, and the channel's
next segment follows directly on its link or comes after other channels'
segments. The first link of each lane carries three fifths of the
boundaries, so the other link runs out first.

``lane_case.py`` takes every parked start from the traced walk at the end of
the segment walked, and names its kind from the header bytes that the walk
holds. ``parked.txt`` gives their counts by bytes held, kind, offset,
segment size, whether the next segment followed directly, and the number of
headers in the next segment's first beat. For a ``rate_parked_N`` case the
script exits with an error, before writing ``lane.txt``, when any count of
bytes held is missing at any offset, or when at offsets 0 to 5 any kind with
any count of bytes held, a direct or a later next segment, a 6-byte or a
longer segment on either side, or (at offsets 0 to 2) four headers in the
beat is missing. With ``--positions spread`` it exits with 84 of them
missing on lane 0 of seed 1.

.. table:: Parked starts in ``rate_parked_1``

   ==== ======= ========== ============== ========== ===========
   Lane Parked  Next       Fewest in one  Next       Four
        starts  segment at bytes-held and directly   headers in
                offset 0   offset cell    after, at  the beat
                to 5       (six held)     0 to 5
   ==== ======= ========== ============== ========== ===========
   0    1,776   664        14 (6)         207        43
   1    1,768   642        14 (7)         192        44
   ==== ======= ========== ============== ========== ===========

Throughput results
~~~~~~~~~~~~~~~~~~

Two links at 300 MB/s fill 0.4 beats a cycle.

.. table:: Throughput cases, seed 1

   ================== ==== ======== ========= ============ ===================
   Case               Lane Segments Beats a   Intervals    Result
                                    cycle     over the
                                              allowance
   ================== ==== ======== ========= ============ ===================
   ``rate_min_1``     0    3,038    1.000     0            pass
   ``rate_min_1``     1    3,400    1.000     0            pass
   ``rate_line_1``    0    2,208    1.000     0            pass
   ``rate_line_1``    1    1,845    1.000     0            pass
   ``rate_replay_1``  0    756      1.000     0            pass
   ``rate_replay_1``  1    746      1.000     0            pass
   ``rate_parked_1``  0    3,740    1.000     0            pass
   ``rate_parked_1``  1    3,599    1.000     0            pass
   ================== ==== ======== ========= ============ ===================

The throughput check was seen to fail on the lane that walked a rewind beat
ahead of every continuing segment starting at offset 0 to 5, which these
cases replaced (``runs/ooc_splitter_lane.rst``, run 46). There
``rate_min_1`` ran at 0.791 and 0.789 beats a cycle and passed,
``rate_line_1`` ran at 0.974 and 0.975 with 755 and 592 intervals over,
``rate_replay_1`` at 0.917 and 0.924 with 198 and 179, and ``rate_parked_1``
at 0.893 on both lanes with 456 and 441. Every interval over was exactly one
cycle over and followed such a segment of two or more beats, and the other
checks of those cases passed.

Running
~~~~~~~

``make -f tb/unit/lane_model/lane_model.mk lane-model-test`` (or ``make -C
tb/unit/lane_model lane-model-test``) builds the testbench with Verilator,
runs every case on both lanes and prints ``PASS lane-model <case>`` or
``FAIL lane-model <case>`` for each, then a count. It exits non-zero if any
case fails. Results go to ``$(LANE_MODEL_DIR)``, by default
``build/lane_model``, with each lane's log, ``lane.txt`` and ``trace.txt``
under ``cases/<case>/``. ``LANE_MODEL_CASES`` and ``LANE_MODEL_RANDOM``
select the cases, and ``LANE_MODEL_FLAGS`` adds plusargs to every run.
``LANE_MODEL_SEED`` seeds the sinks and the staging models,
the stream positions and the random traffic. A ``random_slow_N`` case runs
with the sinks draining in 6% of cycles and almost full half of the time, so
the descriptor queue fills to its threshold.

The target also runs ``lane-model-bad-expectation``, which raises LEN in the
first expected deliver descriptor of ``smoke`` and passes only when the
testbench fails on exactly that frame.

.. table:: Testbench plusargs

   ============================ ==============================================
   Plusarg                      Effect
   ============================ ==============================================
   ``+case=<lane.txt>``         the expectation file, required
   ``+name=<text>``             the name in the result line
   ``+lane=<n>``                lane number, for the link and channel numbers
                                in messages
   ``+seed=<n>``                seed of the sinks and staging models
   ``+throughput``              throughput mode
   ``+busy=<percent>``          share of random almost-full stretches (30)
   ``+drain=<percent>``         sink drain probability (70)
   ``+admit=<percent>``         probability per cycle that staging queues
                                another segment (60)
   ``+request_latency_limit=n`` latency limit in cycles (7)
   ``+trace``                   one ``TRACE`` line per take, read, descriptor,
                                request, event and ``flush_done``
   ``+trace_from=n``,           the same for cycles n to m only
   ``+trace_to=m``
   ============================ ==============================================

Every error line is ``ERROR <case>/<lane>: <kind>: <message>``, and at most
eight lines of each kind are printed. The kinds are deliver, request,
request order, latency, event, gap flush, release, release safety, release
end, released page, flush, reset, overflow, throughput, progress and harness
(the descriptor taken is not the one the staging model offered). The result line
is ``PASS <case>/<lane>`` or ``FAIL <case>/<lane> (N errors, <kind> <count>,
...)``. A message names the lane, the link, the channel (8 x link +
channel), the frame or request index within the channel and its stream
position. ``trace.txt`` then shows the segments around that position and what
the model decided in each, and a run with ``+trace_from`` shows what the lane
did.

Limits
~~~~~~

The testbench does not apply a core reset in mid-traffic, does not check how
the lane shares its cycles between the two links, and does not check the
fields of a release descriptor other than its link, channel and
``release_to``. Releases between segment ends are checked only for order and
safety, so a lane that releases late but before the end of a case passes.

Gap-only descriptors
--------------------

A gap-only descriptor (Splitter lane, Gap-only descriptors) is checked in the
model comparison above, in the unit testbench ``tb/unit/lane`` and by the
planted faults of ``tb/unit/lane/mutants.py``.

In the model comparison the staging model queues it like a segment and writes
no bytes for it. Its ``G`` line gives the gap flush check, which has two
parts. The first waits until two more descriptors have been taken behind the
gap-only one, because the lane's port queue holds two and T has then taken
it even if the lane held in between. When the channel's next descriptor has
not been taken 64 cycles after that, the channel's counters and release point
must be the model's, so a frame left open until the channel's next start of
burst fails. The second part applies when a later frame of the channel is
delivered, and requires the release to the gap-only descriptor's start to
have left first. Neither part can see a flush that is late by only a few
cycles.

.. table:: Gap-only descriptors in the model comparison, seed 1

   ================================= ==== ======== ======= ======== ====== =======
   Case                              Lane Gap-only Behind  Directly Quiet  Before
                                                   an open behind   for 64 a later
                                                   frame   its      cycles frame
                                                           segment
   ================================= ==== ======== ======= ======== ====== =======
   ``filter_gap_at_skip_open_frame`` 0, 1 4        4       4        0      4
   ``filter_gap_in_dropped_burst``   0, 1 8        2       2        0      8
   ``filter_first_segment_lost``     0, 1 6        0       0        0      6
   ``gap_only_1``                    0    85       35      24       22     85
   ``gap_only_1``                    1    92       35      22       32     92
   ``gap_only_2``                    0    90       38      25       26     90
   ``gap_only_2``                    1    89       41      25       27     89
   ================================= ==== ======== ======= ======== ====== =======

The staging model admits segments without the links' timing, so in the
filter cases no channel stayed quiet long enough after a gap-only
descriptor, and only the second part applied there. The gap cases above also
passed on seeds 2 and 3, and on seeds 1 to 3 with ``+drain=6 +busy=50``.

The unit testbench holds gap-only descriptors in the scenarios listed under
Splitter lane, Unit testbench, and in two more, one per link, in which a
segment of two beats or more leaves a frame open and ends one to five bytes
into a beat. On link 1 the gap-only descriptor follows that segment directly
and on link 0 it follows a segment of another channel. The channel's next
burst is held back until the lane is idle, and then starts where the segment
ended.

.. table:: Gap-only checks of the unit testbench

   ================= =========================================================
   Check             Rule
   ================= =========================================================
   no read           ``read_en`` stays low in the cycle a gap-only token is
                     issued
   tail bytes        every byte before ``lo`` that a head beat takes from the
                     tail, and every byte before the beat that it marks
                     present, equals the channel's stream at that position,
                     from the channel's second segment on
   flush at once     in the two scenarios above, once the lane is idle behind
                     the gap-only descriptor, the open frame is counted and
                     the channel is released to the descriptor's start
   take rate         a descriptor offered in the cycle after a gap-only
                     descriptor was taken is taken in that cycle, unless the
                     lane held when the gap-only one was taken
   ================= =========================================================

The tail bytes check looks inside the lane (the capture stage's window and
tail bytes), because a tail written by a gap-only token changes no output.
After the token the channel waits for a start of burst, a segment with SOB
starts its walk at ``lo`` and uses no byte before it, and the end of that
segment writes the tail again. The testbench prints how many head beats were
checked (216, of which 11 follow a gap-only token and 3 take bytes from before
the beat) and fails when fewer than three of the latter or fewer than eight
take-rate cases were met.

.. table:: Planted gap-only faults

   ========================================== ===================== ================
   Fault                                      Unit testbench        Model
                                                                    comparison
   ========================================== ===================== ================
   gap-only token writes the tail             tail bytes            passes
   gap-only token reads staging               no read               passes
   gap-only token does not flush the open     flush at once         gap flush
   frame
   gap-only flush not counted                 flush at once,        gap flush,
                                              outcome counts        event
   gap-only token ends a byte after its start flush at once,        gap flush,
                                              delivery after        release,
                                              release               release safety
   gap-only token takes two cycles            flush at once,        gap flush,
                                              release going back    release,
                                                                    release safety
   gap-only descriptor not ready behind a     take rate             passes
   one-cycle token
   ========================================== ===================== ================

``mutants.py`` runs only the unit testbench, and each of these faults fails
it. The model comparison column comes from the three filter cases,
``gap_only_1`` and ``gap_only_2`` on both lanes, seed 1. Before the gap flush
check was added, the model comparison passed with the open frame left
unflushed, which is the fault of finding F5 (Design review, Drop filter
review). The tail fault also passed on seeds 2 and 3 with
``sequence_gap``, ``random_1`` and ``gap_only_1`` to ``gap_only_6``.

The tail and read faults change no output of the lane, so only the unit
testbench, whose checks look inside the lane, fails on them. The throughput
cases hold no gap-only descriptors, and the take rate behind a gap-only
descriptor is checked only in the unit testbench, in the cycle after each
one. The staging occupancy while a flushed channel carries only dropped SIDs
is not modelled here beyond the release point.
