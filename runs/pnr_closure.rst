Whole design at the unit boundaries, four seeds
===============================================

``make release`` on a clean clone of commit b75e01d: synthesis, then
``pnr-seeds`` (seeds 1 to 4 side by side), ``tb-full``, ``coverage``,
``fourstate``, ``gatesim`` and ``model``. nextpnr-ecp5 0.11.1 ran with
``--85k --package CABGA381 --speed 8 --placer static --router router2
--detailed-timing-report --pre-place flow/floorplan.py`` and no allow-fail
option. Every unit now follows the specification's unit boundaries
(``runs/cross_unit.rst``: no core_clk net carries logic from one unit into
logic of another), and the floorplan of ``runs/floorplan.rst`` holds each
lane with its units.

Seed 2 meets every clock, and its configuration was packed with ``make
bitstream SEED=2`` (1,486,346 bytes). Seeds 1, 3 and 4 stopped on failed
clocks and wrote no configuration.

Resources
---------

::

  Info:               DP16KD:     114/    208    54%
  Info:           TRELLIS_FF:   36983/  83640    44%
  Info:         TRELLIS_COMB:   59603/  83640    71%
  Info:         TRELLIS_RAMW:    1008/  10455     9%

Synthesis gave 44,909 LUT4, 2,980 CCU2C, 1,008 TRELLIS_DPR16X4, 36,983
flip-flops and 114 DP16KD. Against the previous release run
(``runs/pnr_release.rst``) that is 2,472 LUT4 and 2,849 flip-flops more,
mostly the output registers, buffers and queues of the unit boundaries and
the 128-entry request queues.

The picture ``pnr_closure_seed2.png`` showed the seed-2 placement of this run
coloured by unit, lane 0 on the left and lane 1 on the right. It now shows
that of a later run.

Timing
------

.. table:: Maximum frequency after routing (MHz)

   ============== ========== ======= ======= ======= =======
   Clock          Constraint Seed 1  Seed 2  Seed 3  Seed 4
   ============== ========== ======= ======= ======= =======
   core_clk       93.76      86.51   94.17   92.28   88.62
   rx_sclk[0]     150.01     134.57  159.87  149.30  168.63
   rx_sclk[1]     150.01     145.16  162.05  172.24  154.42
   rx_sclk[2]     150.01     140.94  161.29  140.59  165.70
   rx_sclk[3]     150.01     154.39  164.69  173.16  157.53
   tx_sclk        150.01     161.81  162.39  132.28  151.86
   tx_left_sclk   150.01     179.76  204.67  159.01  207.47
   ============== ========== ======= ======= ======= =======

On every seed the seven edge clocks reach only gearboxes, their ECLKSYNCB
and their dividers, so they have no fabric path to time, and
``flow/check_crossings.py`` passed all 192 crossing endpoints. Hold is not
analysed by nextpnr-ecp5 0.11.

Seed 2 passes core_clk by 0.05 ns. Its worst path runs inside the merge,
from a training flag to a request queue count, 8.28 of 10.62 ns in
routing::

  clk-to-q  0.40  0.40 Source merge.active_next_LUT4_Z_B_LUT4_A_Z_TRELLIS_FF_Q.Q
  routing   2.05  2.44 Net merge.active_next_LUT4_Z_B_LUT4_A_Z[0] (66,35) -> (67,64)
  ...
  setup     0.00 10.62 Source merge.g_queue[0].queue.head_count_TRELLIS_FF_Q_1.DI

On the failing seeds ``flow/path_report.py`` finds 4, 12 and 5 late core_clk
endpoints (seeds 1, 3, 4), all inside one unit: the staging input buffer
control and free list (up to 10.84 ns), the staging release compare after
the aligner's release register (11.28 ns, 4.7 ns of it one route), the
lane's landing compare (11.66 ns on seed 1) and the aligner's window
enables (10.44 ns). The receive clocks that fail run from the word
aligner to the deframer across 20 to 30 columns, and tx_sclk on seed 3
from a word FIFO block RAM (4.10 ns clock-to-output) to an output register
53 columns away.

The seed-1 log and report were overwritten when the release target's
bitstream step placed seed 1 again after it had failed, so its figures
above come from the clock and path checks written at the end of its first
run. The target now packs the first seed that met every clock.

Other release steps
-------------------

.. table:: Release steps on the same clone

   =========== ==========================================================
   Step        Result
   =========== ==========================================================
   tb-full     8 of 8 full-rate cases pass; worst request latency
               1,907.1 ns over 81,600 requests (``full_rate_requests``);
               staging peak 13,312 bytes (``full_rate_occupancy``)
   coverage    96.2% of RTL lines over the CI cases, bar 90%
   fourstate   pass, no unknown control output after reset
   gatesim     pass; first run failed when it and ``pnr-seeds`` wrote the
               synthesis stamp at once, rerun alone after the synthesis
               was complete. The target now synthesizes first.
   model       34 Murphi checks, each with its expected verdict
   =========== ==========================================================

Second run: staging, aligner and floorplan boxes
------------------------------------------------

``make release`` on a clean clone of commit f82e920, which adds the staging
and aligner changes for the late paths above, the floorplan boxes for the
receive and transmit logic (``runs/floorplan.rst``) and the hold check. No
seed met every clock, so no image was packed:

.. table:: Maximum frequency after routing (MHz), commit f82e920

   ============== ========== ======= ======= ======= =======
   Clock          Constraint Seed 1  Seed 2  Seed 3  Seed 4
   ============== ========== ======= ======= ======= =======
   core_clk       93.76      89.80   93.40   95.26   93.40
   rx_sclk[0]     150.01     192.57  192.12  186.71  183.92
   rx_sclk[1]     150.01     172.95  165.02  191.02  178.57
   rx_sclk[2]     150.01     185.74  182.75  148.81  189.61
   rx_sclk[3]     150.01     167.39  195.96  145.20  143.45
   tx_sclk        150.01     148.35  173.73  177.02  182.45
   tx_left_sclk   150.01     193.46  173.64  185.91  188.71
   ============== ========== ======= ======= ======= =======

Every seed passed the crossing check (216 endpoints) and the hold check
(88,644 endpoints, worst slack +0.407 ns, no skew allowance). Each failure
has one cause:

