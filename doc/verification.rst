Verification
============

The top-level testbench drives and checks ``splitter_top`` at its pins. The
reference model turns a traffic description from ``tests/cases`` into the
four receive word streams, the expected records and requests, the expected
counters and the timed events, and the testbench plays the streams into the
device, receives the transmit link as the MAC processor would, applies the
events through the host port and the PLL models, and compares everything it
sees with the model's prediction. The device is simulated with the project's
ECP5 primitive models in ``sim/ecp5``. Verilator runs every case, and Icarus
runs the four-state check.

Testbench structure
-------------------

.. table:: Testbench files

   ================================ ==================================================
   File                             Content
   ================================ ==================================================
   ``tb/top/tb_top.sv``             the device, the bring-up, the timed events, the
                                    counter comparison, the result line and the
                                    unit boundary checks (``boundary_checks``)
   ``tb/top/rx_link_driver.sv``     one receive link at bit level, with its own
                                    forwarded clock, drift, wander, pair skew and
                                    runts in clock stops
   ``tb/top/tx_link_receiver.sv``   the MAC processor model and the record checker
   ``tb/top/qspi_host.sv``          the QSPI host with register read and write tasks
   ``tb/top/tb_pkg.sv``             error counting, receive word times and the
                                    disturbance windows shared by the modules
   ``tb/top/tb_hooks.svh``          the internal names of the device that the
                                    testbench watches (reset nets and the core_clk
                                    ports between units) or drives (the PLL models'
                                    testbench controls)
   ``tb/top/lint.vlt``              the testbench's lint waivers
   ``tb/top/case_inputs.py``        turns the model's output into plain files that
                                    both simulators read, and draws the link
                                    settings of the case
   ``tb/gate/*.sv``                 cell models for the gate-level run
   ``tb/coverage_report.py``        line coverage per RTL file from Verilator's data
   ``scripts/plant_bugs.py``        the planted bugs
   ``.ci/run``, ``.ci/result.py``   continuous integration
   ================================ ==================================================

The testbench reads the model's output folder, ``link<N>.words``,
``expected.jsonl``, ``counters.json``, ``reads.json``, ``events.json`` and
``capture.json``, through the plain files that ``case_inputs.py`` writes
from them. A missing or malformed file fails the run before the simulation
starts, and so does a file that disagrees with another: a counter file that
does not list the 357 counters of the register map exactly once, a counter
set for a counter that the counter file does not skip, a read that does not
match the read events in number, kind, time and address, or a first-cycle
access whose time is not the end of a core reset listed before it.

Receive drivers
~~~~~~~~~~~~~~~

Each link has its own driver and its own forwarded clock. The bit period is
1.667 ns at 600 Mb/s, and the clock toggles in the middle of every bit, so
its 300 MHz edges are centred in the eye. Each pair carries its nibble of
every word least significant bit first.

.. table:: Link settings

   ================= =========================================================
   Setting           Value
   ================= =========================================================
   frequency offset  -120 to +120 ppm, one link at each extreme
   wander            30 ppm sine, period 20 to 60 us
   pair skew         0 to 11 bit times per pair, with 0 and 11 on every link
   start phase       0 to 6.6 ns
   ================= =========================================================

The settings are drawn from the case name, so a case always runs with the
same settings. A ``testbench`` section in the traffic description can give a
seed or fixed values (``seed``, ``ppm``, ``wander_ppm``,
``wander_period_ns``, ``start_delay_ns``, ``skew``). Offset and wander
together never exceed 150 ppm.

The skew is a delay line clocked by the link's own bit clock, so a pair
delayed by eleven bits is still eleven bits late after a clock stop. A
``stop W`` line holds the clock and the data for W word times at the
current bit period.

For every word of the file the driver records the time at which its last bit
left the pins on the most delayed pair. Request latency is measured from that
time.

Transmit receiver
~~~~~~~~~~~~~~~~~

The receiver samples every data pair and the strobe on both edges of
``tx_clk``, each pair at its own delay after the edge. The delay is set from
the pair's own transitions to the middle of its eye, because the clock is
edge-aligned with the data and the three left pairs come from another PLL
with any phase. It finds each pair's bit alignment and word offset from the
training marker, a block boundary being the only place where three training
nibbles are followed by a marker nibble. The left pairs may be several words
behind the right ones.

.. table:: Transmit receiver checks

   ============================================ ==============================
   Check                                        Failure reported
   ============================================ ==============================
   training words and markers on all 19 pairs,  unexpected word in training
   blocks of 15 training words and one marker
   a run seen from its start has 64 blocks      training run of N blocks
   at least 16 idle words after training        first record follows only N
   before the first record or request           idle words
   outside training only codes 0x0 to 0x5, and  strobe code outside training
   0xE restarts training
   idle words carry all zero data               idle word carries data
   a record ends with code 0x3 in the word that data record ends after N words
   the tag's LEN gives, padded with zero bytes  padding byte is not zero
   code 0x5 has slot 1 zero                     slot 1 of a single request
   ``tx_clk`` stops only during a reset         transmit clock stopped for N
                                                ns
   ============================================ ==============================

A request word or an idle word may come between any two words of a data
record, and the record continues with the next data word. A record that is
not complete when training starts is discarded, as the interface requires of
the MAC processor.

Every decoded word is held back until four more words have been decoded. A
gap of more than two bit times between ``tx_clk`` edges is a clock stop. The
words still held then are dropped, because the MAC processor may discard the
last four words before the forwarded clock stops, and the receiver searches
for training again, which also discards the record in flight. These are the
last four complete words after deskew, so when the left pairs lag, words
whose left nibbles never left the device are not among them. A dropped
record or request is neither checked nor counted as seen, and its expected
line must carry ``may_lose``. When training starts without a clock stop, as
after a TX_CONTROL write, the held words are checked first as usual. The
receiver reports its clock stops and the words dropped at them. The device's
count of discarded words covers only the word FIFOs and the record cut at
the reset, not the words dropped at the pins, so the two are not compared.

Once traffic has started, a word followed by four more before any clock stop
is trusted. A protocol error in a trusted word fails the run even during a
reset event, since only the last four words before a stop may be damaged.

Checker rules
~~~~~~~~~~~~~

Each data record is the six-byte tag followed by the bytes up to LEN, with
the padding removed. It is compared with the next expected data line of its
channel (tag byte 0, bits 4:0). Requests are taken from both slots, slot 0
first, and compared with the next expected request line of the channel in
the slot's bits 35:31. The two kinds keep separate positions, so a request
may overtake data of its own channel, and the order between channels is
free.

A line with ``may_lose`` may be skipped, and a record that matches a later
line is accepted when every line it skips has ``may_lose``. Anything else
fails: a record that matches no line, one that matches a line already passed
(delivered twice or out of order), a record whose earlier lines are missing,
and any line without ``may_lose`` that has not arrived when the case ends.
A mismatch reports the first differing byte.

The latency of a request is the time from the end of the last bit of its
``last_word`` at the receive pins to the end of the last bit of its request
word at the transmit pins. It must not exceed the line's ``deadline_ns``.
The model gives 3,000 ns, and a longer deadline for requests that meet a
reset or training or the backlog that one leaves. The worst latency of the case is reported.

At ``end_ns`` the testbench reads every counter through the host port in
bursts and compares it with ``counters.json``: the nine counters of each
link (0x0200 + 16n to 0x0208 + 16n), the eight of each channel, the two
filter counters of each channel (0x0500 to 0x053F) and the training runs. A
counter that the model gives as a list of values passes when it reads one of
them. The lists of two counters are not joint, so each is checked on its
own. A null counter is not compared, and the run lists every skipped counter
by name. The four transmit counters are reported. In a case without a reset
or a training request, the transmit counters for training runs, data records
and request words must also equal what the receiver counted at the pins.

Every register read of the case (``register_read`` and
``first_cycle_read``) is checked when it is made against the values that
``reads.json`` allows for it, and the run notes each value read. A read the
case lists but the run never made fails at the end.

After the counters the testbench reads ERROR_CAPTURE_0 to ERROR_CAPTURE_2
in one burst and reports the fields it read. ``capture.json`` lists every
capture that the interface document's Error capture rules allow after the
traffic (see the reference model's Error capture section), and the check
passes when the valid bit, code, channel, SID and stream position all equal
one of them. No field is left out of the comparison. A capture that is not
valid must read zero in every field.

.. table:: Error capture check

   ================ =============================
   Field            Register and bits
   ================ =============================
   valid            ERROR_CAPTURE_0 bit 31
   code             ERROR_CAPTURE_0 bits 7:0
   channel          ERROR_CAPTURE_1 bits 4:0
   SID              ERROR_CAPTURE_1 bits 29:16
   stream position  ERROR_CAPTURE_2 bits 14:0
   ================ =============================

A mismatch fails the case and also gives the check's own result line, so
that a wrong expectation can be seen to fail the check and nothing else. The
run lists up to 20 of the allowed captures with the model's reason.
``+capture_wrong=<field>`` on the simulator's command line inverts that
field in every allowed capture before the comparison. ``tb-ci`` runs
``error_capture_link`` once for each of the five fields in this way, and
each of those runs passes only when its capture check fails and that is the
case's one error.

The model does not predict STAGING_PEAK, so the testbench reports it and
checks only its bounds. It must not exceed the 32,768 bytes of a staging
unit, and it must be at least one page (256 bytes) on a link that committed
a segment. In a case without a reset or a training run it must also stay
within the specification's worst occupancy of 21,867 bytes, because a
stopped transmit link lets staging absorb more than that derivation allows
for.

Unit boundary checks
~~~~~~~~~~~~~~~~~~~~

``boundary_checks`` watches the core_clk ports between the units that the
specification names in its unit boundaries, through the names in
``tb_hooks.svh``, and samples them at every core_clk edge outside a core
reset. They run in every case, whatever the traffic.

.. table:: Unit boundary checks

   ============================================ ==================================
   Check                                        Failure reported
   ============================================ ==================================
   a release never frees a page of its channel  release to P frees the page of
   under an aligner read that was taken and     beat B, whose aligner read taken
   has not returned                             N cycles ago has not returned
   no aligner read is taken from a page that    aligner read of beat B taken from
   an earlier release of its channel freed      a page already released
   read_aligner_valid comes once per taken      aligner read data number N
   read, in take order, at least                returned with no read taken, or
   STAGING_READ_LATENCY cycles after the take,  returned N cycles after its take
   and every taken read returns by the end
   read_lane_valid comes exactly                read_lane_valid without a lane
   STAGING_READ_LATENCY cycles after            read, no read_lane_valid after a
   ``lane_read_en``, never with                 lane read
   read_aligner_valid
   a deliver descriptor never starts in a page  deliver descriptor of a frame at
   that an earlier descriptor of its channel    S follows a release to P
   released
   every request a lane emits is written into   request slot X written where Y
   the word FIFOs once, unchanged and in the    was next, or N requests emitted
   lane's order, and no more wait than 128      and not written
   (the almost-full threshold of 22, three
   more and the lane's bound of 103 after
   the flag) and one cycle of pops
   at the end a link holds at most one page     N bytes of staging still held at
   per channel                                  the end
   ============================================ ==================================

A read is taken when ``read_request`` and ``aligner_read_grant`` are both
high. A release of channel c to position P frees the pages of c that lie
wholly before P, so a page starting at Q is freed when P rounded down to a
page lies ahead of Q by at most half the 32 KB stream. The request check
takes the lane from bit 35 of each slot, since the slot's channel field is
8 x link + channel, lane 0 serves links 0 and 1 and lane 1 serves links 2
and 3. A lost
request also leaves its expected line missing at the pins, but that shows
only at the end of the case and cannot tell a queue overflow from a lane
that never emitted it. Every case closes its bursts, so only each channel's
partly used page may stay held at the end.

The run ends with one line per link (descriptors, aligner reads taken and
returned, the most in flight, releases and the end occupancy), one per lane
(requests emitted and written, the most waiting and the most emitted while
``request_almost_full`` was high), and, on a link that was cut, how closely
its flush marker followed a segment at the segment queue.

The rule that a port between units comes from a flip-flop is not checked in
simulation. In a zero-delay simulation a look-up table output behind
flip-flops of the same clock changes at the same edge as they do, so
sampling a port around the edge cannot tell the two apart.
``flow/cross_unit_paths.py`` checks the rule on the synthesized netlist.

Host port model
~~~~~~~~~~~~~~~

The host runs SCK at 15.625 MHz (64 ns, the core clock divided by six) in
mode 0, with chip select falling half a period before the first rising edge
and held high for two periods between transactions. Read data is sampled at
the rising edge, and the testbench also checks that it has settled 60 ns
after the previous rising edge. The board pull-ups are modelled on
``qspi_io``. Only one process uses the port at a time.

Before the first poll of LINK_STATUS the host makes 24 one-word reads of ID
back to back, with chip select high for 22 to 33 ns between them (the host
timing table's shortest time and one core cycle more) and rising at eight
phases of core_clk. The host drives the first command nibble from the
falling edge of chip select, and every read must return 0x53504C54. In the
Verilator runs of the RTL the testbench watches the T inputs of the four
``qspi_io`` pad buffers. It fails when the device drives a line while the
host drives it or while chip select is low outside read data, and when it
still drives 22 ns after chip select rises, in every transaction of the
case.

Bring-up and timed events
~~~~~~~~~~~~~~~~~~~~~~~~~

The links send training blocks from the start of the simulation. The
simulation has no global reset at configuration, so the board reset is
pulsed low for 500 ns once the three PLLs have locked, which gives every
reset synchronizer an edge even in the four-state run. The end of the core
reset is the fall of the host port's reset copy. It must come exactly 1,025
core cycles after the reset synchronizer's output falls, the length that the
specification's reset table gives for the filter table sweep, and every core
reset of the run is measured. When the core reset ends, the testbench reads
ID, VERSION and LINK_ENABLE in a transaction whose chip select falls in the
first core cycle after the release, and expects 0x53504C54, 0x00020000 and
0x0000000F. It then polls LINK_STATUS and TX_STATUS until every link is up
and the transmit link is trained, and the receiver has locked, at most
400 us. All four links then start their files at the same training block.
Event times count from the start of word 0 on link 0.

.. table:: Timed events

   ================= ==========================================================
   Event             Applied as
   ================= ==========================================================
   core_reset        the core PLL model's ``force_unlock`` for the duration.
                     A read of ID is made while the core is in reset and must
                     find ``qspi_io`` undriven (all ones through the
                     pull-ups). It is a whole word when the duration and the
                     1,025-cycle sweep leave room for it, and two nibbles
                     otherwise. The reset's first-cycle accesses follow the
                     release, then the read of ID, VERSION and LINK_ENABLE,
                     and the receiver must see training again within 60 us.
   first_cycle_read, one-word transactions made by their core reset, in the
   first_cycle_write order listed, the first with its chip select in the first
                     core cycle after the reset ends and each later one as
                     soon as the port is free. A read is checked like a
                     register_read.
   tx_reset          the right transmit PLL's ``force_unlock`` for the
                     duration, then the first-cycle read after the transmit
                     reset ends and training within 60 us
   left_pll_unlock   the same on the left transmit PLL
   register_write    a one-word QSPI write at the event time
   register_read     a one-word QSPI read at the event time, which must return
                     one of the values that ``reads.json`` allows
   filter_fill       one write transaction of 512 words for each link in the
                     mask, or of 512 words for each link of a run of
                     neighbouring links, whose windows follow each other. A
                     fill of all four links is one transaction of 2,048
                     words (1.05 ms).
   tx_phase          the PLL models' ``phase_shift_ps``, set before the board
                     reset ends because it applies from the next lock. The
                     model only accepts it at time 0.
   runt              the link's driver inverts its stopped clock for 0.25 ns,
                     below the divider model's runt threshold, and the run
                     fails if the driver is not in a clock stop
   ================= ==========================================================

From the start of a reset event until the receiver has trained again, a
protocol error at the transmit pins only costs the receiver its lock, unless
it lies in a trusted word (see the receiver above).
Records and requests are still checked against the expected lines, so
anything lost there must carry ``may_lose``.

Results
~~~~~~~

Every run ends with ``PASS <case>`` or ``FAIL <case> (N errors)`` and exits
non-zero on failure. A device that is not ready in time, a case that does not
end by ``end_ns`` plus 400 us, and a run that exceeds the wall-clock limit of
the make target all fail. The first 40 errors are printed with their times.
Before the last line the error capture check prints
``CAPTURE PASS <case>`` or ``CAPTURE FAIL <case>: <fields>``, the latter
with the fields read and the first three allowed captures. The make target
gives two result lines for each case, ``PASS tb <case>`` or
``FAIL tb <case>``, and ``PASS tb-capture <case>`` or
``FAIL tb-capture <case>``. A run that leaves no capture line, because it
stopped early or could not read ``tb_capture.txt``, gives
``FAIL tb-capture``. The runs with a wrong expectation give
``PASS tb-capture-wrong <field>`` when the capture check failed as it must,
and ``FAIL tb-capture-wrong <field>`` otherwise.
The received records and requests are written to
``build/tb/cases/<name>/received.txt``, and ``+trace=<file>`` on the
simulator's command line writes every decoded transmit word with its time,
the receiver's state and the strobe code.

Transmit status crossing
------------------------

``tb/unit/tx/tb_tx_status.sv`` checks the crossing of TX_STATUS bits 0 and 1
(trained, training) from tx_sclk to core_clk in ``tx_word_path`` alone. A
simulation has no metastability, so ``tb/unit/tx/sync_bit_model.sv`` is
compiled in place of ``rtl/common/sync_bit.sv``. In the model, a bit that has
changed since the previous edge resolves at random to its old or its new
value in the first flip-flop, and to the new value one edge later. The model
applies to every synchronizer of the unit, the word FIFO pointers included.

core_clk runs at 93.75 MHz, and tx_sclk and tx_left_sclk at 150 MHz from a
random phase with up to 0.1 ns of random jitter on each edge. The writer
sends runs of training words and of other words, 1 to 6 or 20 to 300 words
long, with pauses in which the FIFO runs dry. A transmit reset is applied
while trained and while training in turn, and every fifth reset is a core
reset instead. The testbench follows the transmit side's state from the
words that leave the right FIFO: a training word sets training, the next
other word sets trained, and a read-side reset sets idle.

On every core cycle outside a core reset, the status read must be a state
that the transmit side held at some time in the last 64 ns, and never a
state older than the one the previous read showed. Trained and training
together is never a state of the transmit side, and idle after trained
only follows a reset, so both fail. Every reset must be read as idle at
least once. A seed passes only with no error, at least 300 ends and 150
restarts of training, 20 resets from each state and at least one bit that
the model resolved late. The run is 2 ms per seed on seeds 1 to 4.

Two faults are planted in a copy of ``tx_word_path`` and must each fail
seed 1. In one, trained is coded 10, two bits away from training. In the
other, the training bit's synchronizer is reset with the core only, so a
transmit reset from trained can be read as training.

Running
-------

.. table:: Make targets

   ==================== ========================================================
   Target               Run
   ==================== ========================================================
   ``lint``             ``verilator --lint-only -Wall`` over the design with
                        ``splitter_top`` as top, waivers in ``tb/lint.vlt``,
                        then the testbench with the design for errors and
                        every warning outside the lint and style groups,
                        waivers in ``tb/top/lint.vlt``
   ``tb CASE=name``     the model, the Verilator build (once for all cases) and
                        one case, log in ``build/tb/cases/<name>/sim.log``
   ``tb-ci``            every case in ``tests/cases`` except those with
                        ``full_rate_`` in their name, eight at a time, and the
                        runs with a wrong capture expectation
   ``tb-capture-wrong`` the runs with a wrong capture expectation alone
   ``tb-full``          the cases with ``full_rate_`` in their name
                        (``full_rate_*`` and ``filter_full_rate_*``)
   ``coverage``         the CI cases on a build with line coverage, then the
                        line coverage of every RTL file and in total, failing
                        below 90%
   ``fourstate``        the smoke case in Icarus, failing on any unknown
                        value on ``status``, ``qspi_io``, ``tx_clk`` or
                        ``tx_strobe`` after the reset
   ``gatesim``          the smoke case on ``build/synth/splitter_top.json``
                        written out by yosys, with yosys's own ECP5 cell
                        models read from its share directory
   ``mutants``          the planted bugs of ``tests/mutants/table.csv``
   ``host-test``        the host port testbench of ``tb/unit/host`` (lint,
                        three seeds and its planted counter fault) and the
                        error capture testbench of two lanes, both described
                        in the host port document
   ``rx-test``          the receive link testbench of ``tb/unit/rx`` (lint,
                        the receive primitive models alone, four seeds and
                        two planted faults, described below)
   ``staging-test``     the channel staging testbench of ``tb/unit/staging``
                        on four seeds, the frame aligner testbench, and the
                        planted faults of ``tb/unit/staging/faults.txt`` in
                        the drop filter, its bypass, sweep and skips, each of
                        which must fail, and the staging unit's cell counts
                        against the drop filter's limit
   ``tx-test``          the transmit status crossing testbench of
                        ``tb/unit/tx`` on four seeds, and its two planted
                        faults, each of which must fail
   ``ci-all``           the checks of ``CI_CHECKS`` in parallel, one result
                        line each
   ==================== ========================================================

Icarus cannot read the RTL's SystemVerilog, so for the four-state run yosys
elaborates the design first (``read_slang``, ``proc`` and the mapping of
bitwise multiplexers, without optimization) and writes it out as Verilog.
Registers without a reset therefore start unknown, and a multiplexer with an
unknown select gives an unknown output unless both inputs agree. The
primitives remain instances of the project's models. The run can be cut
short with ``FOURSTATE_NS``, the time after the start of traffic at which it
stops. A stopped run checks the pins only.

The gate-level run takes every cell with a behavioural model from yosys's
``cells_sim.v``. That library declares DP16KD only as a black box, so
``tb/gate/DP16KD.sv`` models the block RAM in the widths that yosys maps to
(1, 2, 4, 9, 18 and 36 bits, byte enables on the low address bits).
Verilator cannot build yosys's TRELLIS_IO, whose test of its enable against
Z makes the enable a tristate port, so ``tb/gate/TRELLIS_IO.sv`` replaces it
without that test. The project's models cover the I/O and clock primitives.
The run leaves out the first-cycle read and the timed events, because the
netlist keeps no reset net by name, and it waits a fixed 10 us for the PLLs
before the board reset.

Receive link testbench
~~~~~~~~~~~~~~~~~~~~~~

``tb/unit/rx/tb_rx_link.sv`` drives one ``rx_link`` with the ECP5 models at
bit level and checks every entry it passes to staging, the error events and
the counts at its ports. Each seed draws its own bit phase and pair skew.

.. table:: Receive link testbench checks

   ============================================ ==================================
   Check                                        Failure reported
   ============================================ ==================================
   every entry in order, a segment passed over  entry N is X, expected Y
   at a full FIFO skipped whole
   the link is up after each rejoin             link not up
   header, payload and cut events, and the      header errors N, expected M (and
   sync error count at the end                  the like)
   the sync error and header error counts 13    <step>: sync errors N and header
   us after three unexpected words, after a     errors M, expected ...
   failed header with four payload words, and
   after a rejoin that follows two unexpected
   words and a clock stop (3, 7 and 9 with 0,
   1 and 1)
   the FIFO drop count against the segments     fifo drop count N after M
   passed over                                  segments passed over
   an end entry within 16 words of its          an end entry took N ps
   segment's last bit
   two clock stops, each with a 0.25 ns runt    link not up, then the entries of
   (one high, one low), then a rejoin and six   the segments after it
   segments
   ============================================ ==================================

The counts are read 13 us after the last bit of the last unexpected word
has left the most delayed pair, 1 us after the interface's decision window
has closed, and only training is sent in between. A runt is shorter than
the divider model's threshold, so after it the gearboxes and the divider
are out of step (see the ECP5 primitive models) and the link can only
rejoin if its start-up sequence is run.

.. table:: Receive link planted faults and model test

   ===================== ========================================================
   Step                  Passes when
   ===================== ========================================================
   ``models``            ``tb_edge_start.sv`` drives one ECLKSYNCB, CLKDIVF and
                         IDDRX2F in Verilator and in Icarus. The words stay in
                         step from time zero and after a 0.8 ns pulse in a
                         clock stop, are corrupt after a 0.25 ns runt and are in
                         step again after the start-up sequence. The run with
                         ``+order_fault``, which releases RST without STOP,
                         must stop at the models' start-up check.
   ``drop-fault``        a copy of the receive RTL that counts every segment
                         passed over twice fails on the FIFO drop count
   ``edge-order-fault``  the testbench with ECLKSYNCB STOP forced low must stop
                         at the models' start-up check
   ===================== ========================================================

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` installs from Debian only the tools that are missing from the
machine, and pytest through pip when Python lacks it, then runs ``make ci``.
``ci-all`` runs every check named in ``CI_CHECKS`` in parallel, each with its
output in ``build/ci/<check>.log``. A check leaves one result line, or one
per case or planted bug when it prints its own, and ``.ci/run`` ends with
the count of passed and failed lines. A ``SKIP`` line, which no check prints,
would count as a failure. A ``FAIL`` line listed in
``tests/known_misses.txt`` becomes a ``MISS`` line with its reason. It exits
non-zero if any line failed or a check left none.

Cases
-----

.. table:: Testbench cases

   ============================= ==================================================
   Case                          What it checks
   ============================= ==================================================
   smoke                         a few good frames of every kind on every link
   split_frames                  frames split across segments of 6 to 256 bytes,
                                 channels interleaved
   concat_requests               back-to-back request and queue-depth frames in
                                 concatenations
   piggyback                     piggybacked requests ahead of their PDU, with
                                 latency measured (finding 5)
   corrupt_hcs                   HCS failures on every header type
   corrupt_crc                   CRC-32 failures next to good frames
   corrupt_segment               damaged length, sync, reserved bits and payload
                                 CRC, each losing only its own channel (finding 8)
   sequence_gap                  dropped segments and skipped sequence numbers
   open_at_eob                   bursts ending with a frame open
   sob_mid_frame                 start of burst inside an open frame
   unsupported                   frames outside the subset and bad lengths
   length_elen_over_len          a length error whose extended header runs
                                 past its end, which ends the burst
   disabled_channel              CHANNEL_TABLE writes before and during traffic
   link_cut_clock                forwarded clock stops at several points, rejoin
                                 (finding 6)
   link_cut_runt                 two clock stops on link 1, each with a runt that
                                 puts its gearboxes and divider out of step, then
                                 a rejoin and a burst
   link_cut_alignment            garbage words and alignment loss
   link_cut_crc                  the CRC error limit and its clearing
   link_disable                  LINK_ENABLE clear and set
   core_reset_mid_traffic        a core reset in traffic, in-reset probe and
                                 first-cycle access (finding 7)
   tx_reset_mid_traffic          a transmit reset in traffic (finding 7)
   left_pll_unlock               the left transmit PLL losing lock (finding 4)
   tx_phases                     the two transmit PLLs at different phases
                                 (finding 4)
   tx_control_training           training requested through TX_CONTROL
   request_latency               the backlog traffic of finding 2, every request
                                 within 3 us
   request_burst                 back-to-back request frames on all sixteen
                                 channels of lane 0 at the full rate beside
                                 74-byte records of lane 1, then a training run
                                 while the links still send, so the request queue
                                 fills to its flag with the lane's pipeline full,
                                 every request on the pins
   flush_behind_last_beat        a flush marker directly behind a segment whose
                                 last beat ends one frame and opens the next
   release_behind_record         a release descriptor right behind a long data
                                 frame of the same channel
   partial_frames_hold_pages     seven open frames whose tails failed, holding
                                 their pages while channel 0 streams
   error_capture_hcs             one HCS error, code 0x12, channel 19, SID
                                 0x02A5, position 25,404
   error_capture_crc             one CRC-32 error after a re-arm, code 0x13,
                                 channel 13, SID 0x00E7, position 582, after
                                 segments lost to a payload CRC error and a
                                 clock stop
   error_capture_link            one payload CRC error, code 0x22, channel 24,
                                 SID and position 0
   sync_errors_in_window         unexpected words on link 2 with only training, a
                                 failed header's payload or a clock stop behind
                                 them, link counter 4 read 13 us after each group
                                 (3, 7 and 9) and header errors 1
   request_almost_full_burst     both lanes at the worst request density when
                                 ``request_almost_full`` rises, the 192-entry
                                 request queue filled past the lane's bound
   filter_dropped_sid            link 1 drops two table words of SIDs that all
                                 four links carry
   filter_mid_burst_write        a drop bit set inside a passed burst and cleared
                                 inside a dropped one, each burst keeping its
                                 decision
   filter_write_meets_lookup     table writes in the cycle of a lookup of the
                                 same word, the open outcomes as counter sets
   filter_core_reset_first_cycle a core reset with drop bits set, a window read
                                 and write in the first cycle after it and
                                 traffic at once, so the sweep must lie inside
                                 the reset
   filter_dropped_requests       dropped bursts full of requests beside the same
                                 bursts passed
   filter_first_segment_lost     dropped bursts whose first segment is lost in
                                 four ways, the rest of each burst dropped
   filter_gap_in_dropped_burst   gaps inside dropped bursts, one flushing an open
                                 frame
   filter_gap_at_skip_open_frame a gap found at a dropped segment while a passed
                                 frame is open, which flushes it at once
   filter_link_cut_rejoin        a clock stop and an alignment loss inside
                                 dropped bursts
   filter_lost_end_and_start     the message model's trace of a burst carried
                                 across a lost end and start of burst, after a
                                 core reset and after a cut
   full_rate_*                   line rate on all links for the throughput,
                                 capacity and occupancy findings (1, 3, 9, 13)
   filter_full_rate_*            line rate with a quarter of the SIDs dropped on
                                 every link, and with every SID dropped by one
                                 table fill
   ============================= ==================================================

Protocol counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~

The counterexamples of the protocol models are described in
``tests/cases/protocol/`` and are reproduced at the pins by four cases.
The unit boundary checks make each of them fail on the fault the model
found, even where the freed page is not written again in time to damage a
record.

.. table:: Counterexample cases

   ================================= ============================= =======================================
   Description                       Case                          What catches the fault
   ================================= ============================= =======================================
   ``flush_behind_last_beat.txt``    ``flush_behind_last_beat``    the descriptor order check, and the
                                                                   read of A from a released page
   ``release_behind_record.txt``     ``release_behind_record``     a release under an aligner read still
                                                                   in flight, or a read of a released page
   ``partial_frames_hold_pages.txt`` ``partial_frames_hold_pages`` the counters (no segment dropped for
                                                                   space, a gap and a partial frame on
                                                                   channels 1 to 7), STAGING_PEAK within
                                                                   the worst occupancy, every record, and
                                                                   the end occupancy
   ``filter_lost_end_and_start.txt`` ``filter_lost_end_and_start`` the filter counters of channels 0 and 1,
                                                                   link counter 0, and the stream position
                                                                   of the CRC-32 error captured after the
                                                                   re-arm (152, or 1,688 when the dropped
                                                                   segments pass)
   ================================= ============================= =======================================

In ``flush_behind_last_beat`` the lane is held by ``request_almost_full``
rather than ``desc_almost_full``. A TX_CONTROL training stops the merge, 42
request frames on channel 1 of link 1 fill the request queue, and S and the
flush marker queue up behind them, so the lane takes the marker right
behind S when the training ends, and the run reports how many cycles
apart they were taken. Channel 0 first sends a 176-byte
frame, so that S ends in the page after A's first page and the flush
release for B frees a page of A. The description's 200 us of channel 0
traffic in ``partial_frames_hold_pages`` is cut to about 100 us to keep the
case within the CI length of 20,000 word times, which still takes every
free page of the link more than once. The end occupancy is at most one
page per channel rather than zero, because a release keeps the page that
holds its position.

``filter_lost_end_and_start`` runs the trace where no sequence number is
expected: first after a core reset, whose first-cycle write sets the drop
bit of SID 300, and then after a clock stop cuts link 0. The core
reset clears the counters, so the trace runs after it rather than after the
power-up reset, and both runs show in the counters at the end. Channel 1
runs the trace with the two SIDs swapped, which fails if the rule is applied
the other way round. The walk ignores a segment that arrives without a start
of burst whether it is dropped or passed, so apart from the counters only
the stream positions tell the two apart. The case therefore re-arms the
capture and ends with a CRC-32 error whose stream position would count the
dropped segments if they were passed (1,688 instead of 152).

Planted bugs
------------

``scripts/plant_bugs.py draw`` draws lines from the RTL and from the
constraint file and gives each a fault from a fixed list of operators. It
picks an operator first and then one of the lines it applies to, seeded, and
adds the rows to ``tests/mutants/table.csv``. Later draws only add rows, and
a draw can be asked for a number of constraint rows.

.. table:: Table columns

   ============ ================================================================
   Column       Content
   ============ ================================================================
   id           M001, M002 and so on
   file         path in the repository
   line         line number when drawn
   original     the line's text, which is how the row finds its line again
   operator     one of the operators below
   mutated      the line's text with the fault
   equivalent   empty, or the reason the fault was shown to change nothing
   ============ ================================================================

.. table:: Operators

   ========================== =====================================================
   Operator                   Fault
   ========================== =====================================================
   invert_condition           ``if (c)`` becomes ``if (!(c))``
   swap_and_or                the first ``&&`` or ``||`` is swapped
   swap_plus_minus            the first binary ``+`` or ``-`` is swapped
   constant_off_by_one        the first decimal constant outside a declaration
                              grows by one
   swap_comparison_operands   the operands of the first ordering comparison in an
                              ``if`` condition change places
   invert_equality            the first ``==`` or ``!=`` is inverted
   drop_reset_term            the second edge of a sensitivity list (the
                              asynchronous reset) is removed
   lpf_move_ball              the ball moves to the next free ball of the package
   lpf_io_type                LVDS and LVCMOS33 become LVCMOS25, LVDS25E
                              becomes LVDS
   lpf_frequency              a FREQUENCY constraint is halved
   ========================== =====================================================

``make mutants`` copies the tree into ``build/mutants/<id>/tree`` for every
row, applies the fault to the line whose text equals the original text (the
nearest one to the recorded line when there are several), and runs its
checks. An unmutated copy runs the same checks beside them, and only a check
that passes on the unmutated copy can catch a row. An RTL row is caught by
lint when it adds a lint message, and otherwise by any CI case that fails.
A constraint row is checked by ``scripts/check_pins.py``. The target fails
when a row survives, when its original text is no longer in its file, when
it does not build (such a row must leave the table), when the unmutated
design does not build, or when the table has fewer than three rows or no
constraint row. A row with a reason in ``equivalent`` is reported and not
run.

What is not covered
-------------------

* The receive data is ideal at the pins. There is no jitter, and the clock
  is always centred in the eye, so the input timing budget is not exercised.
* The effect of a runt on a forwarded clock rests on the ECP5 models' own
  runt threshold and transfer window. The top-level runts of one run have
  one polarity, set by the clock level at which the driver stops, and the
  receive link testbench applies both.
* The receive link testbench reads the sync error count at the link's port,
  and ``sync_errors_in_window`` reads it through the host port.
* The transmit receiver samples each pair in the middle of its eye, so the
  transmit timing budget is not exercised either.
* A phase step of a transmit PLL without a loss of lock is not applied. The
  phase is set before the first lock.
* The gate-level run has no timed events, no first-cycle access and no
  check of the core reset length.
* The drop tables are read back only where a case reads a window word. No
  case reads a whole window.
* A counter given as a list is checked on its own, so a device result that
  combines values of different runs of the model passes.
* A fill of links that are not neighbours takes one transaction for each run
  of links, about 0.2 us more per extra run than the reference model's port
  bound. No case uses one.
* The in-reset probe finds an undriven port through the pull-ups, so in the
  two-state simulation a port that drove all ones would not be seen. The
  four-state run sees a driven unknown.
* STAGING_PEAK is checked only against its bounds, because the model does
  not predict it.
* No case puts an error or a cut within the decision window of a re-arm, so
  the captures allowed on either side of a re-arm, and a FIFO discard
  captured after its own cut, are checked by the model's tests only. No
  case re-arms the capture while the outcomes of one walked beat are still
  leaving a lane. The error capture testbench of ``tb/unit/host`` does, on
  two lanes with the statistics unit and the register bank, but with staging
  modelled and the re-arm written on the register bus directly.
* The release of ``qspi_io`` is judged on the pad buffers' T inputs in a
  simulation without delays, so the buffer's disable time and the board are
  not in the 22 ns. The four-state and gate-level runs make the close reads
  but have no pad check.
* The unit boundary checks run only in Verilator. The four-state run reads
  yosys's flat Verilog and the gate-level run has no unit ports by name.
* That a port between units comes from a flip-flop is left to the netlist
  check.
* The four-state run simulates yosys's elaboration of the RTL, not the
  SystemVerilog as written, and the gate-level run relies on the project's
  own DP16KD model.
