Verification runs for commit 4c40e39
====================================

CI (``.ci/run``) ran on a clean clone of commit 4c40e39 with an empty HOME
and no standard input, and the release steps ran on a second clean clone of
the same commit. The run times are wall-clock times on the 15-core machine
with both clones busy.

CI
--

The first CI run took 1,648 s and ended ``58 passed, 10 failed`` with exit
status 1::

  MISS tb length_elen_over_len 19s [listed: ...]
  MISS lane-model length_elen_over_len [listed: ...]
  MISS lane-model rate_line_1 [listed: ...]
  FAIL core_clk            75.04 MHz against   93.76 MHz ($glbnet$core_clk)
  FAIL rx_eclk[0]       constrained to 300.00 MHz but has no timed path in the report
  ...
  MISS timing (see build/pack/nextpnr.log) [listed: ...]

The ten failures were the clock check's own per-clock lines, which the CI
result script counted as separate results next to the listed ``timing``
miss. Commit cb8f67b indents them under the timing result. CI was then run
again on that commit in the same clone, which reused its built simulators
and routed design. It took 388 s and closed with::

  MISS tb length_elen_over_len 14s [listed: ...]
  MISS lane-model length_elen_over_len [listed: ...]
  MISS lane-model rate_line_1 [listed: ...]
  MISS timing (see build/pack/nextpnr.log) [listed: ...]
  ci: 4 listed misses, each in the README's known issues
  54 passed, 0 failed

.. table:: CI checks on the clean clone

   ===================== ===================================================
   Check                 Result
   ===================== ===================================================
   lint                  pass (28 s)
   model-test            327 tests pass (48 s)
   pins-test             67 tests pass (74 s)
   tb-ci                 22 of 23 cases pass, ``length_elen_over_len`` a
                         listed miss
   lane-model-test       22 of 24 cases pass, ``length_elen_over_len`` and
                         ``rate_line_1`` listed misses
   flow-ci               synthesized, routed and packed; timing a listed miss
                         (core_clk 75.04 MHz on seed 1)
   mutants               baseline 22 of 23, and all four planted bugs caught
                         (M001 by the pin check, M002 to M004 by the smoke
                         case and 21 more)
   ===================== ===================================================

Release steps
-------------

.. table:: Release steps on the clean clone

   ================== ==========================================================
   Step               Result
   ================== ==========================================================
   ``tb-full``        8 of 8 full-rate cases pass, about 660 µs of traffic each
   latency            worst request 1,872.8 ns over 81,600 requests
                      (``full_rate_requests``), 1,738.6 ns over 6,400
                      (``full_rate_piggyback``), against 3,000 ns
   staging            peak 12,800 and 13,056 bytes on links 0 and 1
                      (``full_rate_occupancy``), against 32 KB
   ``coverage``       95.7% of 2,686 RTL lines, bar 90%
   ``fourstate``      smoke passes in Icarus with ``unknown control outputs
                      0`` and ``unknown tx_data samples 0``
   ``gatesim``        smoke passes on the synthesized netlist
   ``model``          the 34 Murphi checks, each with its expected verdict
   ``pnr-seeds``      all four seeds routed and failed timing (see
                      ``pnr_release.rst``)
   ================== ==========================================================

Not run
-------

The protocol counterexamples in ``tests/cases/protocol`` have no testbench
case of their own. The clock-crossing delays were not read from the routed
design. Hold was not analysed.

CI at commit ab9291b
--------------------

``.ci/run`` on a clean clone of commit ab9291b, with an empty HOME and no
standard input, took 1,721 s and closed with::

  PASS pack (synthesized, routed and packed)
  PASS timing (every clock met)
  PASS crossings (routed clock-domain crossings)
  PASS hold (earliest arrivals against the Trellis hold figures, no skew model)
  MISS tb length_elen_over_len 10s [listed: ...]
  MISS lane-model length_elen_over_len [listed: ...]
  MISS lane-model rate_line_1 [listed: ...]
  ci: 3 listed misses, each in the README's known issues
  63 passed, 0 failed

Its synthesis was byte for byte the netlist of the fourth release run of
``runs/pnr_closure.rst`` (commit 92d1781), and its place and route of seed 3
printed the same placement estimates and reached the same core_clk, 99.14
MHz. The new CI checks passed: ``cross-unit`` (no logic between units),
``flow-test`` (23 tests of the flow checkers) and the crossing and hold
checks on the routed design.