- core_clk, seeds 1, 2 and 4: the staging input control, from the held
  entry's count through the page checks and the allocation into
  ``abort_push`` and ``waiting_valid_next``, seven to eight look-up levels
  with one route of 2.7 to 4.3 ns across a staging unit that its 17 block
  RAMs spread over 45 rows.
- rx_sclk on links 2 and 3: the segment FIFO's full compare between the
  write pointer's gray code and the block RAM's write port, four look-up
  levels and a 2.5 ns route to the block RAM. The full flag is now a
  register (commit 6fc3660).
- tx_sclk, seed 1: the right word FIFO's block RAM, 4.26 ns clock-to-output
  and a 2.5 ns route to its output register. The right FIFO now goes into
  distributed RAM like the left one.

The gate-level step failed again on the synthesis stamp, both makes writing
the same temporary file; the stamp now uses a file per make, and the
gate-level run passed when rerun alone.

Third run: registered full flag, right word FIFO in distributed RAM
-------------------------------------------------------------------

``make release`` on a clean clone of commit 2f27c29, which adds the
registered full flag of ``async_fifo``, the lane's shorter landing and
residue paths, and the right word FIFO in distributed RAM. Synthesis gave
46,458 LUT4, 2,977 CCU2C, 1,280 TRELLIS_DPR16X4, 37,761 flip-flops and 110
DP16KD. No seed met every clock:

.. table:: Maximum frequency after routing (MHz), commit 2f27c29

   ============== ========== ======= ======= ======= =======
   Clock          Constraint Seed 1  Seed 2  Seed 3  Seed 4
   ============== ========== ======= ======= ======= =======
   core_clk       93.76      91.57   85.43   94.50   88.55
   rx_sclk[0]     150.01     158.48  181.46  186.78  184.88
   rx_sclk[1]     150.01     169.43  187.34  168.32  164.10
   rx_sclk[2]     150.01     168.52  177.71  180.31  175.13
   rx_sclk[3]     150.01     177.87  169.89  183.05  177.30
   tx_sclk        150.01     132.57  133.33  126.66  140.77
   tx_left_sclk   150.01     189.39  195.85  183.72  187.48
   ============== ========== ======= ======= ======= =======

With the full flag registered every receive clock passed on every seed.
tx_sclk failed on all four through the read multiplexers of the
distributed RAM (65 bits by 128 words per bank), so the right FIFO went
back into block RAM (commit 92d1781). core_clk failed on three seeds, on
the staging input control again (up to 11.80 ns estimated by
``path_report.py``) and on two lane paths, the slot carry into the check
stage and the event queue take. Crossings (216 endpoints) and hold (95,634
endpoints, worst +0.407 ns) passed on every seed. The other release steps
passed: 8 of 8 full-rate cases, worst request latency 1,926.7 ns over
81,600 requests, staging peak 13,312 bytes, coverage 96.3%, four-state,
gate level and the Murphi checks.

Fourth run: the deciding one
----------------------------

``make release`` on a clean clone of commit 92d1781: the third run's tree
with staging's allocation decided from registered checks and the right word
FIFO back in block RAM. Synthesis gave 45,873 LUT4, 2,969 CCU2C, 1,008
TRELLIS_DPR16X4, 37,703 flip-flops and 114 DP16KD; placement used 60,533 of
83,640 logic cells (72%).

.. table:: Maximum frequency after routing (MHz), commit 92d1781

   ============== ========== ======= ======= ======= =======
   Clock          Constraint Seed 1  Seed 2  Seed 3  Seed 4
   ============== ========== ======= ======= ======= =======
   core_clk       93.76      81.12   92.26   99.14   93.31
   rx_sclk[0]     150.01     175.96  159.62  157.43  169.64
   rx_sclk[1]     150.01     174.95  185.80  185.39  170.30
   rx_sclk[2]     150.01     154.70  187.58  193.39  173.25
   rx_sclk[3]     150.01     189.72  183.45  182.78  152.02
   tx_sclk        150.01     172.03  159.46  152.02  172.21
   tx_left_sclk   150.01     165.76  203.92  198.18  198.02
   ============== ========== ======= ======= ======= =======

Seed 3 meets every clock, core_clk with 0.58 ns to spare, and passes the
crossing check (210 endpoints) and the hold check (89,202 endpoints, worst
slack +0.407 ns with no skew allowance). It became the committed seed
(commit ab9291b changes only the default seed), and ``make bitstream
SEED=3`` packed it (1,498,674 bytes). Its worst core path is inside
receive link 1, from the manager's control flag to the enables of its
entry register, 8.43 of 10.09 ns in routing, 2.31 ns of it one route::

  clk-to-q  0.40  0.40 Source g_link[1].receive.fabric.manager.is_control_TRELLIS_FF_Q.Q
  routing   2.31  3.57 Net g_link[1].receive.fabric.manager.push (14,68) -> (48,69)
  ...
  setup     0.00 10.09 Source g_link[1].receive.fabric.manager.push_..._TRELLIS_FF_Q_2.CE

Every receive and transmit clock met on every seed. core_clk missed on
seeds 1, 2 and 4. ``path_report.py`` puts their late endpoints in the
receive link manager's push and cut logic (seeds 1, 2 and 4, up to 12.62 ns
on seed 1), the lane's event queue take (seed 1, 11.36 ns) and the link
counters of the statistics unit (seed 2, 10.84 ns). The specification asks
for the committed seed and at least one of three others to meet every
clock; only the committed seed does, so that target stays open.

The release target's own bitstream step still named seed 1, the default
at that commit, and failed; the image above was packed by hand with the
same target and ``SEED=3``. The other steps passed: 8 of 8 full-rate cases,
worst request latency 1,926.7 ns over 81,600 requests, staging peak 13,312
bytes, coverage 96.3%, four-state, gate level and 34 Murphi checks.

The picture ``pnr_closure_seed3.png`` shows the seed-3 placement.

Fifth run: the late paths of the fourth run shortened
-----------------------------------------------------

``make release`` on a clean clone of commit b8b47f8, which takes the late
endpoints of seeds 1, 2 and 4 of the fourth run out of the receive link
manager, the lane's event queue and the statistics unit:

- The manager decodes an entry's error, loss and end flags in the register
  that takes it from the block RAM, and writes every arrival at the tail of
  its output buffer. The cut decision and the buffer's write enables then
  start from flip-flops instead of the 4.5 ns ``push`` net.
