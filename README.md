# DOCSIS upstream concatenation splitter

FPGA image for an LFE5U-85F (grade 8, CABGA381) on the line card of a remote
MAC-PHY node. Four 600 Mb/s-per-pair LVDS receive links from two
burst-receiver ASICs carry the byte streams of 32 upstream channels in
segments. The image finds every DOCSIS MAC frame in every concatenation,
checks every HCS and Ethernet CRC-32, and sends tagged frames and bandwidth
requests over an 18-pair LVDS transmit link to the MAC processor. A QSPI
port onto a Wishbone register bus gives the card controller its channel
tables and counters. All RTL is SystemVerilog.

## Documents

| Document | Content |
|---|---|
| `doc/interface.rst` | link, segment, MAC subset, record, QSPI and register formats, capacity and latency derivations |
| `doc/specification.rst` | units and ports, clocks, resets, crossings, staging, lane pipeline, link loss |
| `doc/pinout.rst` | pin and bank plan, generated from `constraints/splitter.lpf` |
| `doc/timing_budget.rst` | external timing budgets, assumed figures marked |
| `doc/floorplan.rst` | placement regions of the lanes, receive links and transmit word path |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
| `doc/reference_model.rst` | the bit-exact reference model and its traffic descriptions |
| `doc/protocol_models.rst` | the three Murphi models and what they found |
| `doc/verification.rst`, `doc/lane_verification.rst` | the testbenches |
| `doc/lane.rst`, `doc/staging_aligner.rst`, `doc/host.rst`, `doc/ecp5_models.rst` | unit internals and primitive models |
| `runs/` | records of the runs that decided something |
| `flow/` | synthesis, place and route, floorplan, and the checks on their reports |

## Test command

    make ci

`.ci/run` installs what the machine lacks and calls it. It runs lint, the
model and pin tests, the flow checkers' own tests, the top-level testbench
cases, the lane and transmit word FIFO testbenches, the transmit status
crossing, host port, receive link and channel staging testbenches with
their planted faults, the staging unit's cell counts against the drop
filter's limit, the check for logic between units, a whole-design
synthesis, place, route and pack on the committed seed with its timing
(nextpnr's figures and the path report on every clock), crossing, hold and
gearbox phase checks, and the planted bugs, and ends with
`N passed, N failed`. A check listed in
`tests/known_misses.txt` prints as MISS with its reason and does not fail
the run. Each is in the known issues below. Every top-level case checks the
error capture registers against the captures the interface document
allows, and one case runs five more times, each with one field of the
expectation made wrong, and must fail that check each time. A check left
without a verdict counts as failed.

Full-size runs are outside CI:

    make release    # four place-and-route seeds, full-rate cases, coverage, four-state, gate level,
                    # Murphi, and the image packed from the committed seed
    make model      # the Murphi models only (needs Debian's rumur)

## Status

### Release 1.0

Release 1.0 is commit `df63fa2`. `make release` on a clean clone of it, with
an empty HOME, passed every step and packed the image from the committed
seed 3 in 19 minutes 41 seconds (`runs/pnr_closure.rst`, sixteenth run). By
the flow's path report on every clock, which adds the data setup that
nextpnr leaves out, it meets every clock on seed 3 alone, where the release
asks for the committed seed and one more. Seed 2 passes on nextpnr's own
figures, but one core_clk endpoint in lane 1's S stage arrives at 10.70 ns
against 10.67, and seeds 1 and 4 miss on nextpnr's figures (known issue 1;
`runs/pnr_closure.rst`, release 1.0 judged by the path report on every
clock). The RTL, constraints and synthesized netlist are those of
`b36b44e`, and every seed reproduced its frequencies; the flow now also
checks the transmit gearbox phase and hold with the routed clock skew
(`runs/clock_arrival.rst`). `.ci/run` on a clean clone of `df63fa2` with an
empty HOME and no standard input ended `112 passed, 0 failed` with no listed
miss and no check left without a verdict, in 1,215 s
(`runs/verification_release.rst`). The tag `release-1.0` names it.

### Second release