CI at commit 891ccaa
--------------------

``.ci/run`` on a clean clone of commit 891ccaa took 1,943 s and closed with
``63 passed, 0 failed`` and the same three listed misses. Its place and
route of the committed seed 1 met every clock (core_clk 97.95 MHz, the
figure of the sixth release run of ``runs/pnr_closure.rst``, whose netlist
it repeats) and passed the crossing and hold checks. The planted bugs M002
and M003 were found by their text at the lines the table now names.

CI at commit b695082
--------------------

``.ci/run`` on a clean clone of commit b695082 (the shorter lane cones)
took 820 s and closed with ``65 passed, 1 failed`` and one listed miss
(``lane-model rate_line_1``). The failure was the timing check of the
committed seed 1::

  FAIL timing (see build/pack/nextpnr.log)
    FAIL core_clk            91.32 MHz against   93.76 MHz ($glbnet$core_clk)

Every other check passed, the lane testbench and ``length_elen_over_len``
included. The lane was returned to its earlier version and the committed
seed moved to 2 (``runs/pnr_closure.rst``, eighth and ninth runs).

CI at commit f6ce108
--------------------

``.ci/run`` on a clean clone of commit f6ce108, run beside the release
target on another clone, took 1,076 s and closed with ``66 passed, 0
failed`` and the listed miss ``lane-model rate_line_1``. Its place and
route of the committed seed 2 met every clock and passed the crossing and
hold checks.

CI at commit fabd6a3
--------------------

``.ci/run`` on a clean clone of commit fabd6a3, which adds the error
capture check and its three cases to the design of f6ce108, took 1,132 s
and closed with ``81 passed, 0 failed``, three listed misses and 16 skipped
capture checks::

  MISS tb-capture error_capture_crc (SID 0x0000, expected 0x00e7; position 0, expected 582) [listed: ...]
  MISS tb-capture error_capture_hcs (SID 0x0000, expected 0x02a5; position 0, expected 25404) [listed: ...]
  MISS lane-model rate_line_1 [listed: ...]
  ci: 16 checks not run for want of an expectation, each with its reason in build/ci/results

The two capture misses are the RTL of that commit reading zero for the SID
and the position. The mutant baseline ran 30 of 30 cases, and each of the
four planted bugs was caught.

CI at commit 064e3a4
--------------------

``.ci/run`` on a clean clone of commit 064e3a4, which adds the error
capture SID and position to the RTL, run beside the release target on
another clone, took 1,061 s and closed with::

  PASS timing (every clock met)
  PASS crossings (routed clock-domain crossings)
  PASS hold (earliest arrivals against the Trellis hold figures, no skew model)
  MISS lane-model rate_line_1 [listed: ...]
  ci: 1 listed misses, each in the README's known issues
  ci: 16 checks not run for want of an expectation, each with its reason in build/ci/results
  83 passed, 0 failed

All 14 capture checks that have an expectation passed, among them
``error_capture_hcs`` (SID 0x02A5, position 25,404) and
``error_capture_crc`` (SID 0x00E7, position 582), whose expectations were
written from the interface document apart from the RTL. The model tests
numbered 378, and the mutant baseline ran 30 of 30 cases.

CI at commits 87f7e00 and fd0736b
---------------------------------

``.ci/run`` on a clean clone of commit 87f7e00, which adds the host port
testbench to CI, took 1,236 s and closed with ``84 passed, 0 failed``, the
listed miss ``lane-model rate_line_1`` and 16 skipped capture checks.

``.ci/run`` on a clean clone of commit fd0736b, which adds the lane
testbench's replay history check and four replay cases, took 1,287 s and
closed with::

  PASS host-test (75s)
  PASS pack (synthesized, routed and packed)
  PASS timing (every clock met)
  PASS crossings (routed clock-domain crossings)
  PASS hold (earliest arrivals against the Trellis hold figures, no skew model)
  MISS lane-model rate_line_1 [listed: ...]
  MISS lane-model rate_replay_1 [listed: ...]
  ci: 2 listed misses, each in the README's known issues
  ci: 16 checks not run for want of an expectation, each with its reason in build/ci/results
  88 passed, 0 failed

The new miss ``rate_replay_1`` is a stream of headers whose ELEN exceeds
LEN, which holds the lane to 0.19 beats a cycle of new data. The three
``replay_crowd`` cases and the history check's failing run passed.

