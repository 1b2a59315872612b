Receive link, out-of-context timing
===================================

``rx_fabric`` holds everything of ``rx_link`` except the pad primitives
(ECLKSYNCB, CLKDIVF and the four IDDRX2F), which an out-of-context run
cannot place. It was synthesized with ``synth_ecp5 -nowidelut`` and placed
and routed alone with ``nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context --placer static``, with rx_sclk constrained to 200 MHz and
core_clk to 125 MHz, a third above their 150 MHz and 93.75 MHz. The run is
``make -C tb/unit/rx ooc SEED=n``, and the clock targets are in
``tb/unit/rx/ooc_clocks.py``.

First run
---------

Both clocks failed::

  ERROR: Max frequency for clock 'core_clk': 105.60 MHz (FAIL at 125.00 MHz)
  ERROR: Max frequency for clock  'rx_sclk': 115.66 MHz (FAIL at 200.00 MHz)

On the core side the block RAM output of the segment FIFO (4.26 ns
clock-to-out) went straight into the entry decode and the cut decision. The
link manager now registers the FIFO output before decoding it, so an entry
arrives two cycles after its read, and it compares the CRC error count with
the limit less one instead of adding to the count first.

On the receive side the header CRC-8, the length adder and the FIFO room
checks fed the select of the 72-bit FIFO write mux. The deframer now walks
each word with the next one as look-ahead, so the word classes and the
header check come from registers. The CRC-16 is split into a data share
taken a cycle early and a state share, the FIFO level and room flags are
registered, payload bytes are packed into four two-byte lanes, and segment
and control entries are registered apart before the write mux.

What is left
------------

The remaining rx_sclk paths all lie inside the shared ``async_fifo``. Its
full flag is computed every cycle from the synchronized Gray read pointer
through a Gray-to-binary chain and a subtraction, and gates the block RAM
byte enables::

  Info:   ../../../rtl/common/async_fifo.sv:60.24-60.61
  Info:      setup  0.20  5.83 Source segment_fifo.memory.0.0.ADA2

Its empty flag has the same structure on the core side. A copy of the FIFO
in which both converted pointers are registered (one cycle more pointer
lag, so full and empty stay conservative) meets both targets on four
seeds, and the smoke test passes with it. The common FIFO was not changed.

.. table:: Maximum frequency, MHz

   ==== ================ ================ ==========================
   Seed core_clk, FIFO   rx_sclk, FIFO    core_clk / rx_sclk, FIFO
        as committed     as committed     with registered pointers
   ==== ================ ================ ==========================
   1    140.41           171.44 (fail)    174.28 / 211.10
   2    131.23           166.03 (fail)    171.97 / 218.01
   3    146.43           158.45 (fail)    174.28 / 209.78
   4    not run          not run          176.15 / 218.67
   ==== ================ ================ ==========================

With the committed FIFO the link meets its own 150 MHz and 93.75 MHz but
not the margin of a third. Cross-domain paths are reported and not
constrained (core_clk to rx_sclk 1.94 ns, rx_sclk to core_clk 1.12 ns on
seed 1). They are the reset request into ``cross_reset`` and the Gray
pointers into their synchronizers.

Registered outputs and a shorter walk
-------------------------------------

In the full design rx_sclk reached 123 to 171 MHz, and the worst receive
paths ran from the word register of ``rx_align`` through about six look-up
tables of the deframer (segment entry, control trigger, header check),
spread over 6 ns of routing. The core side also had to follow the unit
boundary rule: every core_clk output of ``rx_link`` now comes from a
register.

On the core side the link manager moves its buffer head into an output
register, which staging sees as ``out_valid`` and ``out_entry``. The
register loads when it is empty or staging's ``in_ready`` takes its entry.
The flush marker counts as passed on once it sits in that register, since
``flush_done`` can only follow its transfer. ``link_up`` and
``clock_present`` are registered, one cycle later than before.

In the deframer:

* The walk looks two words ahead of the input. The word classes, the length
  check and the data shares of the header CRC-8, the header check byte and
  the payload CRC-16 are registered from the input a cycle before the word
  reaches the walk, so the header CRC is a state share XOR a register.
* ``active`` (trained and not lost) is a register of its own.
* Control entries (sync error counts, header errors, loss) are first
  registered as events and gathered in pending registers, which are written
  only in states that write no segment entry. The decision no longer waits
  for the segment write of the same cycle. A batch is flushed once its count
  reaches 16, so an entry carries 16 or 17 sync errors.
* The payload CRC compare of an END entry is registered beside the entry and
  put in at the second write stage.