- The event queue keeps its last round and a non-empty queue as registered
  flags, so ``take`` is one look-up level ahead of its wide clock enable
  (its endpoints arrived at up to 11.07 ns, the ``take`` net alone about 5.5
  ns of it).
- Statistics registers the sync error difference, so no subtractor feeds a
  pending counter's adder, and keeps the drain select one-hot.

Synthesis gave 45,930 LUT4, 2,992 CCU2C, 1,008 TRELLIS_DPR16X4, 37,819
flip-flops and 114 DP16KD; placement used 60,660 of 83,640 logic cells
(72%).

.. table:: Maximum frequency after routing (MHz), commit b8b47f8

   ============== ========== ======= ======= ======= =======
   Clock          Constraint Seed 1  Seed 2  Seed 3  Seed 4
   ============== ========== ======= ======= ======= =======
   core_clk       93.76      97.95   89.13   90.26   95.47
   rx_sclk[0]     150.01     181.03  173.37  189.43  191.50
   rx_sclk[1]     150.01     178.70  152.77  168.78  185.43
   rx_sclk[2]     150.01     170.62  182.55  174.00  187.97
   rx_sclk[3]     150.01     173.67  179.82  190.40  164.37
   tx_sclk        150.01     159.26  156.13  176.49  150.99
   tx_left_sclk   150.01     187.76  197.55  190.95  196.00
   ============== ========== ======= ======= ======= =======

Seeds 1 and 4 meet every clock. Every seed passed the crossing check (216
endpoints) and the hold check (89,424 endpoints, worst slack +0.407 ns with
no skew allowance). None of the three families of the fourth run is late on
any seed. Seed 3, the committed seed, missed core_clk, so the release
target packed nothing. ``path_report.py`` gives two new causes:

- seed 2, the lane's header-end compare into the check state
  (``checks.last_header_end_5`` to ``checks.state``, 11.32 ns) and the
  lane's staging read enable register (10.94 ns);
- seed 3, ``core_reset`` into the resets of staging units 0 and 1 (11.08
  ns), then the lane's HCS check register (10.97 ns) and a staging read
  address (10.73 ns). The synchronizer's output register drives every
  core_clk reset of the device, and its net was routed 10.40 ns across the
  die.

The committed seed became seed 1 (commit ce6b8ef, which changes no RTL).

Sixth run: the release target end to end
----------------------------------------

``make release`` on a clean clone of commit ce6b8ef. The netlist was the
fifth run's, and each seed repeated its result to the last digit (the
seed-1 report files are identical). The target found seeds 1 and 4 meeting
every clock, packed the committed seed 1 itself (1,505,152 bytes) and
passed every other step: 8 of 8 full-rate cases, worst request latency
1,926.7 ns over 81,600 requests, staging peak 13,312 bytes, coverage 96.3%,
four-state, gate level and 34 Murphi checks::

  seeds that met every clock: 1 4  of 1 2 3 4
  bitstream from seed 1 exit 0

The worst core path of seed 1 runs from staging's page table block RAM to
the address of a byte lane's block RAM, 4.26 ns of clock-to-output and one
5.77 ns route (10.21 ns of 10.67).

Seventh run: one reset register per unit, the freer pick, the replay
--------------------------------------------------------------------

``make release`` on a clean clone of commit e2c8786. Against the sixth run
it gives every unit its own copy of ``core_reset`` (18 registers, kept
apart by ``keep``), registers staging's freer pick, and adds the lane's
replay into an extended header whose ELEN exceeds its LEN. Synthesis gave
47,305 LUT4, 3,200 CCU2C, 1,136 TRELLIS_DPR16X4, 39,488 flip-flops and 114
DP16KD; placement used 63,419 of 83,640 logic cells (75%).

.. table:: Maximum frequency after routing (MHz), commit e2c8786

   ============== ========== ======= ======= ======= =======
   Clock          Constraint Seed 1  Seed 2  Seed 3  Seed 4
   ============== ========== ======= ======= ======= =======
   core_clk       93.76      101.62  82.60   94.74   89.06
   rx_sclk[0]     150.01     150.24  168.86  172.35  181.49
   rx_sclk[1]     150.01     170.68  174.83  167.59  179.79
   rx_sclk[2]     150.01     183.25  163.48  166.75  175.01
   rx_sclk[3]     150.01     152.63  176.40  173.19  142.67
   tx_sclk        150.01     179.47  146.67  174.16  172.65
   tx_left_sclk   150.01     199.00  205.00  209.21  186.92
   ============== ========== ======= ======= ======= =======

Seeds 1 and 3 meet every clock, and the target packed the committed seed 1
(1,538,818 bytes). Every seed passed the crossing check (216 endpoints) and
the hold check (95,140 endpoints, worst slack +0.407 ns with no skew
allowance). No core_clk endpoint is late on the reset nets or in staging
on any seed. Every late core_clk endpoint is inside lane 1's check stage:
``checks.slot_carry_5`` on seed 2 (12.21 ns, 10 endpoints) and the check
state on seed 4 (11.33 ns, 2 endpoints, from ``remaining_below`` through a
5.08 ns route and eight look-up levels). Seed 4 also missed rx_sclk of
link 3 (142.67 MHz), on the deframer's FIFO level adder into the segment
FIFO's next Gray pointer, and seed 2 missed tx_sclk (146.67 MHz), on the
transmit reset register ``right_read_reset`` routed 6.42 ns to the reset
hold register of a far gearbox.

The other steps passed: 8 of 8 full-rate cases, worst request latency
1,926.7 ns over 81,600 requests, staging peak 13,312 bytes, coverage 95.9%,
four-state, gate level and 61 Murphi checks. The picture
``pnr_closure_seed1.png`` now shows the seed-1 placement of this run.

Eighth run: shorter lane cones
------------------------------

``make pnr-seeds`` on a clean clone of commit 79cf9db, which shortens the
lane's logic cones (``runs/ooc_splitter_lane.rst``, runs 32 to 37), beside
the same target on a clean clone of a048efd, the lane before it. Synthesis
gave 47,586 LUT4 against 47,257.