CI at commit 9792498
--------------------

``.ci/run`` on a clean clone of commit 9792498, in which a header whose
extended header runs past its end ends its burst and the lane's replays
and their history check are gone, took 1,108 s beside a release run and
closed with::

  PASS pack (synthesized, routed and packed)
  PASS timing (every clock met)
  MISS lane-model rate_line_1 [listed: ...]
  MISS lane-model rate_replay_1 [listed: ...]
  ci: 2 listed misses, each in the README's known issues
  ci: 16 checks not run for want of an expectation, each with its reason in build/ci/results
  87 passed, 0 failed

One check fewer than at fd0736b, the history check's failing run, whose
logic was deleted. ``rate_replay_1`` now fails on the rewind beat alone
(0.92 beats a cycle, was 0.19), and the three ``replay_crowd`` cases pass.

CI at commit af6a009
--------------------

``.ci/run`` on a clean clone of commit af6a009, whose design is that of the
thirteenth release run (6d55ae7), took 1,077 s and closed with
``87 passed, 0 failed``, the listed misses ``lane-model rate_line_1`` and
``lane-model rate_replay_1`` and 16 capture checks not run for want of an
expectation. Its place and route of the committed seed 2 met every clock
(core_clk 98.99 MHz), as in the release run, because the netlist and the
seed are the same.

CI at commit eeb475d
--------------------

``.ci/run`` on a clean clone of commit eeb475d, which makes the crossing
check trace nets through their gates, took 917 s and closed with
``87 passed, 0 failed``, the same two listed misses and 16 capture checks
not run. The flow tests are 25, two more than before, and the crossing
check of the committed seed counted 216 endpoints with none failing.

CI at commits 30b8a71 and 9cf31d2
---------------------------------

``.ci/run`` on clean clones of commit 30b8a71, which adds the drawn lane
case ``rate_parked_1`` and the records of the head-beat walk, and of commit
9cf31d2, which adds a bypass scenario to the lane smoke testbench (outside
CI), closed with::

  MISS lane-model rate_line_1 [listed: ...]
  MISS lane-model rate_replay_1 [listed: ...]
  MISS lane-model rate_parked_1 [listed: ...]
  ci: 3 listed misses, each in the README's known issues
  ci: 16 checks not run for want of an expectation, each with its reason in build/ci/results
  87 passed, 0 failed

in 1,566 s and 1,411 s; the two ran side by side, and the first beside
whole-design trial runs. ``rate_parked_1`` passes every functional check and
fails throughput at 0.893 beats a cycle on both lanes, as listed. The design
is that of the thirteenth release run, and the place and route of seed 2
met every clock with core_clk at 98.99 MHz.

CI at commit f4b5690
--------------------

``.ci/run`` on a clean clone of commit f4b5690, after the lane smoke
testbench's lone request bursts share one function, ``lane_case.py`` sizes
the parked case's frames with the model's own builder (``rate_parked_1``'s
files byte-identical), and the gated crossing test runs its reset endpoint
at 3.0 ns again, took 1,265 s alone and closed with ``87 passed, 0 failed``,
the three listed misses and 16 capture checks not run. Seed 2 met every
clock (core_clk 98.99 MHz) with 216 crossing endpoints, none failing.

CI at commit b36b44e
--------------------

``.ci/run`` on a clean clone of commit b36b44e, the lane without the rewind
beat, took 1,542 s beside the fifteenth release run and closed with::

  ci: 16 checks not run for want of an expectation, each with its reason in build/ci/results
  90 passed, 0 failed

``tests/known_misses.txt`` lists nothing, and ``rate_line_1``,
``rate_replay_1`` and ``rate_parked_1`` pass at one beat a cycle. The three
new passes are those cases. The place and route of the committed seed 3 met
every clock (core_clk 102.54 MHz) with 216 crossing endpoints, none
failing. ``request_burst`` counted at most 62 requests emitted after
``request_almost_full`` and 86 waiting.

A CI run of commit 5d9b62a beside the first release attempt failed every
top-level case at the walk's parked-place check (``runs/pnr_closure.rst``,
fifteenth run) and was stopped.

CI at commit 4a5330a
--------------------

``.ci/run`` on a clean clone of commit 4a5330a, which adds only records and
documents to b36b44e, took 1,384 s alone and closed with
``90 passed, 0 failed``, no listed miss and 16 capture checks not run. Seed 3
met every clock (core_clk 102.54 MHz) with 216 crossing endpoints, none
failing.

