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
cases, the lane, transmit word FIFO and host port testbenches, the check
for logic between units, a
whole-design synthesis, place, route and pack on the committed seed with
its timing, crossing and hold checks, and the planted bugs, and ends with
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
an empty HOME, met every clock on seeds 2 and 3, the committed seed 3 among
them, passed every other step and packed the image itself in 19 minutes 41
seconds (`runs/pnr_closure.rst`, sixteenth run). Seeds 1 and 4 missed (see
known issue 1). The RTL, constraints and synthesized netlist are those of
`b36b44e`, and every seed reproduced its frequencies; the flow now also
checks the transmit gearbox phase and hold with the routed clock skew
(`runs/clock_arrival.rst`). `.ci/run` on a clean clone of `df63fa2` with an
empty HOME and no standard input ended `112 passed, 0 failed` with no listed
miss and no check left without a verdict, in 1,215 s
(`runs/verification_release.rst`). The tag `release-1.0` names it.

### Second release, in progress

The second release adds a per-SID drop filter ahead of staging and closes
the image again on the release 1.0 pins. At the head of `main` it has:

* its interface and specification (`doc/interface.rst`, SID drop filter,
  register map and counters; `doc/specification.rst`, Drop filter, core
  reset length and Request queue room), with the reset sweep inside the
  core reset, the write and lookup bypass, skip entries and gap-only
  descriptors;
* the reference model of the filter with 574 model tests, and eleven
  `filter_*` top-level cases written from it;
* the message model with skip entries and gap-only descriptors, which found
  that a burst's decision could carry across a lost end and start of burst
  while no sequence number is expected, now closed in the documents and the
  model (`doc/protocol_models.rst`, `doc/design_review.rst` row 20);
* a request queue of 192 entries with an overflow check in simulation and a
  queue model in the lane testbench, and the case
  `request_almost_full_burst`;
* link counter 8 and capture code 0x28 for segments passed over at a full
  receive FIFO;
* the two lane clean-ups held back from release 1.0 (logic proven equal,
  out of context run 53: 133.03-139.18 MHz on eight seeds);
* a CI check that the LOCATE and IOBUF lines are those of release 1.0
  (`tests/pins/release_1_0_pins.txt`), and a place and route that counts a
  seed as meeting core_clk only when the path report finds no late
  endpoint.

The filter itself is not built in the RTL, the lane does not yet take a
gap-only descriptor, and the testbench does not yet perform the model's
window writes and reads; the nine `filter_*` cases in CI fail and are
listed misses (known issue 8). The netlist at the head of `main` differs
from release 1.0 (request queue, FIFO drop counter, lane clean-ups) and has
not been through a release run; the figures below are release 1.0's unless
a row says otherwise. `.ci/run` on a clean clone of `94660fc` ended
`122 passed, 0 failed` with 10 listed misses (the nine filter cases and the
clock check of known issue 13) in 1,706 s (`runs/verification_release.rst`).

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