.. table:: Maximum frequency after routing (MHz), commit 79cf9db

   ============== ========== ========== ========== ======= =======
   Clock          Constraint Seed 1     Seed 2     Seed 3  Seed 4
   ============== ========== ========== ========== ======= =======
   core_clk       93.76      91.32      not routed 97.38   89.72
   rx_sclk[0]     150.01     167.48                199.28  185.94
   rx_sclk[1]     150.01     180.77                175.72  178.19
   rx_sclk[2]     150.01     161.03                173.85  180.05
   rx_sclk[3]     150.01     172.68                177.62  165.45
   tx_sclk        150.01     254.45                253.10  275.48
   tx_left_sclk   150.01     191.31                194.51  190.91
   ============== ========== ========== ========== ======= =======

Only seed 3 met every clock, so the committed seed 1 failed, and CI on this
commit failed its timing check. On seeds 1 and 4 every late endpoint is in
a lane's check stage: the slot checks of X4 into the slot carry registers
(11.05 ns, 9.65 ns of it routing, from ``check_mask_4`` through a 4.57 ns
route) and lane 1's check state (11.25 ns). Seed 2 was stopped after 400
routing iterations with 4,763 wires still overused.

The shorter cones were taken back out (commit f6ce108), because the lane
of a048efd met core_clk on more seeds in the same comparison, and the
committed seed became 2.

Ninth run: the release target on the lane of a048efd
----------------------------------------------------

``make release`` on a clean clone of commit f6ce108, whose design is that
of a048efd (the right word FIFO read through the block RAM's output
register). Synthesis gave 47,257 LUT4, 3,195 CCU2C, 1,136
TRELLIS_DPR16X4, 39,358 flip-flops and 114 DP16KD; placement used 63,361
of 83,640 logic cells (75%).

.. table:: Maximum frequency after routing (MHz), commit f6ce108

   ============== ========== ========== ======= ======= =======
   Clock          Constraint Seed 1     Seed 2  Seed 3  Seed 4
   ============== ========== ========== ======= ======= =======
   core_clk       93.76      not routed 99.33   99.73   102.19
   rx_sclk[0]     150.01                167.95  163.80  179.73
   rx_sclk[1]     150.01                187.51  152.09  139.76
   rx_sclk[2]     150.01                176.80  182.22  181.55
   rx_sclk[3]     150.01                166.94  152.67  174.98
   tx_sclk        150.01                230.41  182.15  252.84
   tx_left_sclk   150.01                189.72  161.76  181.49
   ============== ========== ========== ======= ======= =======

Seeds 2 and 3 meet every clock, and the target packed the committed seed 2
(1,544,931 bytes)::

  seeds that met every clock: 2 3  of 1 2 3 4
  bitstream from seed 2 exit 0

On seeds 2 to 4 the crossing check passed 216 endpoints and the hold check
94,816 endpoints, worst slack +0.327 ns with no skew allowance. No core_clk
endpoint is late on any of them. The worst core_clk path of seed 2 runs in
lane 1's decision stage, from a Z1 slot register to the packed slot
register (10.07 ns, 8.05 ns of it routing). Seed 4 misses rx_sclk of link 1
(139.76 MHz) on a path from the word aligner's output register through six
LUTs of the deframer's look-ahead check sums, 5.68 of 7.16 ns in routing,
with routes of 2.11 and 1.24 ns between neighbouring tiles at the die's left
edge. The same logic runs at 238.7 MHz or more out of context, so the delay
comes from routing congestion where the receive links share the left edge
with lane 0.

Seed 1 did not route. Its placement estimate of core_clk was 83.58 MHz,
and the router's overused wires fell to 781 by iteration 21 and then grew
to 6,999 by iteration 84, when it was stopped. The same seed on the same
netlist diverged the same way on the clone of the eighth run's
comparison.

The ``model`` step failed because rumur was not installed on the machine
(``FAIL link_flush.deadlock-stuck: rumur not found``), so the target ended
with exit status 1. After installing Debian's rumur, ``make model`` on the
same clone passed all 61 checks with their expected verdicts. The other
steps passed: 8 of 8 full-rate cases, worst request latency 1,926.7 ns
over 81,600 requests (``full_rate_requests``), staging peak 13,312 bytes
(``full_rate_occupancy``), coverage 95.9%, four-state and gate level.

Tenth run: error capture SID and position
-----------------------------------------

``make release`` on a clean clone of commit 064e3a4, which adds the SID
and stream position of the first channel error to the lanes' event stage
and the statistics unit (``runs/ooc_splitter_lane.rst``, run 38).
Synthesis gave 47,974 LUT4, 3,210 CCU2C, 1,172 TRELLIS_DPR16X4, 40,430
flip-flops and 114 DP16KD; placement used 64,340 of 83,640 logic cells
(76%).

.. table:: Maximum frequency after routing (MHz), commit 064e3a4

   ============== ========== ======= ======= ======= =======
   Clock          Constraint Seed 1  Seed 2  Seed 3  Seed 4
   ============== ========== ======= ======= ======= =======
   core_clk       93.76      94.05   99.50   100.17  98.26
   rx_sclk[0]     150.01     184.74  165.45  187.27  198.89
   rx_sclk[1]     150.01     179.24  172.21  187.23  188.61
   rx_sclk[2]     150.01     167.08  159.77  181.36  185.36
   rx_sclk[3]     150.01     174.40  172.83  185.84  158.86
   tx_sclk        150.01     293.94  184.98  183.92  237.14
   tx_left_sclk   150.01     142.57  177.62  192.20  184.84
   ============== ========== ======= ======= ======= =======

Seeds 2, 3 and 4 meet every clock, and the target packed the committed
seed 2 (1,559,466 bytes). Every step passed::

  seeds that met every clock: 2 3 4  of 1 2 3 4
  bitstream from seed 2 exit 0

Every seed passed the crossing check (216 endpoints) and the hold check
(97,113 endpoints, worst slack +0.327 ns with no skew allowance). The
worst core_clk path of seed 2 runs in lane 1's check stage, from a
registered header byte to the X3 check mask register (10.05 ns, 7.93 ns of
it routing). Seed 1 misses tx_left_sclk (142.57 MHz) on the transmit reset
register ``left_read_reset``, routed 6.62 ns from the middle of the die to
the reset hold register of a gearbox at the left edge, the same kind of
path that failed tx_sclk on seed 2 of the seventh run. On seed 1
``flow/path_report.py`` lists one core_clk endpoint at 10.73 ns, inside
lane 1's aligner, while nextpnr reports 94.05 MHz (10.63 ns) for the same
clock. The script adds 0.10 ns of setup into a flip-flop's data input
where nextpnr adds none, which is the whole difference, and the pass is
nextpnr's.