The second release adds the per-SID drop filter ahead of staging. Its
layout is commit `27b06be`, and it is **not closed**: the committed seed 13
meets every clock, hold too, by the path report on every clock, but none of
the three seeds reported with it does, where the release asks for the
committed seed and one more (known issue 13), so `make release` does not
pack the image. CI packs the committed seed and its clock check passes.
Everything else the release asks for is met.

* The filter is built: one DP16KD table per staging unit with the
  same-word write bypass, the lookup at the header's load edge, skip
  entries, gap-only descriptors that the lane flushes at once, the table
  sweep inside a 1,025-cycle core reset, the register window at
  0x1000+512n+w, the per-channel drop counters at 0x0500+2c and VERSION
  0x00020000 (`doc/interface.rst`, `doc/staging_aligner.rst`,
  `doc/host.rst`).
* The top-level testbench performs the window writes and reads, the
  first-cycle accesses after a core reset and the counter sets the model
  gives. All 12 `filter_*` cases pass against the reference model (10 in CI
  and the two full-rate ones in the release run), as do the request-queue
  case `request_almost_full_burst` and the message model's case
  `filter_lost_end_and_start`.
* Each staging unit with its filter takes out of context 1,623
  LUT4+CCU2C, 67 DPR16X4, 1,231 FF and 18 DP16KD against release 1.0's
  1,540, 64, 1,203 and 17, within 110% of each
  (`runs/ooc_staging_aligner.rst`, Segment queue back in distributed RAM).
  The staging CI synthesizes the unit and fails when a count is over
  (`make -C tb/unit/staging resources`); it failed on the unit with its
  segment queue in two block RAMs (20 DP16KD).
* The pins are release 1.0's, checked in CI against
  `tests/pins/release_1_0_pins.txt`.
* The request queue holds 192 entries, at least 167 free when the flag
  rises against the lane's argued 103, with an overflow check in every
  top-level case and in the lane testbench. Link counter 8 and capture code
  0x28 count segments passed over at a full receive FIFO, checked against
  the receive unit testbench's count.
* The deframer keeps the sync error, header error, payload error and
  passed-over counts as Gray codes that the link manager samples every
  core cycle, and decides the CRC error limit itself, stopping the walk at
  the cut point. A stop at alignment loss or at the limit is counted as a
  cut when it crosses. None of these counts waits for room in the segment
  FIFO or for staging, and a cut loses none of them:
  `sync_errors_in_window` and the receive link testbench read 3, 7 and 9
  sync errors, and the stalled-staging testbench (`tb_rx_stall_counts`, 80
  segments into a FIFO that staging never reads) finds every sync error,
  segment passed over, header and payload error and cut counted within
  12 µs of its deciding word, none lost at a clock stop and none counted
  after a limit cut point. It fails on the earlier receive link.
* Each receive link runs the edge clock start-up (ECLKSYNCB STOP, CLKDIVF
  and IDDRX2F reset, release, restart, 8 core cycles a step) before every
  release of its link reset, so a runt pulse that put a divider and a
  gearbox out of step is corrected at the rejoin. The primitive models show
  the hazard, and `link_cut_runt` and the receive link testbench rejoin
  after runts that leave the earlier RTL out of step.
* The host port's drive is off from the rising CS edge through one gate
  until its register has cleared, within 11 ns against the 22 ns CS-high
  minimum (`doc/host.rst`); the host port testbench and every top-level
  case check for contention at the pads.
* TX_STATUS crosses as one Gray-coded state, so a read never shows trained
  and training both set or both clear; `make tx-test` runs the crossing
  with a synchronizer model whose changing bits resolve a cycle late.
* Every round of a lane's event row marks its own first error, so a
  capture re-armed between the rounds of one beat carries that error's SID
  and position (`tb/unit/host/tb_capture_rounds.sv`, the lane testbenches).
* The flow's path report judges every clock, adding the data setup that
  nextpnr leaves out, in each seed's verdict and in CI's clock check.
* Each lane's event queue rows (224 bits, 32 deep) sit in block RAM, read
  ahead into a register so that no logic follows the block RAM's output.