| Check | Result | Run |
|---|---|---|
| every clock met on the committed seed and on at least one of the three others | seeds 2 and 3; seed 3 (committed): core_clk 102.54 MHz against 93.76, rx_sclk 154.27-196.58 against 150.01, tx_sclk 234.52, tx_left_sclk 204.62; seed 2: core_clk 94.38, rx_sclk 175.87 at worst (see known issue 1) | release |
| release target packing the committed seed unattended | packed from seed 3 by `make release` (1,556,760 bytes), every other step passing | release |
| edge clocks (seven at 300 MHz) | each reaches only gearboxes, its ECLKSYNCB and its divider, so there is no fabric path to time (checked on the netlist) | release, CI |
| hold | 95,363 endpoints of every seed hold against the Trellis speed-8 hold figures, each charged its routed clock skew (up to 0.334 ns), worst slack +0.159 ns (seed 2), +0.203 ns on seed 3; +0.407 ns without skew (see known issue 2) | release, CI |
| transmit gearbox phase, slow clock against edge clock | 20 of 20 gearboxes within the 1.667 ns window on every seed, worst margin +1.567 ns, offset -0.100 to +0.100 ns (window and clock delays assumed, known issue 6) | release, CI |
| routed clock-domain crossings | 216 crossing endpoints on every seed, counted through the gates in front of each, each into a synchronizer flip-flop, data straight from a flip-flop within the shorter period | release, CI |
| no core_clk path with logic in two units | 0 nets (44 before the unit boundaries) | CI, `runs/cross_unit.rst` |
| lint (`verilator -Wall`, waivers with reasons) | clean | CI |
| reference model tests, own and independent | 393 pass at release 1.0; 574 at `94660fc`, with the drop filter | CI |
| pin plan against the Trellis database, bad LPFs rejected | 67 pass at release 1.0; 71 at `94660fc`, with the check against release 1.0's pins | CI |
| flow checkers on good and bad inputs, and the clock arrival script on a small routed design | 33 pass | CI |
| top-level testbench, cases against the model, with boundary checks | 30 of 30 at release 1.0; at `94660fc` 31 of 31 outside the filter (with `request_almost_full_burst`) and the nine `filter_*` cases as listed misses (known issue 8) | tb-ci |
| host port, register bank and statistics testbench, three seeds, with the capture's SID, position, priority, re-arm and timing; a planted counter fault caught | pass | CI |
| error capture registers against the model | valid, code, channel, SID and stream position equal an allowed capture in 30 of 30 cases and in the 8 full-rate cases (40 of 40 CI cases at `94660fc`); a wrong expectation in each of the five fields fails the check | tb-ci, release |
| protocol counterexamples as top-level cases | 3 of 3 pass (`flush_behind_last_beat`, `release_behind_record`, `partial_frames_hold_pages`) | CI |
| request burst with the merge stopped | 4,096 requests emitted and delivered in order (`request_burst`) | CI |
| lane testbench, 29 cases against the model, and a check that must fail | 29 pass, `rate_line_1`, `rate_replay_1` and `rate_parked_1` at 1.000 beats a cycle; the failing check fails | lane-model-test |
| lane smoke testbench, its four-state replay and 26 planted lane faults | pass, pass, 26 of 26 caught | `tb/unit/lane` |
| planted bugs (LPF frequency, two sign swaps, an inverted reset) | 4 of 4 caught | CI |
| full-rate Verilator cases at 1.2 GB/s | 8 of 8 pass, nothing lost | release |
| worst request latency, 3,000 ns limit | 1,933.1 ns over 81,600 requests (`full_rate_requests`) | release |
| peak staging occupancy, 32 KB per link | 13,312 bytes (`full_rate_occupancy`) | release |
| line coverage of the RTL over the CI cases, bar 90% | 96.7% | release |
| four-state smoke run (Icarus), no unknown control output after reset | pass | release |
| smoke case on the synthesized netlist | pass | release |
| Murphi message, pipeline and context store models, 65 checks with their expected verdicts | pass | release |
| out-of-context timing at a third over each clock | lane 130.82-139.33 on eight seeds (median 135.95), staging 149.6-155.7, aligner 156.5-163.6, receive link rx_sclk 250.63-271.15 and core side 168.49-173.37, merge and transmit word path core_clk 126.76-140.88, tx_sclk 310.27-336.13, tx_left_sclk 236.63-249.00, statistics 143.3-152.3 (three seeds), register bank 178.5-189.9 (four seeds each otherwise) | `runs/ooc_*.rst` |
| resources (synthesis) | 48,208 LUT4, 3,228 CCU2C, 1,048 distributed RAMs, 42,202 FFs, 114 of 208 EBRs; 63,854 logic cells placed (76%) | release |

### Open

No target of the specification is open at release 1.0. The second
release's drop filter is open: specified and modelled, not built (known
issues 8 and 13). The known issues below list what else remains: weaknesses
and the figures that rest on assumptions.

## Known issues

Each entry is a missed target, a failing test, an unbuilt part or a
weakness, with its reason.

1. **Seed margin.** Two seeds of four meet every clock in the fifteenth
   run, and three of eight did on the same netlist in its trial (seeds 2, 3
   and 5). The committed seed 3 has 0.92 ns in hand on core_clk. Seed 2
   passes on nextpnr's figure (94.38 MHz), but the flow's path report, which
   adds the 0.10 ns setup into a flip-flop's data input that nextpnr leaves
   out, finds one endpoint 0.03 ns late. The misses of the other seeds move
   between the lanes' check stages, the aligner, staging, the receive links
   and one transmit gearbox's reset hop. Logic fills 76% of the cells, and
   most of each failing path is routing (lane 1's Z2 on one trial seed had a
   single route of 7.94 ns), so a small change to the design can move which
   seeds meet. A box beside each output gearbox for its reset registers
   stalled the placer's legalisation and was not kept.