The placement estimates of core_clk were 84.41, 87.15, 94.38 and 81.47 MHz
on seeds 1 to 4. Seed 4 went from an estimate of 81.47 MHz to 98.26 MHz
after routing, and in the ninth run from 101.57 to 102.19 MHz, so the
estimate does not tell which seeds will meet. The steps beside the
seeds passed: 8 of 8 full-rate cases, worst request latency 1,926.7 ns
over 81,600 requests, staging peak 13,312 bytes, coverage 96.2%,
four-state, gate level and 61 Murphi checks. The picture
``pnr_closure_seed2.png`` showed the seed-2 placement of this run until the
twelfth run.

Eleventh run: no replays
------------------------

``make release`` on a clean clone of commit 2911b2a, in which a header
whose extended header runs past its own end ends its burst and the lane's
replays are gone (``runs/ooc_splitter_lane.rst``, run 39). Synthesis gave
46,601 LUT4, 3,030 CCU2C, 1,044 TRELLIS_DPR16X4, 38,916 flip-flops and 114
DP16KD; placement used 61,675 of 83,640 logic cells (73%).

.. table:: Maximum frequency after routing (MHz), commit 2911b2a

   ============== ========== ======= ======= ======= =======
   Clock          Constraint Seed 1  Seed 2  Seed 3  Seed 4
   ============== ========== ======= ======= ======= =======
   core_clk       93.76      96.93   93.60   96.39   99.14
   rx_sclk[0]     150.01     193.46  167.50  186.36  139.28
   rx_sclk[1]     150.01     176.83  163.61  172.09  130.68
   rx_sclk[2]     150.01     176.09  161.21  170.74  175.50
   rx_sclk[3]     150.01     188.32  170.77  188.68  182.25
   tx_sclk        150.01     264.83  200.16  251.13  238.61
   tx_left_sclk   150.01     192.75  148.81  172.65  173.07
   ============== ========== ======= ======= ======= =======

Seeds 1 and 3 met every clock, but the committed seed 2 did not, so the
target packed nothing::

  seeds that met every clock: 1 3  of 1 2 3 4
  bitstream exit 1 (seed 2 and at least one other must meet every clock)

Every other step passed, and every seed passed the crossing check (216
endpoints) and the hold check (91,709 endpoints, worst slack +0.327 ns
with no skew allowance). The three failures had two causes:

* Seed 2 core_clk (93.60 MHz): the aligner's almost-full flag, 2.17 ns of
  routing away, through the lane's ``hold``, the pop and the queue count
  into ``segment_ready``, the path that failed seed 5 of run 38 of the lane
  alone.
* Seed 2 tx_left_sclk (148.81 MHz): ``left_read_reset`` at (79,74) routed
  6.32 ns to a gearbox reset register at (8,81). Seed 4 rx_sclk[1] (130.68
  MHz): a receive link's reset register routed 6.97 ns to the bit aligners
  at the pins. Both are single reset nets that span most of the die.

Twelfth run: hold picked last, registers on the long reset routes
-----------------------------------------------------------------

``make release`` on a clean clone of commit beb18eb. ``segment_ready`` is
worked out for both outcomes of the pop and ``hold`` picks between them at
the last level (run 40 of the lane alone). Each transmit side takes its
word FIFO's read reset through one more register before the pair at each
gearbox, and each receive aligner takes its own copy of the link reset.
Synthesis gave 46,633 LUT4, 3,030 CCU2C, 1,044 TRELLIS_DPR16X4, 38,922
flip-flops and 114 DP16KD; placement used 61,707 of 83,640 logic cells
(73%).

.. table:: Maximum frequency after routing (MHz), commit beb18eb

   ============== ========== ======= ======= ======= =======
   Clock          Constraint Seed 1  Seed 2  Seed 3  Seed 4
   ============== ========== ======= ======= ======= =======
   core_clk       93.76      96.68   99.53   94.63   92.58
   rx_sclk[0]     150.01     180.15  168.24  187.93  189.72
   rx_sclk[1]     150.01     186.53  173.85  189.83  147.65
   rx_sclk[2]     150.01     161.42  178.00  194.51  155.59
   rx_sclk[3]     150.01     176.65  184.67  191.98  178.86
   tx_sclk        150.01     292.40  265.39  246.67  235.29
   tx_left_sclk   150.01     195.77  190.84  192.20  177.34
   ============== ========== ======= ======= ======= =======

Seeds 1, 2 and 3 meet every clock, and the target packed the committed
seed 2 (1,520,244 bytes). Every step passed::

  seeds that met every clock: 1 2 3  of 1 2 3 4
  bitstream from seed 2 exit 0