* The lanes' check nets held 87% of the router's last overused wires
  (`runs/pnr_closure.rst`, twenty-fourth run). The carried header's HCS
  check now leaves S in two halves that Z1 compares, and the HCS
  contributions enter S with the bytes before `lo` cleared, which takes a
  level out of the S stage's tree (proven equal with
  `scripts/prove_equal.py`, `runs/ooc_splitter_lane.rst` run 60).
* `make release` on a clean clone of `27b06be`: 10 of 10 full-rate cases
  pass with nothing lost; worst request latency 1,991.5 ns; coverage
  96.5%; four-state, gate level and 88 Murphi checks pass; seed 13 meets
  every clock and seeds 14, 15 and 16 do not, so the image is not packed
  (`runs/verification_release.rst`).
* `.ci/run` on a clean clone of `27b06be`: `146 passed, 0 failed` with no
  listed miss, the committed seed's clock check passing, in 1,709 s beside
  the release run.

Fifteen place-and-route attempts were made on the full image with the
filter (`runs/pnr_closure.rst`, eighteenth to twenty-fifth runs). In the
first fourteen at most one of seeds 1 to 4 met every clock, and none did in
eleven of them. On the present netlist (66,078 logic cells, 79.0%) seed 13
is the one of seeds 1 to 23 that meets every clock, with core_clk at
100.46 MHz. Seeds 3, 6, 9 and 15 miss by one to four endpoints, seeds 11
and 22 only on tx_sclk, seven seeds route well under core_clk and the
routers of nine were stopped.

The lane walks one beat a cycle. A header parked in the six bytes before a
segment's head beat is walked on from that beat itself, through its first
hop, so no beat is spent on a rewind (`doc/lane.rst`, Successor table and
selection).

A header whose extended header runs past its own end (EHDR_ON with ELEN
above LEN) ends its burst once its HCS passes (walk rule 3 of
`doc/interface.rst`). Its HCS lies beyond the frame's end, so the frames
that LEN would place inside the extended header could be trusted only
after it, with no bound against the 3 µs request limit. The lane no longer
walks such a channel a second time.

### Met

Release 1.0 is `df63fa2`; the second release's layout is `27b06be`.