CI at commit df63fa2
--------------------

``.ci/run`` on a clean clone of commit df63fa2, beside the sixteenth release
run, took 1,215 s and closed with ``112 passed, 0 failed``, no listed miss
and no check left without a verdict. Every one of the 30 top-level cases
checked its error capture against the set the model allows, and each of the
five wrong expectations failed the check as it must. The place and route of
the committed seed 3 met every clock and passed the crossing, hold (routed
skew, worst +0.203 ns) and gearbox phase (worst margin +1.567 ns) checks.

CI at commit 820cf7c
--------------------

``.ci/run`` on a clean clone of commit 820cf7c, the head of main with the
drop filter specified and modelled but not built, took 1,644 s beside a
four-seed place and route and closed with ``122 passed, 1 failed``. The
nine ``filter_*`` cases failed as listed misses. The one failure was the
clock check of the place and route of seed 3 (core_clk 92.57 MHz), the
seventeenth run's finding, which is now a listed miss too.

CI at commit 94660fc
--------------------

``.ci/run`` on a clean clone of commit 94660fc, which lists the clock check
of the seventeenth run as a miss, took 1,706 s and closed with
``122 passed, 0 failed`` and 10 listed misses: the nine ``filter_*`` cases
and the place and route clock check of seed 3.

Second release at commit 518ce41
--------------------------------

``make release`` and ``.ci/run`` ran side by side on two clean clones of
commit 518ce41, each with an empty HOME and no standard input. A first
release run on commit 53f4ba7 stopped ``filter_full_rate_every_sid_dropped``
at the testbench's staging peak check, which expected a page to be taken by
every link that counted segments although every segment was dropped and
took none. Commit 518ce41 counts only the segments that took pages, and the
case passes. That run was then stopped, and its CI run with it.

.. table:: Release steps on the clean clone of 518ce41

   ================== ==========================================================
   Step               Result
   ================== ==========================================================
   ``tb-full``        10 of 10 full-rate cases pass, with their error capture,
                      ``filter_full_rate_dropped_share`` and
                      ``filter_full_rate_every_sid_dropped`` among them
   latency            worst request 1,934.1 ns over 81,600 requests
                      (``full_rate_requests``), 1,447.7 ns with a share of SIDs
                      dropped, against 3,000 ns
   staging            peak 13,312 bytes (``full_rate_occupancy``), 0 bytes with
                      every SID dropped, against 32 KB
   ``coverage``       96.5% of 3,544 RTL lines, bar 90%
   ``fourstate``      smoke passes in Icarus
   ``gatesim``        smoke passes on the synthesized netlist
   ``model``          88 Murphi checks, each with its expected verdict
   ``pnr-seeds``      seed 1 meets every clock; seeds 2 and 3 miss core_clk
                      (78.38 and 83.17 MHz), seed 3 also rx_sclk[1]; seed 4 is
                      stopped at the 2,700 s limit (its overuse fell to 12 wires
                      at iteration 126 and rose to 6,698 by iteration 261)
   bitstream          not packed, since only the committed seed meets
   ================== ==========================================================

``make release`` took 56 min 27 s and ended with exit status 1, because the
image was not packed. Every seed reproduced the twenty-first run's
frequencies (``runs/pnr_closure.rst``). ``.ci/run`` took 2,492 s beside the release and
closed with ``141 passed, 0 failed`` and no listed miss: 41 of 41 top-level
cases with their error capture and the five wrong expectations failing,
578 model tests, 71 pin tests, 33 flow tests, the lane's 35 cases and its
bad expectation, the host, receive link (with its planted fault) and
staging (14 of 14 planted faults) testbenches, the cross-unit check, and
the four planted bugs. The place and route of the committed seed 1 met
every clock and passed the crossing, hold and gearbox phase checks.

Second release at commit a2185cf
--------------------------------

``make release`` and ``.ci/run`` ran side by side on two clean clones of
commit a2185cf, each with an empty HOME and no standard input. The netlist
is that of the twenty-second run (``runs/pnr_closure.rst``), whose release
run on commit 14f9df1 failed only at the gate-level smoke run; a2185cf
moves the testbench's close reads after the device is ready and commits
seed 2.