Every seed passed the crossing check (216 endpoints) and the hold check
(91,719 endpoints, worst slack +0.327 ns with no skew allowance, 20
gearbox reset inputs held to the database's largest figure). tx_left_sclk
now has 27 to 46 MHz in hand on every seed, against 148.81 MHz on seed 2
of the eleventh run. The worst core_clk path of seed 2 runs from lane 1's
aligner to the merge's record choice (10.05 ns, 8.21 ns of it routing).

Seed 4 misses two clocks. core_clk (92.58 MHz) fails from lane 0's S read
address through the residue store to a mask register, 10.80 ns with 9.15
ns of routing. rx_sclk[1] (147.65 MHz) fails on the link reset, which now
reaches the deframer instead of the aligner by a 6.09 ns route from (40,77)
to (25,67). Giving the deframer and the FIFO write side copies of their own
would be the next step for that path; it was not made in this run.

The placement estimates of core_clk were 93.78, 87.62, 106.83 and 94.83
MHz on seeds 1 to 4, and again do not tell which seeds meet after routing.
The steps beside the seeds passed: 8 of 8 full-rate cases, worst request
latency 1,926.7 ns over 81,600 requests, staging peak 13,312 bytes,
coverage 96.6%, four-state, gate level and 61 Murphi checks. The picture
``pnr_closure_seed2.png`` showed the seed-2 placement of this run until the
thirteenth run.

Thirteenth run: the segment FIFO's full flag and the deframer's reset
---------------------------------------------------------------------

``make release`` on a clean clone of commit 6d55ae7. The segment FIFO keeps
the gray code one step on in a register and makes both full compares before
the write enable picks one, and the deframer takes its own copy of the link
reset (``runs/ooc_rx_link.rst``). Synthesis gave 46,650 LUT4, 3,050 CCU2C,
1,044 TRELLIS_DPR16X4, 38,966 flip-flops and 114 DP16KD; placement used
61,780 of 83,640 logic cells (73%).

.. table:: Maximum frequency after routing (MHz), commit 6d55ae7

   ============== ========== ======= ======= ======= =======
   Clock          Constraint Seed 1  Seed 2  Seed 3  Seed 4
   ============== ========== ======= ======= ======= =======
   core_clk       93.76      105.29  98.99   103.84  102.61
   rx_sclk[0]     150.01     184.03  205.89  163.75  167.36
   rx_sclk[1]     150.01     174.31  176.90  183.86  175.90
   rx_sclk[2]     150.01     176.87  199.44  206.65  173.49
   rx_sclk[3]     150.01     188.25  220.99  200.24  179.05
   tx_sclk        150.01     230.73  243.13  247.10  257.33
   tx_left_sclk   150.01     195.58  195.89  195.01  200.76
   ============== ========== ======= ======= ======= =======

Every seed meets every clock, the first run in which all four do, and the
target packed the committed seed 2 (1,522,448 bytes)::

  seeds that met every clock: 1 2 3 4  of 1 2 3 4
  bitstream from seed 2 exit 0

core_clk has 0.56 to 1.17 ns in hand. The worst core_clk path of seed 2
runs in lane 0's S stage, from the remaining-header flags to the residue
state (10.10 ns, 8.81 ns of it routing). The hold check passed on every
seed (91,853 endpoints, worst slack +0.327 ns with no skew allowance, 20
gearbox reset inputs held to the database's largest figure), and so did
the crossing check, with 210 crossing endpoints against 216 before. The
six missing endpoints are the asynchronous resets of link 2's write
release synchronizer. They are driven by a look-up table that ORs the
core_clk reset request with the synchronized rx_sclk flag, and nextpnr's
report names one clock per net, rx_sclk for that net in this run and
core_clk in the others, so the check counted them as same-clock. The
crossing is in the design as before; the check saw it only through the
clock that the report names. ``flow/check_crossings.py`` now traces a net
driven by look-up tables back through the netlist to the clocked cells that
feed it and counts each of their clocks as a source. Run again on the four
reports of this run, it counts 216 crossing endpoints on every seed with
none failing, and two new flow tests fail on the check as it was.

The placement estimates of core_clk were 95.96, 108.72, 100.02 and 94.83
MHz on seeds 1 to 4. The steps beside the seeds passed: 8 of 8 full-rate
cases, worst request latency 1,926.7 ns over 81,600 requests, staging peak
13,312 bytes, coverage 96.6%, four-state, gate level and 61 Murphi checks.
The picture ``pnr_closure_seed2.png`` now shows the seed-2 placement of
this run.

Trial runs of the head-beat walk, not kept
------------------------------------------

The lane of ``runs/ooc_splitter_lane.rst`` runs 43 to 45, which walks a
header parked before the head beat in the head beat itself instead of in a
rewind beat, was placed and routed inside the whole design on four seeds
each, with ``make pnr-seeds`` in scratch copies of the working tree. Trial C
ran with the two lane regions of the floorplan widened to columns 1 to 84
and 42 to 124, and trial D with the lanes left out of the regions.

.. table:: Whole design with the head-beat walk (core_clk estimate after placement, router2 overuse)

   ===== ======== ============ ============================== ==============================================
   Trial Lane run Logic cells  core_clk estimate, seeds 1-4   Fewest overused wires (iteration), seeds 1-4
   ===== ======== ============ ============================== ==============================================
   A     43       74,447 (89%) 84.81, 94.18, 100.88, 91.65    17,315 (10), 13,810 (11), 14,624 (9), 18,184 (9)
   B     44       72,153 (86%) 97.10, 97.65, 96.66, 91.69     15,343 (8), 9,431 (12), 8,591 (11), 7,691 (14)
   C     44       72,153 (86%) 101.33, 85.03, 87.62, 92.22    13,381 (11), 8,473 (12), 10,162 (10), 4,536 (17)
   D     45       71,793 (85%) 98.47, 90.72, 94.18, 97.69     10,687 (8), 10,660 (11), 10,731 (11), 11,376 (9)
   ===== ======== ============ ============================== ==============================================

In trials A to C the overused wires fell to their fewest within 17
iterations and then rose again (to 11,737 to 26,874 by iterations 14 to 36),
where the thirteenth run had 882 to 1,015 left at iteration 10 and finished
at iterations 60 to 98. Trial D was stopped at iterations 8 to 12 with more
than 10,600 on every seed. No trial was run to its end, so none has a
routed frequency, hold or crossing figure. The lanes took 34,306 and 34,266
placed cells in trial B, seed 2, against 26,655 and 26,618 in the thirteenth
run (``pnr_head_beat_seed2.png``, the same colours as
``pnr_closure_seed2.png``). The design stays with the lane of run 40 and its
rewind beat.

Fourteenth run: the parked header's first hop, not kept
-------------------------------------------------------

``make release`` on a clean clone of commit 8e44df9 of the branch
``lane-back-hop``, whose lane walks on from a header parked before the head
beat in that beat with the first hop of six more positions
(``runs/ooc_splitter_lane.rst``, run 50). Synthesis gave 49,392 LUT4, 3,224
CCU2C, 1,048 TRELLIS_DPR16X4, 42,184 flip-flops and 114 DP16KD; placement
used 65,026 of 83,640 logic cells (77%, against 61,780 in the thirteenth
run). The lanes took 29,854 and 29,769 placed cells on seed 4 against 26,655
and 26,618 on seed 2 of the thirteenth run.

.. table:: Maximum frequency after routing (MHz), commit 8e44df9

   ============== ========== ========== ======= ========== =======
   Clock          Constraint Seed 1     Seed 2  Seed 3     Seed 4
   ============== ========== ========== ======= ========== =======
   core_clk       93.76      not routed 87.30   not routed 99.05
   rx_sclk[0]     150.01                200.08             200.40
   rx_sclk[1]     150.01                192.16             181.03
   rx_sclk[2]     150.01                189.18             191.53
   rx_sclk[3]     150.01                191.28             191.64
   tx_sclk        150.01                244.68             272.63
   tx_left_sclk   150.01                191.53             173.64
   ============== ========== ========== ======= ========== =======

Only seed 4 met every clock, so the committed seed 2 failed and no image
was packed::

  seeds that met every clock: 4  of 1 2 3 4
  bitstream exit 1 (seed 2 and at least one other must meet every clock)

Seed 2 misses core_clk on 26 endpoints in two loops of the lanes: lane 1's
decision state in Z2 (17 endpoints, worst 11.55 ns in the flow's path
report; nextpnr's critical path of 11.45 ns has 1.29 ns of logic in five
LUTs and routes of 5.03, 2.78 and 1.56 ns across rows 42 to 76) and lane
0's walk state (9 endpoints, worst 11.12 ns). Out of context the lane met
125 MHz on six seeds of eight, and the walk loop was the worst path of one
of the two that did not. Seeds 2 and 4 routed at
iterations 81 and 91. On seeds 1 and 3 the overused wires fell to 731 and
105 by iterations 20 and 40 and then grew to 4,277 and 3,867 by iterations
57 and 103, when they were stopped, so they have no routed figures. The
placement estimates of core_clk were 95.67, 86.39, 88.82 and 85.80 MHz on
seeds 1 to 4, against 95.96 to 108.72 in the thirteenth run. On seeds 2 and
4 the hold check passed 95,367 endpoints and the crossing check 216.

The steps beside the seeds passed: 8 of 8 full-rate cases, worst request
latency 1,933.1 ns over 81,600 requests, staging peak 13,312 bytes,
coverage 96.7%, four-state, gate level and 63 Murphi checks (the context
store model of the branch follows its lane). ``pnr_back_hop_seed4.png`` shows
the seed-4 placement.

Before it, four seeds of a working copy with the lane of run 48 ran in the
whole design (65,264 logic cells, 78%). Their overused wires fell to 165 to
973 by iterations 20 to 29 and then rose on every seed, to 1,594 to 3,833 by
iterations 40 to 69, when the runs were stopped, and no figure was kept.

A first release run on commit c17bd37, the same lane before one smoke
testbench segment was added, lost its four place-and-route runs when they
were stopped together with a trial run of the same files. Its other steps
passed. A trial of seed 2 on the netlist of c17bd37 routed at 87.30 MHz as
above. Beside it, router2's alternate weights (``--router2-alt-weights``) on
seeds 1 to 3 left 1,999 to 2,748 wires overused at iteration 34, against 43
for the default weights on seed 2, and 848 on seed 3 at iteration 75, so
they were not pursued.

The design stays with the lane of run 40 and its rewind beat. Closing the
rate needs either core_clk paths in the lanes that survive a fuller die or
fewer cells elsewhere.

Trial runs of the balanced walk
-------------------------------

The lane of ``runs/ooc_splitter_lane.rst`` runs 51 and 52 was placed and
routed inside the whole design with ``make pnr-seeds`` from working copies,
before any release run. Trial A had the walk and Z2 of run 52 and the checks
between runs 51 and 52 (the X4 tree from ``lo`` gone, the PDU trees not yet
shared). Trial B is commit e04df7a of the branch: the lane of run 52 and one
receive box per link beside its pins instead of one per side. Seeds 1 to 4
of trial B also ran with nextpnr's timing-driven rip-up (``--tmg-ripup``).

.. table:: core_clk after routing (MHz) and the clocks missed, whole design with the balanced walk

   ===== ============ ====== ============================================================
   Trial Logic cells  Seed   Result
   ===== ============ ====== ============================================================
   A     64,607 (77%) 1      every clock met, core_clk 100.14
   A                  2      core_clk 87.77 (lane 0, walk to checks), rx_sclk[2] 140.15
   A                  3      core_clk 81.77 (lane 1 Z2, lane 0 S), rx_sclk[2] 148.77
   A                  4      every clock met, core_clk 101.35
   B     64,235 (77%) 1      every clock met, core_clk 103.49
   B                  2      every clock met, core_clk 95.16
   B                  3      stopped: router2 overuse fell to 15 wires at iteration 168,
                             then rose to 4,075 by iteration 272
   B                  4      core_clk 92.92 (lane 1 X3, 2 endpoints)
   B                  5      core_clk 91.41 (lane 1 S, 2 endpoints)
   B                  6      rx_sclk[3] 138.72, core_clk 95.44
   B                  7      tx_sclk 140.02, core_clk 98.09
   B                  8      every clock met, core_clk 94.86
   ===== ============ ====== ============================================================

In trial A the rx_sclk misses of link 2 came from its deframer, placed 30
and more rows from its word aligner below link 3's aligner in the box the
two links shared. Trial B gave each link its own box and no rx_sclk[2]
missed, but link 3's deframer was 13 columns from its aligner on seed 6.
The core_clk paths that miss are each a few endpoints in a lane, and their
routes carry most of the delay (lane 1's Z2 on trial A seed 3 had one route
of 7.94 ns across 22 rows). On seed 7 the rising-edge reset register of one
right gearbox was placed 40 rows from its falling-edge pair, so that
half-period hop missed tx_sclk. With ``--tmg-ripup`` seeds 1, 2 and 4 gave
the same frequencies, and seed 3 finished at core_clk 92.62 MHz, so the
option was not kept. Every seed that routed passed the hold check (95,517
endpoints on trial B) and the crossing check.

Trial C added a box of seven by seven tiles beside each output gearbox's
site for its two reset registers. All eight seeds stopped in the placer's
strict legalisation for more than 12 minutes, and the boxes were taken out.
Seed 1 on trial B's netlist with boxes of 15 by 15 tiles stopped there for
more than 7 minutes as well.

Trial D is commit 4da95ec: the lane of trial B with the pending header's end
reduced from registers alone and the byte contributions taken ungated, the
segment's bytes chosen by the tree masks instead (63,854 logic cells, 76%).

.. table:: Trial D, clocks after routing (MHz)

   ============== ========== ======= ======= ======= ======= ======= ======= ======= =======
   Clock          Constraint Seed 1  Seed 2  Seed 3  Seed 4  Seed 5  Seed 6  Seed 7  Seed 8
   ============== ========== ======= ======= ======= ======= ======= ======= ======= =======
   core_clk       93.76      79.68   94.38   102.54  95.54   97.09   stopped 84.55   88.09
   rx_sclk[0]     150.01     149.12  183.08  196.58  187.83  196.08
   rx_sclk[1]     150.01     190.01  191.02  154.27  206.48  170.56
   rx_sclk[2]     150.01     174.73  177.94  163.21  142.07  175.96
   rx_sclk[3]     150.01     176.52  175.87  181.23  169.09  157.65
   tx_sclk        150.01     130.82  192.53  234.52  203.75  175.07
   tx_left_sclk   150.01     191.64  185.22  204.62  198.29  195.62
   ============== ========== ======= ======= ======= ======= ======= ======= ======= =======

Seeds 2, 3 and 5 meet every clock. On seed 2 the flow's path report, which
adds the 0.10 ns setup time into a flip-flop's data input that nextpnr
leaves out, still finds one endpoint 0.03 ns late (lane 1's S stage), so its
pass rests on nextpnr's figure. Seed 3 has 0.92 ns in hand and no endpoint
in the path report, and it became the committed seed. Seed 1 misses
core_clk in lane 0's aligner, lane 1's X1 and link 0's staging, and also
rx_sclk[0] and tx_sclk. Seed 7 misses it between the output merge and the
statistics unit and in lane 0's X3, and seed 8 in lane 1's X4. Seed 6's router2 overuse fell
to 30 wires at iteration 46 and rose to 2,927 by iteration 186, when it was
stopped. Seeds 2 to 5 pass the hold check (95,363 endpoints) and the
crossing check (216).

Fifteenth run: the balanced walk
--------------------------------

``make release`` on a clean clone of commit b36b44e, the netlist of trial D
with the committed seed moved to 3. The lane walks one beat a cycle
(``runs/ooc_splitter_lane.rst``, runs 51 and 52, and the two later changes
of trial D). Synthesis gave 48,208 LUT4, 3,228 CCU2C, 1,048
TRELLIS_DPR16X4, 42,202 flip-flops and 114 DP16KD, the same netlist as
trial D (its JSON is byte for byte the same); placement used 63,854 of
83,640 logic cells (76%).

.. table:: Maximum frequency after routing (MHz), commit b36b44e

   ============== ========== ======= ======= ======= =======
   Clock          Constraint Seed 1  Seed 2  Seed 3  Seed 4
   ============== ========== ======= ======= ======= =======
   core_clk       93.76      79.68   94.38   102.54  95.54
   rx_sclk[0]     150.01     149.12  183.08  196.58  187.83
   rx_sclk[1]     150.01     190.01  191.02  154.27  206.48
   rx_sclk[2]     150.01     174.73  177.94  163.21  142.07
   rx_sclk[3]     150.01     176.52  175.87  181.23  169.09
   tx_sclk        150.01     130.82  192.53  234.52  203.75
   tx_left_sclk   150.01     191.64  185.22  204.62  198.29
   ============== ========== ======= ======= ======= =======

Seeds 2 and 3 meet every clock, and the target packed the committed seed 3
(1,556,760 bytes)::

  seeds that met every clock: 2 3  of 1 2 3 4
  bitstream from seed 3 exit 0

Every seed reproduced its trial D figures. The hold check passed on every
seed (95,363 endpoints, worst slack +0.407 ns with no skew allowance, 20
gearbox reset inputs held to the database's largest figure), and so did the
crossing check (216 endpoints). Seed 3's path report has no late endpoint;
seed 2's has the one endpoint 0.03 ns late of trial D. The placement
estimates of core_clk were 94.38, 105.24, 93.29 and 96.29 MHz on seeds 1 to
4. The steps beside the seeds passed: 8 of 8 full-rate cases, worst request
latency 1,933.1 ns over 81,600 requests, staging peak 13,312 bytes,
coverage 96.7%, four-state, gate level and 65 Murphi checks.
``pnr_balanced_walk_seed3.png`` shows the seed-3 placement.

A first release run on commit 5d9b62a stopped every top-level case at the
first core clock edge, where the walk's new check of the parked place read
the walk state before any reset. Verilator starts that state at random, and
the core clock runs before the first reset. The run was stopped during place
and route, and the check now starts disarmed and looks only at valid beats.

Sixteenth run: release 1.0
--------------------------

``make release`` on a clean clone of commit df63fa2, with an empty HOME. The
RTL and constraints are those of b36b44e, and synthesis gave the same JSON
(sha256 d0cf795f). The flow now writes every clock's routed arrivals with a
post-route script and judges the transmit gearbox phase and hold with the
routed skew (``runs/clock_arrival.rst``). The whole target took 19 minutes
41 seconds.

Every seed reproduced its fifteenth-run frequencies exactly, so seeds 2 and
3 meet every clock and the committed seed 3 was packed (1,556,760 bytes)::

  seeds that met every clock: 2 3  of 1 2 3 4
  bitstream from seed 3 exit 0

.. table:: New checks on every seed, commit df63fa2

   =================================== ======== ======== ======== ========
   Check                               Seed 1   Seed 2   Seed 3   Seed 4
   =================================== ======== ======== ======== ========
   hold, worst slack with routed skew  +0.203   +0.159   +0.203   +0.164
   (ns, 95,363 endpoints, none fail)
   largest routed skew charged (ns)    0.334    0.334    0.334    0.334
   gearbox phase, worst margin of 20   +1.567   +1.567   +1.567   +1.567
   (ns, window 1.667 ns)
   =================================== ======== ======== ======== ========

Seeds 2 and 4 have their worst hold endpoint at the write address of a
distributed RAM in lane 1's aligner, whose net is driven by the RAM's own
write slice, so the clock's earliest arrival stood in for the launch. The
crossing check passed on every seed (216 endpoints), seed 3's path report
has no late endpoint and seed 2's the one endpoint 0.03 ns late of the
fifteenth run. The steps beside the seeds passed: 8 of 8 full-rate cases,
each with its error capture checked, worst request latency 1,933.1 ns over
81,600 requests, staging peak 13,312 bytes, coverage 96.7%, four-state, gate
level and 65 Murphi checks. The placement is that of the fifteenth run
(``pnr_balanced_walk_seed3.png``).