| Check | Release 1.0 | Second release | Run |
|---|---|---|---|
| every clock met on the committed seed and on at least one of the three others, by the path report on every clock | **not met**: seed 3 (committed) only, core_clk 102.54 MHz against 93.76, rx_sclk 154.27-196.58 against 150.01, tx_sclk 234.52, tx_left_sclk 204.62; seed 2 passes nextpnr's figure (core_clk 94.38) but one core_clk endpoint is 0.03 ns late (known issue 1) | **not met**: seed 13 (committed) only, core_clk 100.46 MHz, rx_sclk 169.38-199.76, tx_sclk 212.00, tx_left_sclk 167.00, no late endpoint on any clock by the path report; seed 15 routes at 92.68 (the counters and one staging endpoint), seed 16 at 83.78 with two rx_sclk clocks late, and the router of seed 14 does not converge (known issues 1, 13) | release, CI |
| release target packing the committed seed unattended | packed from seed 3 (1,556,760 bytes) | not packed by `make release`, since only the committed seed meets; CI packs seed 13 (1,644,813 bytes) | release, CI |
| edge clocks (seven at 300 MHz) | each reaches only gearboxes, its ECLKSYNCB and its divider, so there is no fabric path to time | same | release, CI |
| hold, routed clock skew charged to each endpoint | 95,363 endpoints, worst +0.159 ns (seed 2), +0.203 ns on seed 3 | 98,343 endpoints on each of seeds 13, 15 and 16, skew up to 0.334 ns, none failing (known issue 2) | release, CI |
| transmit gearbox phase, slow clock against edge clock | 20 of 20 within the 1.667 ns window on every seed, worst margin +1.567 ns | same (window and clock delays assumed, known issue 6) | release, CI |
| routed clock-domain crossings | 216 endpoints on every seed, each into a synchronizer flip-flop, data straight from a flip-flop within the shorter period | 288 (the receive links' count codes, stop flags and error limits add 72), and 24 edge clock start-up endpoints each driven straight by a link manager flip-flop, worst route 4.54 ns against a core_clk period, on seeds 13, 15 and 16 | release, CI |
| pins | the plan in `doc/pinout.rst`; the transmit pairs are **not** all grouped with their clock, tx_data[15..17] are on the left side (known issue 14) | every LOCATE and IOBUF line is release 1.0's (`tests/pins/release_1_0_pins.txt`), the same three pairs on the left | CI |
| each staging unit with its filter, at most 110% of release 1.0 out of context | not part of release 1.0 | 1,623 LUT4+CCU2C, 67 DPR16X4, 1,231 FF, 18 DP16KD against limits of 1,648, 70, 1,299 and 18 (release 1.0 1,540, 64, 1,203, 17) | staging CI, `runs/ooc_staging_aligner.rst` |
| no core_clk path with logic in two units | 0 nets | 0 nets | CI |
| lint (`verilator -Wall`, waivers with reasons) | clean | clean | CI |
| reference model tests, own and independent | 393 pass | 608 pass | CI |
| pin plan against the Trellis database, bad LPFs rejected | 67 pass | 71 pass | CI |
| flow checkers on good and bad inputs, the seed verdict with every clock's path report, the clock arrival script on a small routed design, and the resource check | 33 pass | 71 pass | CI |
| top-level testbench, cases against the model, with boundary checks and the QSPI pads checked for contention | 30 of 30 | 43 of 43, ten of them `filter_*` | tb-ci |
| error capture registers against the model, and a wrong expectation in each of the five fields that must fail | 30 of 30 cases and 8 full-rate; 5 of 5 fail | 43 of 43 cases and 10 full-rate; 5 of 5 fail | tb-ci, release |
| host port, register bank and statistics testbench with a planted counter fault, release before CS can fall again, and a re-arm swept across one beat's error rounds | pass, caught (release and rounds not checked) | pass, caught | CI |
| receive link testbenches: FIFO drop count with a planted double count, sync counts in their window, runts in two clock stops, a planted start-up order fault, eleven CRC error limit cases, and every count in its window with staging stalled | not part of release 1.0 | 4 seeds pass, both faults caught; the stalled-staging test passes 2 seeds and fails on the earlier receive link | CI |
| transmit status crossing with a synchronizer model, and two planted faults | not part of release 1.0 | 4 seeds pass, 2 of 2 caught | CI |
| channel staging testbench with the drop filter, its planted faults, and its resources against the filter's limit | not part of release 1.0 | 4 seeds pass, 14 of 14 caught, every count within its limit | CI |
| protocol counterexamples as top-level cases | 3 of 3 | 4 of 4 (with `filter_lost_end_and_start`) | CI |
| lane testbench, cases against the model, and a check that must fail | 29 pass, the failing check fails | 35 pass, the failing check fails | lane-model-test |
| lane smoke and event queue testbenches and planted lane faults | pass, 26 of 26 caught | pass, 39 of 39 caught on the present lane (two new: the bytes before `lo` kept in the carried header's tree, and the carried check compared without its tree half) | `tb/unit/lane` |
| planted bugs (LPF frequency, two sign swaps, an inverted reset) | 4 of 4 caught | 4 of 4 caught | CI |
| full-rate Verilator cases at 1.2 GB/s | 8 of 8 pass, nothing lost | 10 of 10 pass, nothing lost, with a share of SIDs dropped and with every SID dropped | release |
| worst request latency, 3,000 ns limit | 1,933.1 ns over 81,600 requests | 1,991.5 ns over 81,600 requests (`full_rate_requests`); 1,465.8 ns with a share of SIDs dropped | release |
| peak staging occupancy, 32 KB per link | 13,312 bytes | 13,312 bytes (`full_rate_occupancy`) | release |
| line coverage of the RTL over the CI cases, bar 90% | 96.7% | 96.5% of 3,590 lines | release |
| four-state smoke run (Icarus), no unknown control output after reset | pass | pass | release |
| smoke case on the synthesized netlist | pass | pass | release |
| Murphi message, pipeline and context store models with their expected verdicts | 65 checks pass | 88 checks pass | release |
| out-of-context timing at a third over each clock | lane 130.82-139.33 on eight seeds, staging 149.6-155.7, aligner 156.5-163.6, receive link rx_sclk 250.63-271.15 and core side 168.49-173.37, merge and transmit word path core_clk 126.76-140.88, statistics 143.3-152.3, register bank 178.5-189.9 | lane 128.58-141.50 on four seeds, receive link rx_sclk 265.11-271.52 and core side 187.72-194.93 on four, staging 131.63-138.01 (every seed of four under the unit's own 140 bar, all over 125), merge and transmit word path core_clk 140.00-146.20, statistics 137.74-139.76, register bank 169.35-175.96 and QSPI port 214.36-222.82 on two seeds; the aligner as release 1.0 | `runs/ooc_*.rst` |
| resources (synthesis) | 48,208 LUT4, 3,228 CCU2C, 1,048 distributed RAMs, 42,202 FFs, 114 of 208 EBRs; 63,854 logic cells placed (76%) | 50,258 LUT4, 3,407 CCU2C, 1,000 distributed RAMs, 43,945 FFs, 136 of 208 EBRs; 66,078 logic cells placed (79.0%, known issue 5) | release |

### Open

Release 1.0 misses two targets: every clock met on a second seed by the
path report (known issue 1), and the transmit pairs grouped with their
clock (known issue 14); it also carries the receive gearbox hazard of known
issue 15. The second release misses the same two (known issues 13 and 14),
with the committed seed meeting every clock and no other, and runs the edge
clock start-up that corrects the hazard.
The known issues below list what else remains: weaknesses and the figures
that rest on assumptions.

## Known issues

Each entry is a missed target, a failing test, an unbuilt part or a
weakness, with its reason.

1. **Seed margin.** In release 1.0 one seed of four meets every clock by
   the path report, the committed seed 3 with 0.92 ns in hand on core_clk.
   Seed 2 passes nextpnr's own check, but one core_clk endpoint (lane 1's S
   stage) arrives at 10.70 ns against 10.67 once the 0.10 ns data setup
   that nextpnr leaves out is added, so release 1.0 misses the second seed.
   With the drop filter at most one of seeds 1 to 4 meets in the first
   fourteen attempts of the second release (none in eleven of them), and
   taking 3,974 logic cells out of the die (81.1% to 76.4%) did not change
   that (`runs/pnr_closure.rst`, eighteenth to twenty-fourth runs). With the
   segment queues back in distributed RAM (66,078 logic cells, 79.0%), seed
   13 is the only one of seeds 1 to 23 that meets (twenty-fifth run). Most
   of each failing path is routing: single routes of 4 to 9 ns over a few
   columns around congested tiles, while each unit alone keeps a third
   over its clock out of context. Router2's congestion map (seed 3 of
   `9e043fb`) puts 87% of the overused wires left at iteration 40 on the
   lanes' check nets (the masked HCS and CRC-32 trees); taking a level out
   of the S stage's carried-header tree moved the worst endpoints of most
   seeds out of the lanes into staging's burst and lookup decisions, the
   merge's request queues and the counters. Copies of the registers that
   drive whole trees, and synthesis without `-nowidelut`, made routing
   worse on every seed tried, and forming staging's burst terms for both
   candidate entries left none of seeds 1 to 4 meeting, so none of the
   three was kept. A small change to the design moves which seeds meet.
   Boxes for the gearbox reset registers and for the merge stalled the
   placer's legalisation, and the HeAP placer at a peak density of 0.8 left
   more wire and more overuse than the static placer.
2. **Clock skew from nextpnr's model.** The hold check charges each
   endpoint the routed arrival of its clock at the capturing cell less that
   at the launching cell, from `flow/clock_arrival.py`. nextpnr gives every
   clock pip 0.05 ns and the clock buffers nothing, and its global router
   leaves the spine hops without a pip, so the arrivals are bounds on its own
   model, not silicon figures. Where the report names logic as the net's
   driver, the clock's earliest arrival stands in for the launch. The 20
   gearbox reset inputs have no hold figure and are held to the database's
   largest, with half a period in hand.
3. **Request bound by argument.** The lane emits at most 103 requests after
   `request_almost_full` rises. This is a hand argument in `doc/lane.rst`,
   not a proof. In release 1.0 the merge's 128-entry queue had exactly 103
   entries of room, so the bound had no margin. In the second release the
   queue holds 192 entries (at least 167 free when the flag rises) and an
   overflow check runs in every top-level case and in the lane testbench;
   `request_almost_full_burst` emits 82 after the flag, the lane's smoke
   testbench 94. How many that case emits depends on when its requests are
   written (0 to 82 over a window of 550 words), so a latency change could
   weaken it without a failure.
4. **Error capture corners.** No top-level case re-arms the capture while
   the outcomes of one beat are still leaving a lane. The SID and position
   of an error captured then are checked only where the lane marks each
   round's first error, in the lane's unit testbenches and in a
   lane-plus-statistics testbench that writes the re-arm straight onto the
   register bus (`tb_capture_rounds`), whose beat reaches only two rounds.
   No top-level case puts an error or a cut inside a re-arm's decision
   window, so those captures are checked only by model tests, and the 32 KB
   wrap of the position is exercised by a model test only.
5. **Resources over the plan.** In release 1.0, 76% of logic cells placed
   against the plan's 56%, the lanes 29,239 and 29,182 placed cells
   (`flow/draw_placement.py`, seed 3 of the fifteenth run), 17,187 logic
   cells each alone against an estimate of 11,000 LUTs, and the plan's 114
   EBRs. The second release places 66,078 logic cells (79.0%) and takes
   136 EBRs: one drop table per staging unit, four more in statistics for
   the filter counters and seven per lane for the event queue rows. A
   staging unit times at 131.63 MHz on its worst seed of four out of
   context, against the unit's own 140 MHz bar (125 MHz is a third over
   core_clk). Each seed's worst path runs from the drop table's block RAM
   output into the pass decision.