.. table:: Release steps on the clean clone of a2185cf

   ================== ==========================================================
   Step               Result
   ================== ==========================================================
   ``tb-full``        10 of 10 full-rate cases pass, with their error capture
   latency            worst request 1,953.8 ns over 81,600 requests
                      (``full_rate_requests``), 1,452.5 ns with a share of SIDs
                      dropped, against 3,000 ns
   staging            peak 13,312 bytes (``full_rate_occupancy``), against 32 KB
   ``coverage``       96.5% of 3,567 RTL lines, bar 90%
   ``fourstate``      smoke passes in Icarus
   ``gatesim``        smoke passes on the synthesized netlist
   ``model``          88 Murphi checks, each with its expected verdict
   ``pnr-seeds``      no seed meets every clock: seed 2 misses core_clk (90.27
                      MHz) and rx_sclk[0] (142.05 MHz); seeds 1, 3 and 4 are
                      stopped at the 2,700 s limit
   bitstream          not packed
   ================== ==========================================================

``make release`` took 53 minutes and ended with exit status 2. Seed 2
reproduced the twenty-second run's figures. ``.ci/run`` took 2,217 s and
closed with ``145 passed, 0 failed`` and one listed miss, the clock check
of the committed seed 2: 43 of 43 top-level cases with their error capture
and the five wrong expectations failing, 605 model tests, 71 pin tests, 57
flow tests, the lane's 35 cases and its bad expectation, the host (with the
capture rounds), receive link, transmit status and staging testbenches with
their planted faults, the cross-unit check and the four planted bugs. The
pack of seed 2 passed the crossing (216 and 24 start-up endpoints), hold and
gearbox phase checks.

Second release at commit 9e043fb
--------------------------------

``make release`` ran on a clean clone of commit 9e043fb and ``.ci/run`` on a
clean clone of commit 1c3cdaa, which adds only receive link test cases and
documents, each with an empty HOME and no standard input. The netlist keeps
the lanes' event queue rows and the staging segment queues in block RAM and
has the link counts apart from the segment FIFO (``runs/pnr_closure.rst``,
twenty-third run).

.. table:: Release steps on the clean clone of 9e043fb

   ================== ==========================================================
   Step               Result
   ================== ==========================================================
   ``tb-full``        10 of 10 full-rate cases pass, with their error capture
   latency            worst request 1,991.5 ns over 81,600 requests
                      (``full_rate_requests``), 1,465.8 ns with a share of SIDs
                      dropped, against 3,000 ns
   staging            peak 13,312 bytes (``full_rate_occupancy``), against 32 KB
   ``coverage``       96.5% of 3,589 RTL lines, bar 90%
   ``fourstate``      smoke passes in Icarus
   ``gatesim``        smoke passes on the synthesized netlist
   ``model``          88 Murphi checks, each with its expected verdict
   ``pnr-seeds``      no seed meets every clock: seeds 2, 3 and 4 route at
                      core_clk 84.33, 91.58 and 87.35 MHz, each with one
                      rx_sclk endpoint late by the path report; seed 1 is
                      stopped at the 2,700 s limit
   bitstream          not packed
   ================== ==========================================================

``make release`` took 53 minutes and ended with exit status 2. Seeds 2 to 4
reproduced the trial figures of the same netlist. On each of them the
crossing check passed 288 crossing endpoints and 24 start-up endpoints,
hold passed on 93,603 endpoints, and every gearbox phase margin was +1.567
ns. ``.ci/run`` took 1,833 s and closed with ``145 passed, 0 failed`` and
one listed miss, the clock check of the committed seed 3: 43 of 43
top-level cases with their error capture and the five wrong expectations
failing, 608 model tests, 71 pin tests, 57 flow tests, the lane's 35 cases
and its bad expectation, the host, receive link (with the stalled-staging
test and the eleven limit cases), transmit status and staging testbenches
with their planted faults, the cross-unit check and the four planted bugs.

Second release at commit 40ddf47
--------------------------------

``make release`` ran on a clean clone of commit 40ddf47 and ``.ci/run`` on a
clean clone of commit 8a43785, which adds two planted lane faults and run
records, each with an empty HOME and no standard input. The netlist has the
lanes' carried header check in two halves and the HCS contributions before
``lo`` cleared as they enter S (``runs/pnr_closure.rst``, twenty-fourth
run), and seed 2 is committed.