In ``rx_align`` the idle and marker matches of each offset are registered
with their window, and the run and offset logic works a cycle behind them.
The deskew decision is taken a cycle after the last marker of a block from
registered ages and flags. In the unit testbench (seed 1) a link now comes
up 83 to 92 words after its reset is released, against 80 to 91, and an END
entry reaches the segment FIFO at most 10.1 words after the segment's last
bit, against 8.1. The cut rule for a stopped clock allows 32.

``flow/ooc/logic_levels.py`` counts look-up levels between registers of one
clock in the synthesized netlist, and ``make -C tb/unit/rx levels`` fails
above four. Before the change it reports::

  rx_sclk: 1632 register inputs, deepest 5 levels
    levels: 0: 893, 1: 141, 2: 134, 3: 226, 4: 114, 5: 124
  logic_levels: 5 levels against a limit of 4

and after it::

  rx_sclk: 1929 register inputs, deepest 4 levels
    levels: 0: 1135, 1: 247, 2: 269, 3: 202, 4: 76

The 76 inputs at four levels include the CRC-16 data share, fed from the
word register of ``rx_align``, the deframer's ``active`` register and the
alignment's block agreement flag. The mapper leaves them at four because
nothing deeper is left to shorten.

.. table:: Maximum frequency after the change, MHz, targets 125 and 200

   ==== ======== =======
   Seed core_clk rx_sclk
   ==== ======== =======
   1    185.01   240.56
   2    178.06   238.66
   3    190.29   241.37
   4    183.92   241.96
   ==== ======== =======

The four seeds were run side by side from one synthesis with ``make -C
tb/unit/rx ooc``. The run before the change reached 214.82 MHz on rx_sclk on
seed 1. A first run with only the deframer changed reached 196.62 MHz on
seed 1 and failed, with the same ``async_fifo`` path as the worst and the
alignment's five-level paths still in place. The worst
rx_sclk path is now inside ``async_fifo``, from the write pointer through
the full flag and write enable into the block RAM (four look-up tables,
1.32 ns of logic and 2.87 ns of routing on seed 2). The worst core_clk path
runs from the manager's state through the read decision and the FIFO's empty
flag into the block RAM read enable.

Run at the release of beb18eb
-----------------------------

The table above was made before the link had its unit boundary registers,
its reset copies and the registered full flag of ``async_fifo``, and no
later run of the link alone was recorded. The link was run again on four
seeds at commit beb18eb, in which the aligner takes its own copy of the
link reset, and at commit 340770f just before it, with the same targets.

.. table:: Maximum frequency, MHz, targets 125 and 200

   ==== ================= =================
   Seed 340770f           beb18eb
        core_clk rx_sclk  core_clk rx_sclk
   ==== ================= =================
   1    173.67   191.86   173.22   189.79
   2    175.35   183.08   171.23   212.00
   3    177.65   198.10   180.41   208.68
   4    167.90   213.13   175.47   190.33
   ==== ================= =================

core_clk keeps its margin, but rx_sclk misses 200 MHz on three seeds before
the reset copy and on two after it, so the margin of a third over 150 MHz
is not met. The worst rx_sclk path of seeds 1 and 4 runs in
``async_fifo`` from the write pointer through the decoded read pointer and
the level subtraction into the write step register (1.99 ns of logic and
3.28 ns of routing, 5.27 ns of 5.00). Inside the whole design rx_sclk meets
150 MHz on seeds 1 to 3 with 11 to 45 MHz in hand (``runs/pnr_closure.rst``,
twelfth run). The link takes 1,491 TRELLIS_COMB and 1,128 TRELLIS_FF out of
context at beb18eb.

Run at 6d55ae7
--------------

The path above compared the next gray code, an increment of the write
pointer away, with the full code after the write enable had picked it. The
FIFO now keeps the gray code one step on in a register and compares both
codes with the full code, and the write enable picks between the two
results. The deframer also takes its own copy of the link reset.

.. table:: Maximum frequency, MHz, commit 6d55ae7, targets 125 and 200

   ==== ======== =======
   Seed core_clk rx_sclk
   ==== ======== =======
   1    168.49   265.75
   2    172.89   250.63
   3    173.37   271.15
   4    171.73   261.10
   ==== ======== =======

Every seed now meets both targets. The worst rx_sclk path of seed 1 starts
at the aligner's word register and that of seed 2 at the FIFO's read
pointer synchronizer, each under 4 ns. The link takes 1,506 TRELLIS_COMB
and 1,139 TRELLIS_FF out of context.

Sync errors at the end of a run and the edge clock start-up
-----------------------------------------------------------