6. **Assumed device facts.** The GDDRX2 setup, hold and output figures are
   taken at their 400 MHz values, the IDDRX2F Q0..Q3 order from public PHY
   code rather than the vendor's waveform, and the ODDRX2F order and PLL
   phase rule from the vendor's simulation model. The DP16KD model's output
   enable and reset behaviour with its output register is assumed; the
   design ties both enables high and both resets low. The transmit
   gearbox's window for the slow clock phase (half an edge clock period) and
   the clock network delays behind its margin are assumed, since the vendor
   publishes neither. The edge clock start-up's step length (8 core cycles)
   and the primitive models' runt threshold (0.5 ns), transfer window (1 ns)
   and quiet time (10 ns) are assumed, and the start-up sequence rests on a
   public DDR3 PHY and a vendor receiver IP guide, not on the technical
   note's reset synchronization section. They are marked in
   `doc/timing_budget.rst` and `doc/ecp5_models.rst`.
7. **Dropped segments.** In release 1.0 a segment the receive FIFO cannot
   take is dropped whole and shows only as a sequence gap of its channel.
   In the second release it is counted in link counter 8 (capture code
   0x28). The receive unit testbenches check the count against the
   segments passed over (four seeds with a planted double count that must
   fail, and 65 of 80 segments passed over with staging stalled). No
   top-level case drives a full FIFO, because the reference model refuses
   such traffic, so the counter and the capture code are not checked
   through the register bus.