.. table:: Release steps on the clean clone of 40ddf47

   ================== ==========================================================
   Step               Result
   ================== ==========================================================
   ``tb-full``        10 of 10 full-rate cases pass, with their error capture
   latency            worst request 1,991.5 ns over 81,600 requests
                      (``full_rate_requests``), 1,465.8 ns with a share of SIDs
                      dropped, against 3,000 ns
   staging            peak 13,312 bytes, against 32 KB
   ``coverage``       96.5% of 3,590 RTL lines, bar 90%
   ``fourstate``      smoke passes in Icarus
   ``gatesim``        smoke passes on the synthesized netlist
   ``model``          88 Murphi checks, each with its expected verdict
   ``pnr-seeds``      seed 2 meets every clock (core_clk 98.07 MHz); seed 3
                      misses by one staging endpoint (10.69 ns) by the path
                      report, seed 4 routes at core_clk 86.59 MHz, seed 1 is
                      stopped at the 2,700 s limit
   bitstream          not packed, since only the committed seed meets
   ================== ==========================================================

``make release`` took 52 minutes and ended with exit status 2, since the
image is not packed. Seeds 2 to 4 reproduced the trial figures of the same
netlist. On each of seeds 2 to 4 the crossing check passed 288
crossing endpoints and 24 start-up endpoints, hold passed on 93,721
endpoints, and every gearbox phase margin was +1.567 ns. ``.ci/run``
took 1,891 s beside the release run and closed with ``146 passed, 0
failed`` and no listed miss: the committed seed 2 passes the pack, clock,
crossing, hold and gearbox phase checks; 43 of 43 top-level cases pass with
their error capture and the five wrong expectations fail; 608 model tests,
71 pin tests, 57 flow tests, the lane's 35 cases and its bad expectation,
the host, receive link, transmit status and staging testbenches with their
planted faults, the cross-unit check and the four planted bugs pass.

The lane's planted faults (``tb/unit/lane/mutants.py``, 39 with the two
new ones) were run on the present lane outside these runs, and all 39 are
caught.

Second release at commit 27b06be
--------------------------------

``make release`` and ``.ci/run`` ran side by side on clean clones of commit
27b06be, each with an empty HOME and no standard input. The staging units'
segment queues are in distributed RAM (``runs/pnr_closure.rst``,
twenty-fifth run), and seed 13 is committed, reported with seeds 14 to 16.
Both runs synthesized the same netlist as the trial (the same MD5 of
``splitter_top.json``).

.. table:: Release steps on the clean clone of 27b06be

   ================== ==========================================================
   Step               Result
   ================== ==========================================================
   ``tb-full``        10 of 10 full-rate cases pass, with their error capture
   latency            worst request 1,991.5 ns over 81,600 requests
                      (``full_rate_requests``), 1,465.8 ns with a share of SIDs
                      dropped, against 3,000 ns
   staging            peak 13,312 bytes, against 32 KB
   ``coverage``       96.5% of 3,590 RTL lines, bar 90%
   ``fourstate``      smoke passes in Icarus
   ``gatesim``        smoke passes on the synthesized netlist
   ``model``          88 Murphi checks, each with its expected verdict
   ``pnr-seeds``      seed 13 meets every clock (core_clk 100.46 MHz); seed 15
                      misses by the counters' read data and one staging drop
                      decision (10.89 and 10.86 ns), seed 16 routes at core_clk
                      83.78 MHz with rx_sclk[1] and rx_sclk[3] late, seed 14 is
                      stopped at the 2,700 s limit (overused wires least 53,
                      13,495 when stopped)
   bitstream          not packed, since only the committed seed meets
   ================== ==========================================================

``make release`` took 2,989 s and ended with exit status 2, since the image
is not packed. Seeds 13, 15 and 16 reproduced the trial figures of the same
netlist. On each of them the crossing check passed 288 crossing endpoints
and 24 start-up endpoints (worst start-up route 3.65 ns on seed 13), hold
passed on 98,343 endpoints with routed skew up to 0.334 ns, and every
gearbox phase margin was +1.567 ns. ``.ci/run`` took 1,709 s and closed
with ``146 passed, 0 failed`` and no listed miss: the committed seed 13
passes the pack (1,644,813 bytes), clock, crossing, hold and gearbox phase
checks; 43 of 43 top-level cases pass with their error capture and the five
wrong expectations fail; 608 model tests, 71 pin tests, 71 flow tests, the
lane's 35 cases and its bad expectation, the host, receive link and
transmit status testbenches, the staging testbench with its planted faults
and its resource check, the cross-unit check and the four planted bugs
pass.