Commit 3fc5c60 sends a pending sync error count when its run of unexpected
words ends at an idle or marker word, and commit f0dd534 adds the edge
clock start-up to the link manager: a five-bit step count, its flag and the
``edge_stop`` and ``edge_reset`` registers. Both changes were run out of
context together on four seeds with the targets above, from one synthesis,
beside commit ac9d3d7 before them.

.. table:: Maximum frequency, MHz, targets 125 and 200

   ==== ================= =================
   Seed ac9d3d7           f0dd534
        core_clk rx_sclk  core_clk rx_sclk
   ==== ================= =================
   1    176.03   250.13   175.47   265.75
   2    171.12   239.98   175.19   262.47
   3    181.75   246.18   177.62   269.61
   4    176.58   260.89   177.21   250.38
   ==== ================= =================

Every seed meets both targets at both commits. ``rx_fabric`` takes 1,610
TRELLIS_COMB and 1,213 TRELLIS_FF against 1,583 and 1,205. ``make -C
tb/unit/rx levels`` reports 4 levels at f0dd534 and 5 at ac9d3d7, where
the 10 inputs at five levels lie in the payload CRC share, the segment
entry and the FIFO level. Neither change touches them, so the difference
comes from the mapper.

The start-up registers drive only the pad primitives, which this run
leaves out, so they were judged in the whole design (``make synth`` and
``make pnr`` on seeds 1 to 4). nextpnr-ecp5 0.11 reports the four IDDRX2F
resets of a link as IOLOGIC LSR endpoints of rx_sclk[n] launched by
core_clk, and CLKDIVF RST and ECLKSYNCB STOP as asynchronous endpoints
(``<async>``). It times none of them. Run on seed 3's routed report, the
crossing check of ac9d3d7 failed the 16 gearbox resets as crossings into no
synchronizer and did not see the other eight::

  check_crossings: 232 crossing endpoints, 16 failing

The check now takes all 24 as the edge clock start-up. On seed 3::

  core_clk -> asynchronous: edge clock start-up, 4 CLKDIVF RST, 4 ECLKSYNCB STOP,
    worst routed delay 4.73 ns against 10.67 ns (g_link[2].receive.edge_reset)
  check_crossings: 216 crossing endpoints and 24 edge clock start-up endpoints, 0 failing

The hold check listed the 24 as not held and passed on 100,381 endpoints.
Seed 3 met every rx_sclk (175.50 to 189.65 MHz), tx_sclk (179.44) and
tx_left_sclk (215.56) but missed core_clk at 88.54 MHz, with two late
endpoints inside the lanes' check stages, as seeds 2 and 3 of the
twenty-first run did.

The routers of seeds 1, 2 and 4 did not converge and were stopped at the
45-minute limit. Their overused wires fell to 261, 36 and 458 (iterations
28, 68 and 31) and had risen to 15,188, 8,580 and 11,635 when they were
stopped. A first run of seed 1 ended at iteration 81 with no message in its
log, and a second run of the same seed went on past that point. What ended
the first was not found. No seed met every clock, so this netlist does not yet keep the
committed seed, and whether the start-up's 8 long routes from the link
managers to the pins add to the congestion was not separated from the
ordinary change of placement that any netlist change brings.

Resources
---------

.. table:: ``rx_link`` after ``synth_ecp5 -nowidelut``, one link

   ================ ====== =====
   Cell             Before After
   ================ ====== =====
   LUT4             1004   1050
   CCU2C            111    111
   TRELLIS_DPR16X4  18     18
   TRELLIS_FF       869    1122
   DP16KD           2      2
   IDDRX2F          4      4
   CLKDIVF          1      1
   ECLKSYNCB        1      1
   ================ ====== =====

Placed out of context, ``rx_fabric`` takes 1,481 TRELLIS_COMB, 1,122
TRELLIS_FF, 18 TRELLIS_RAMW and 2 DP16KD. The extra flip-flops are the
output register (71), the second look-ahead word with its shares and the
registered windows of the bit alignment.

Not checked here: the IDDRX2F to fabric paths and the edge clock tree,
which only the full design with its pins can time, and hold, which the
full place and route reports.

Counts apart from the segment FIFO
----------------------------------

Header errors, segments passed over at a full FIFO and sync errors used to
cross in control entries, which the deframer wrote only when the FIFO had 8
free entries and no segment entry was being written. While staging stood
still the FIFO stayed full, so the counts waited in the deframer, and a
written entry waited behind segments. A cut resets the link's domain and
discards the FIFO, so every count still waiting was lost. Commit fb3db9d
sends the four link counts as Gray codes through ``sync_bit`` instead, and
moves the CRC error limit into the deframer, which stops its walk at the
limit as at alignment loss. The only control entry left is the cut, and the
FIFO entry is 71 bits. Commit 35773ce has the link manager take count steps
in RUN only.