8. **Drop filter checks that rest on chance or reach only part of it.** A
   missing write bypass shows in the staging testbench only through the
   random data the simulation model returns on a collision, so each case
   that meets it has an even chance of hiding it (it was caught on eight
   seeds). The sweep's faults are caught only at the first reset, from the
   table's random start. A tail-store write by a gap-only token cannot
   change any lane output, so only a check inside the lane catches it. The
   reference model gives sets where a lookup's cycle against a write
   cannot be known, and the spec-side filter model shares its author with
   the model, so it is only partly independent.
9. **Context store model simplifications.** The context store model
   (`formal/murphi/lane_stores.m`) lines the five stores up on one stream
   of four tokens, walks two channels in a flush instead of eight, and
   leaves out start of burst, gaps and descriptors.
10. **Word FIFO latency seen only by its unit test.** A right word FIFO
    that reads a cycle late, or without the block RAM's output register,
    passes the top-level cases, because the merge's idle fill keeps the next
    word written and the stream only shifts by two words inside training.
    `make tx-fifo-test` (in CI) runs the FIFO dry and catches both.
11. **Boundary checks in Verilator only.** The testbench's unit-boundary
    checks read internal signals and are compiled out of the four-state and
    gate-level runs.
12. **Transmit receiver discards are not shown to be tight.** The
    testbench's receiver drops the last four words before a transmit clock
    stop, as the interface allows. A receiver that dropped five would still
    pass, because the model marks everything near a reset as possibly lost,
    over windows of microseconds.