2. **Clock skew from nextpnr's model.** The hold check charges each
   endpoint the routed arrival of its clock at the capturing cell less that
   at the launching cell, from `flow/clock_arrival.py`. nextpnr gives every
   clock pip 0.05 ns and the clock buffers nothing, and its global router
   leaves the spine hops without a pip, so the arrivals are bounds on its own
   model, not silicon figures. Where the report names logic as the net's
   driver, the clock's earliest arrival stands in for the launch. The 20
   gearbox reset inputs have no hold figure and are held to the database's
   largest, with half a period in hand.
3. **Request bound by argument.** In release 1.0 the lane emits at most 103
   requests after `request_almost_full` rises, against 103 entries of room
   in the merge's 128-entry queue, so the bound has no margin. It is a hand
   argument in `doc/lane.rst`, not a proof. At the head of `main` the queue
   has 192 entries (at least 167 free when the flag rises) and an overflow
   check; `request_almost_full_burst` emits 82 after the flag, the lane's
   smoke testbench 94. That netlist is not yet released.
4. **Error capture corners.** SID and position read zero if the capture is
   re-armed while the outcomes of one beat are still leaving a lane and the
   error captured is not that beat's first. The interface document does not
   allow this. The host testbench checks the behaviour at the statistics
   unit's ports and no top-level case drives it. No top-level case puts an
   error or a cut inside a re-arm's decision window, so those captures are
   checked only by model tests, and the 32 KB wrap of the position is
   exercised by a model test only.
5. **Resources over the plan.** 76% of logic cells placed against the plan's
   56%, the lanes 29,239 and 29,182 placed cells (`flow/draw_placement.py`,
   seed 3 of the fifteenth run), 17,187 logic cells each alone against an
   estimate of 11,000 LUTs. Staging takes 17 EBRs and
   statistics 14 against the plan's 16 and 12; the left word FIFO is in
   distributed RAM, so the total is the plan's 114.
6. **Assumed device facts.** The GDDRX2 setup, hold and output figures are
   taken at their 400 MHz values, the IDDRX2F Q0..Q3 order from public PHY
   code rather than the vendor's waveform, and the ODDRX2F order and PLL
   phase rule from the vendor's simulation model. The DP16KD model's output
   enable and reset behaviour with its output register is assumed; the
   design ties both enables high and both resets low. The transmit
   gearbox's window for the slow clock phase (half an edge clock period) and
   the clock network delays behind its margin are assumed, since the vendor
   publishes neither. They are marked in `doc/timing_budget.rst` and
   `doc/ecp5_models.rst`.
7. **Dropped segments.** In release 1.0 a segment the receive FIFO cannot
   take is dropped whole and shows only as a sequence gap of its channel. At
   the head of `main` it is counted in link counter 8 (capture code 0x28),
   but no case drives a full FIFO: the reference model refuses such traffic,
   and the receive unit testbench does not check the count.
8. **Per-SID drop filter not built.** Specified and modelled, but the RTL
   (staging filter, table, reset sweep, window, filter counters), the lane's
   gap-only descriptor and the testbench's window accesses are not on
   `main`, so the nine `filter_*` CI cases fail (listed misses in
   `tests/known_misses.txt`) and the two `filter_full_rate_*` cases would
   fail in the release run. The out-of-context staging bar (110% of release
   1.0), the second release's closure and its release run are not done.
13. **Head of `main` not closed.** The request queue, the FIFO drop counter
    and the lane clean-ups change the netlist. Placed on seeds 1 to 4 at
    820cf7c (`runs/pnr_closure.rst`, seventeenth run), it missed core_clk on
    every seed (best 92.57 MHz on seed 3, 3 endpoints late in lane 0's
    checks), while every other clock, hold and the gearbox phase passed.
    CI's place and route of seed 3 therefore fails its clock check, a listed
    miss. Release 1.0 (`df63fa2`) is the closed image, and the second
    release must close again with the filter in.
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