A copy of the unit testbench, not committed, read the counts while staging
held the stream with the FIFO full, and after a clock stop in that state.
At fe95ce5 the sync errors stayed at their value from before the stall
(372 against 384 to 423 expected on seed 1) until the FIFO drained, and
two or three FIFO entries were discarded at the cut. At 35773ce every read
matched on seeds 1 to 4. The same copy cut the link at the limit on a
header error and on two payload errors, each followed at once by
unexpected words, and passed at both commits. With the deframer's exclusion
of the word after a payload error removed, it read two sync errors too
many. At fb3db9d, which took steps until HOLD, four unexpected words sent
while the clock-stop cut still waited for staging were counted, on every
seed.

.. table:: Maximum frequency, MHz, targets 125 and 200

   ==== ================= ================= =================
   Seed fe95ce5           fb3db9d           35773ce
        core_clk rx_sclk  core_clk rx_sclk  core_clk rx_sclk
   ==== ================= ================= =================
   1    175.47   265.75   192.64   246.91   192.27   257.20
   2    175.19   262.47   190.15   257.53   194.33   261.51
   3    177.62   269.61   188.68   265.67   195.35   261.10
   4    177.21   250.38   195.39   259.61   189.25   261.92
   ==== ================= ================= =================

Every seed meets both targets. core_clk gains because the entry decode and
the limit compare have left the link manager. At 35773ce the worst rx_sclk
path of seeds 1 and 4 runs from the deframer's write enable into the FIFO's
full flag, that of seed 2 inside the deframer's walk registers and that of
seed 3 inside the aligner. At fe95ce5 they lay in the aligner (seeds 1 and
4) and in the walk registers (seeds 2 and 3).

The segment entry path keeps its logic. Counted by source block in the
synthesized netlist, the write stage has 8 data inputs at four look-up
levels at both commits (8 bits of the packed payload), and the 70 bits of
the write data that passed through the control entry mux now come straight
from registers. At 35773ce a ninth input reaches four levels, the payload
CRC compare, whose logic did not change and which sat at three levels at
fb3db9d. The write stage's latest routed arrival over the four seeds is
3.42 to 3.66 ns against 3.34 to 3.69 ns. ``make -C tb/unit/rx levels``
reports 4 levels at both commits.

.. table:: Resources, one link

   ===================================== ======= =======
   Cell                                  fe95ce5 35773ce
   ===================================== ======= =======
   LUT4, ``rx_link`` synthesized          1,118   1,008
   CCU2C, ``rx_link`` synthesized         135     115
   TRELLIS_FF, ``rx_link`` synthesized    1,213   1,200
   TRELLIS_COMB, ``rx_fabric`` placed     1,610   1,460
   TRELLIS_FF, ``rx_fabric`` placed       1,213   1,200
   ===================================== ======= =======

The whole design synthesizes to 50,157 LUT4, 3,392 CCU2C and 43,669
TRELLIS_FF against 50,577, 3,460 and 43,721. Placed at fb3db9d on seed 2,
it takes 67,255 of the 83,640 logic cells (80.4%) against 67,851 (81.1%)
in the twenty-second run of the whole design. Its router did not converge
and was stopped at the 45-minute limit, its overused wires down to 1,463
at iteration 16 and back up to 7,900 at iteration 50, so no routed figure,
crossing check or hold check of the whole design was made. The other seeds
were not run.

``flow/check_crossings.py``, run on each seed's routed report with the
synthesized ``rx_fabric`` in place of the whole design, passes 48 crossing
endpoints against 31 at fe95ce5. On seed 1::

  core_clk -> rx_sclk: 19 endpoints, worst routed delay 1.14 ns against 5.00 ns
  rx_sclk -> core_clk: 21 endpoints, worst routed delay 1.18 ns against 5.00 ns
  core_clk -> rx_sclk: 8 asynchronous reset inputs of synchronizers

The 17 new endpoints of each link are the 9 bits of the counts and the 8 of
CRC_ERROR_LIMIT, so the whole design should have 68 more.

The stop flag's crossing
------------------------

The deframer's ``stopped`` flag crosses to the link manager through one
more ``sync_bit``, so that a stop at alignment loss or at the CRC error
limit is counted as a cut when it is decided. ``make -C tb/unit/rx ooc``
on seeds 1 to 4 at commit 1c3cdaa gave core_clk 194.93, 194.89, 191.46 and
187.72 MHz and rx_sclk 271.52, 265.11, 267.24 and 267.24 MHz, against 125
and 200. The crossing check was not run on these out-of-context reports; in
the whole design it passes 288 endpoints on seeds 2 to 4.