13. **Second release not closed.** On the second release's netlist
    (`27b06be`) the committed seed 13 meets every clock by the path report
    on every clock (core_clk 100.46 MHz), but none of seeds 14 to 16,
    reported with it, does, where the release asks for the committed seed
    and at least one other, so `make release` does not pack the image; CI
    packs the committed seed and its clock check passes. Seed 15 misses by
    three endpoints in the counters' read data (10.89 ns against 10.67 ns)
    and one in link 1's staging drop decision, seed 16 routes at 83.78 MHz
    (link 3's staging header take, and two deframers on rx_sclk) and the
    router of seed 14 is stopped at the 45-minute limit (see known issue 1).
14. **Transmit pairs not grouped with their clock.** The requirements ask
    that the transmit pairs stay grouped with their clock so that their
    skew can be budgeted. The link needs 20 true LVDS outputs (tx_clk,
    tx_strobe and 18 data pairs), and the right side bonds only 17 A/B
    pairs, the only pads with the LVDS driver, while the emulated LVDS25E
    output is rated for half the pair rate. tx_data[15..17] therefore leave
    the left side (N3, N2 and P1, bank 6) from their own PLL, while tx_clk
    is on the right (J19). Their skew to tx_clk is set by two PLLs and the
    routes between them. The static part is removed only by the MAC
    processor's per-pair bit and word training, and the eye budget of
    `doc/timing_budget.rst` carries an assumed 0.100 ns of extra jitter for
    the left PLL, with 0.697 ns of margin left per pair. The board designer
    must route the three left pairs within the skew range that the MAC
    processor's per-pair training can take up, and the MAC processor
    designer must train each of them on its own and budget the extra 0.100
    ns of jitter, which is not a data sheet figure. The pins are frozen
    since release 1.0, so the rule stays unmet.
15. **Receive gearbox and divider out of step in release 1.0.** A runt
    pulse on a forwarded clock, as a clock stop or restart can leave, could
    put a link's CLKDIVF and one of its IDDRX2F gearboxes out of step.
    Release 1.0 ties ECLKSYNCB STOP and every divider and gearbox RST low,
    so no link reset corrects it, and the requirement that a failed link
    rejoins without a device reset is at risk in that image. The second
    release runs the edge clock start-up at every link release; a pulse too
    short to cut the link is corrected only at the next cut.
16. **Weaknesses of the mends.** The QSPI release path (pin, the hold
    flop's asynchronous set, one gate, the pad enable) is not timed by the
    flow: its 11 ns figure charges 2 ns to each route, against 3.4 ns of
    routing measured on one seed. A transmit-only reset clears the training
    bit's synchronizer asynchronously, so the register bank's status flop
    can go metastable then, although it reads the state before or after.
    Each rejoin takes 0.35 µs longer, inside the model's 4 µs bound.
17. **CRC error limit writes.** The CRC error limit's register crosses
    into each receive domain bit by bit, so an error within a few cycles of
    a CRC_ERROR_LIMIT write can be judged against a mixture of the old and
    new limits, which the reference model refuses and the specification
    leaves open. The model also refuses a limit written at or below the
    running count, which the interface defines (the next error cuts the
    link); only the receive link testbench checks that case.
