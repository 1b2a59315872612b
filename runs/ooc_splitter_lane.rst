Splitter lane, out-of-context timing
====================================

``splitter_lane`` and its submodules were synthesized with::

  yosys -p "read_slang rtl/pkg/splitter_pkg.sv rtl/lane/*.sv; synth_ecp5 -nowidelut -top splitter_lane -json build/lane/lane.json"

and placed and routed alone with::

  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json build/lane/lane.json --freq 125 --placer static --seed n

core_clk was constrained to 125 MHz, a third above 93.75 MHz. From run 4 on,
several seeds ran side by side. The logs are in ``build/lane`` as
``pnr_<run>_<seed>.log``.

Results
-------

.. table:: Deciding runs (cell counts after packing)

   ===== ================================== ====== ====== ===== ==== ===================================================
   Run   core_clk (MHz), seeds 1 to 4       COMB   FF     RAMW  EBR  Worst path of the first seed
   ===== ================================== ====== ====== ===== ==== ===================================================
   1     70.68                              15,372 8,285  121   0    Z2 channel-known flag to the frame store write
   2     105.92                             14,621 9,493  119   0    X3 token to the header-end limit mask
   3     109.69                             13,703 9,523  119   0    X4 token to the remaining-bytes compare
   4     111.04, 124.63                     13,752 9,523  119   0    Z2 restart flag to the descriptor register
   5     125.87, 119.47, 108.86             13,743 9,760  119   0    issue rewind flag to the marker flag
   6     127.52, 119.52, 121.26             13,922 9,884  118   0    S residue state to the residue store write
   7     118.51, 120.80, 121.29             13,967 9,896  119   0    Z2 restart flag to the frame store write
   8     123.76, 115.11, 115.41, 123.09     14,019 9,911  123   0    S residue state to itself
   9     126.77, 124.10, 121.02, 118.02     14,191 10,127 123   0    walk carry table to the walk context write
   10    127.31, 126.33, 129.82, 126.09     14,262 10,187 123   0    X4 slot number to the PDU start register
   11    127.78, 126.02, 125.74, 129.00     14,537 10,189 148   0    event queue rank total to the queue memory
   12    112.28, 128.34, 127.13, 129.63     14,443 10,061 148   0    S write flag through the store read to the masks
   13    124.15, 128.12, 121.09, 124.01     14,455 10,062 148   0    event queue rank total to the queue memory
   14    127.23, 122.52, 126.68, 114.55     14,333 10,165 148   0    issue last beat to the beat counter enable
   15    123.90, 125.00, 120.92, 118.82     14,331 10,169 148   0    S residue state to itself
   16    128.92, 123.26, 131.68, 133.16     14,316 10,085 148   0    W spot to the walk context write
   17    127.71, 126.76, 132.07, 122.58     14,465 10,202 148   0    W spot to the walk context write
   18    104.52, 121.07, 105.63, 111.38     14,649 10,365 148   0    event queue count through the hold into the port queue
   19    99.56, 118.62, 108.17, 118.84      14,572 10,368 148   0    X3 token through the S store read to the header masks
   20    124.46, 133.56, 109.99, 118.62     15,394 10,410 148   0    S next state to the precomputed header masks
   21    130.06, 129.32, 131.15, 118.08     15,221 10,411 148   0    B token to the landing flags (seed 4)
   22    134.21, 135.72, 135.69, 133.98     15,203 10,422 148   0    S residue state to the pending residue register
   23    134.21, 134.12, 135.69, 133.98     15,203 10,422 148   0    S residue state to the pending residue register
   24    134.16, 138.43, 140.98, 126.97     15,502 10,563 148   0    W spot through the table selection to the W position
   25    138.83, 132.94, 133.71, 131.48     15,469 10,563 148   0    W state through the selection to the W spot
   26    132.28, 140.35, 129.92, 138.33     15,476 10,566 148   0    W state through the selection to the W spot
   27    101.22, 95.03, 98.95, 97.90        16,864 11,226 208   0    history read address through the history to a replay length
   28    129.28, 135.83, 135.12, 127.39     16,800 11,263 208   0    replay length to the replayed queue entry
   29    126.42, 119.95, 118.23, 129.47     16,762 11,324 208   0    ready register through the taken link to the queue entry
   30    132.29, 100.97, 131.30, 135.70     16,835 11,324 208   0    replay part flag to the history write enable
   31    131.89, 135.12, 133.69, 125.42     16,866 11,325 212   0    Z1 slot verdicts to the packed request flags
   32    107.85, 101.86, 110.82, 105.92     16,361 11,405 164   2    history block RAM read to the replay's next entry
   33    138.89, 145.41, 139.16, 134.73     16,886 11,384 222   0    S remaining-header masks to the residue state
   34    137.32, 131.79, 124.52, 124.91     16,878 11,385 222   0    W state through the selection to the W spot
   35    134.61, 143.76, 127.37, 139.16     16,873 11,398 222   0    S residue state to itself
   36    135.50, 128.39, 125.85, 143.97     16,883 11,465 222   0    W state through the selection to the W spot
   37    138.27, 119.35, 143.72, 145.67     16,872 11,465 222   0    X4 slot check to the slot carry register
   38    143.68, 133.69, 136.18, 136.20     17,259 11,768 230   0    X4 check end to the slot carry register
   39    125.23, 135.41, 137.85, 134.14     15,994 11,011 166   0    Z2 store read through the state to the row valid flag
   40    132.75, 140.21, 138.35, 141.30     15,989 11,011 166   0    event queue rank total to the ranked row
   ===== ================================== ====== ====== ===== ==== ===================================================

Before run 1 the lane tried every start position from six bytes before the
beat (22 positions, with no rewind beat). Its synthesis alone took 23,278
LUT4, 1,441 CCU2C and 12,759 FFs, so it was not placed. The lane now tries 16
positions and walks a rewind beat ahead of a continuing segment that starts
in the first six bytes of a beat (see ``doc/lane.rst``).

Run 1
-----

::

  ERROR: Max frequency for clock 'core_clk': 70.68 MHz (FAIL at 125.00 MHz)
  clk-to-q  0.40  0.40 Source emit.known_q_LUT4_D_C_TRELLIS_FF_Q.Q
  setup     0.00 14.15 Source emit.state_store.0.8$DPRAM_COMB3.WD
  3.10 ns logic, 11.05 ns routing

The frame decisions ran from the channel's loaded state through the slot
verdicts, in order, to the next state and the store write in one cycle. The
slot verdicts now come from Z1, a cycle ahead of the state, as a plan for
the beat (whether it stops, opens, skips, and what the last header does once
its HCS passes). Z2 only applies the plan to the state, and which of the
three loads applies is decided a cycle early.

Runs 2 and 3
------------

::

  ERROR: Max frequency for clock 'core_clk': 105.92 MHz (FAIL at 125.00 MHz)
  clk-to-q  0.40  0.40 Source checks.token_3_TRELLIS_FF_Q_8.Q
  setup     0.29  9.44 Source checks.end_before_4_TRELLIS_FF_Q_2.LSR

  ERROR: Max frequency for clock 'core_clk': 109.69 MHz (FAIL at 125.00 MHz)
  clk-to-q  0.40  0.40 Source checks.token_4_TRELLIS_FF_Q_1.Q
  setup     0.00  9.12 Source checks.remaining_below_TRELLIS_FF_Q_14.DI

The check masks (bytes below a header's end, bytes up to the segment's end
in the beat) were shifts and subtractions on the carry chain. They are now
looked up in constant tables of byte masks (``offsets_below``,
``offsets_from`` and ``offsets_up_to`` in ``lane_pkg``). The masks of a
header carried into the next beat are formed from its remaining length when
the residue state is loaded, a cycle before they are used.

Runs 4 to 9
-----------

::

  ERROR: Max frequency for clock 'core_clk': 124.63 MHz (FAIL at 125.00 MHz)
  clk-to-q  0.40  0.40 Source emit.restart_LUT4_D_Z_LUT4_Z_1_B_TRELLIS_FF_Q_1.Q
  setup     0.00  8.02 Source emit.desc_TRELLIS_FF_Q_6.DI

  Info: Max frequency for clock 'core_clk': 126.77 MHz (PASS at 125.00 MHz)
  ERROR: Max frequency for clock 'core_clk': 118.02 MHz (FAIL at 125.00 MHz)

From here one seed often passed and another failed, and the worst path
moved between the issue stage, the residue stage S, the frame state Z2 and
the walk W. The changes of these runs were small and are listed together.

* The releases and the descriptor output moved to a stage of their own (Z3)
  with two flags per channel in their own context.
* The writes of the walk, residue and frame contexts are registered, and a
  read of the entry being written takes the registered value.
* The residue stage's load choice and its step bits (advance by a beat or
  not, transparent or not) are formed a cycle early.
* Z2 forms the state as if the carried frame went on and closes it when its
  header stopped the walk, so the stop decision stays off the field
  selects.
* The walk context stores the next start's spot relative to the first beat
  the channel's next segment walks, so loading it needs no compare.

Run 10
------

Every seed passed::

  Info: Max frequency for clock 'core_clk': 127.31 MHz (PASS at 125.00 MHz)
  Info: Max frequency for clock 'core_clk': 126.33 MHz (PASS at 125.00 MHz)
  Info: Max frequency for clock 'core_clk': 129.82 MHz (PASS at 125.00 MHz)
  Info: Max frequency for clock 'core_clk': 126.09 MHz (PASS at 125.00 MHz)

The worst paths were in X4 (the last slot number to the PDU start, 7.86 ns)
and in the event queue (the ranks into the queue memory, and the queue count
through the arbiter's hold into the marker flag, 7.92 ns).

Runs 11 to 17
-------------

Runs 11 and 12 checked that timing held after changes for function.

* Run 11: the RTL was made to compile in Icarus, the piggybacked SID of a
  frame split over segments is now filled even when the next segment's head
  beat starts frames of its own, and the event queue holds 32 rows instead
  of 16 (see ``doc/lane.rst``, Decisions).
* Run 12: requests leave from Z2, a cycle earlier, so a request leaves 19
  cycles after the read of the beat holding its HCS, within the 0.20 µs of
  the interface document. The slot requests are packed in Z1.
  ``flush_done`` goes through the event queue so that it follows the link's
  last outcomes.

Seed 1 of run 12 failed in S, from the registered write flag through the
forwarding compare, the store read and the mask tables of a carried header::

  ERROR: Max frequency for clock 'core_clk': 112.28 MHz (FAIL at 125.00 MHz)
  clk-to-q  0.40  0.40 Source checks.pending_write_TRELLIS_FF_Q.Q
  setup     0.00  8.91 Source checks.remaining_hot_TRELLIS_FF_Q_7.DI
  1.84 ns logic, 7.07 ns routing

Runs 13 to 17 shortened the paths that failed:

* Run 13: the forwarding choice of S is made a cycle early.
* Run 14: the ranked row of the event queue is registered before the queue
  memory, and the byte mask of the segment for the CRC-32 contributions is
  formed in X2.
* Run 15: S reads its store a cycle ahead. Yosys moved that register to the
  read address, so the store read stayed in the path.
* Run 16: the mask of a PDU starting behind the last slot is selected in X3,
  so X4 sums one mask instead of choosing among three.
* Run 17: S forms the masks of a carried header (``remaining_hot``,
  ``remaining_below``) from the entry it reads a cycle ahead, so neither
  the store read nor the mask tables are left in the cycle that loads it.

Run 17 was the final version until the ports were registered. Four more seeds
gave::

  Info: Max frequency for clock 'core_clk': 129.79 MHz (PASS at 125.00 MHz)
  ERROR: Max frequency for clock 'core_clk': 123.06 MHz (FAIL at 125.00 MHz)
  ERROR: Max frequency for clock 'core_clk': 122.68 MHz (FAIL at 125.00 MHz)
  Info: Max frequency for clock 'core_clk': 128.45 MHz (PASS at 125.00 MHz)

So five of eight seeds pass, and the worst reaches 122.58 MHz, 8.16 ns
against the 10.67 ns of 93.75 MHz. The failing paths are the S residue loop
(the CRC-32 step of the residue back into itself), the walk context write
from the walk's spot and the hop composition in D, each four or five LUTs
with more than 6 ns of routing::

  clk-to-q  0.40  0.40 Source checks.state_TRELLIS_FF_Q_34.Q
  setup     0.00  8.16 Source checks.state_TRELLIS_FF_Q_37.DI
  2.02 ns logic, 6.14 ns routing

The residue loop has to step a 32-bit register by 16 bytes (a matrix of XORs)
and choose among the carried, new and pending values every cycle, so it
cannot lose more levels without a second cycle per beat. The remaining
failures depend on placement, and the lane was left there until its ports
were registered.

Runs 18 to 23
-------------

The specification's unit boundaries require every lane output to leave from a
flip-flop. Before run 18, ``read_en`` and ``segment_ready`` were look-up
tables fed by the arbiter state, the almost-full flags and the event queue
count. Run 18 registered them. ``segment_ready`` is decided a cycle ahead and
the taken descriptor waits in a two-entry queue, and the beat read goes to
staging from registers one cycle after T issues it, with the token delayed to
match. The model-driven lane testbench gave the same results before and after
(23 of 25 cases, the same two listed misses, 0.974 beats a cycle on
``rate_line_1``, 19 cycles from read to request).

The new port queue put the event queue count, the hold and the pop into the
queue's write enables::

  clk-to-q  0.40  0.40 Source event_queue.read_pointer_TRELLIS_FF_Q_1.Q
  setup     0.00  9.57 Source issue.queued_TRELLIS_FF_Q_62.DI
  2.23 ns logic, 7.33 ns routing

* Run 19: the port queue has a write and a read slot, so the write no longer
  depends on the pop, and the event queue's backlog flag is a register.
* Run 20: the S store is read through an address register of its own, with the
  choice of the registered write made a cycle early, and the W context write
  takes whether each table exit lands in the next segment's first beat from a
  per-spot table instead of comparing after the selection. Masks of the
  pending residue formed on the write side moved the worst path into S and were
  taken out again in run 21.
* Run 21: the Z2 store read address and its write choice are registers set a
  cycle early, and the landing flags are composed in B and D beside the exit
  positions. Seed 4 failed on the resume beat subtraction in front of that
  compare::

    clk-to-q  0.40  0.40 Source compose.token_1_TRELLIS_FF_Q_27.Q
    setup     0.00  8.47 Source compose.lands_d_TRELLIS_FF_Q_9.DI
    2.56 ns logic, 5.91 ns routing

* Run 22: the resume beat is a register.
* Run 23: the ready register's look-ahead reads one bit of the next queue
  head instead of the whole entry, with the same logic.

Every seed of runs 22 and 23 passed. The worst paths take 7.37 to 7.46 ns, in
S (the residue state through its next value), in X2 (the header fields to the
check masks) and in D (the hop composition)::

  Info: Max frequency for clock 'core_clk': 134.21 MHz (PASS at 125.00 MHz)
  Info: Max frequency for clock 'core_clk': 134.12 MHz (PASS at 125.00 MHz)
  Info: Max frequency for clock 'core_clk': 135.69 MHz (PASS at 125.00 MHz)
  Info: Max frequency for clock 'core_clk': 133.98 MHz (PASS at 125.00 MHz)

  clk-to-q  0.40  0.40 Source checks.state_TRELLIS_FF_Q_47.Q
  setup     0.00  7.45 Source checks.pending_residue_TRELLIS_FF_Q_46.DI
  1.84 ns logic, 5.62 ns routing

.. table:: Before and after the registered ports

   ============================ ================================ ===============================
   Figure                       Run 17                           Run 23
   ============================ ================================ ===============================
   core_clk, seeds 1 to 4       127.71, 126.76, 132.07, 122.58   134.21, 134.12, 135.69, 133.98
   LUT4, CCU2C (synthesis)      12,063, 520                      12,753, 534
   FFs, DPR16X4                 10,202, 148                      10,422, 148
   outputs from flip-flops      235 of 239 bits                  239 of 239 bits
   ============================ ================================ ===============================

Runs 24 to 26
-------------

Inside the whole design the lane is spread over half the die, and core_clk
missed 93.75 MHz on three of four seeds by a little. The lane's late endpoints
there were the landing flags of D (``compose.lands_d``, 11.66 ns of the 10.67
ns cycle on one seed), the S residue state reached from its step bits, and the
pending residue register behind the S next state. Runs 24 to 26 shortened
these without changing a port, a latency or the throughput. Their netlists
and logs are in ``build/lane4``.

* Run 24: A3 compares the exit of every start with the next walked beat and
  with the resume beat, on a registered copy of the next beat number and a
  registered resume beat, so B only composes registered flags. In S, whether
  the residue steps by a beat, is kept, or takes a slot's or a carried
  header's value is decided into registers set with the state, and each
  residue bit is one XOR of the gated beat matrix and the gated values. The
  remaining length of a header carried on by the last slot, and its masks for
  either step of the next beat, are formed in X4, and which step applies is a
  register.
* Run 25: the W state registers repeat the table selection with the load
  gate on every term, instead of waiting for the selected position that also
  goes to the checks and the context write.
* Run 26: X1 forms every slot's start plus six, so X2 forms the header end
  with one addition.

The trace of every port written by ``tb/unit/lane/run.sh`` is identical, cycle
by cycle, for run 23 and for each of runs 24 to 26. The model-driven lane
testbench gives the same 23 passes and the same two listed misses
(``length_elen_over_len`` and ``rate_line_1``) on runs 24 and 26, and on run
26 the two misses print the same error lines as on run 23.
``tb/unit/lane/mutants.py`` has three more bugs for the new logic (the residue
loop not stepped, the exit of a start not taken always landing, the slot step
ignoring a rewind beat), and run 26 catches all 21.

Yosys maps the lane to at most eight LUT levels between flip-flops, and abc
lets every cone use that depth, so the levels of the three paths fell less
than their logic did. The deepest cone into each group of flip-flops, counted
on the synthesized netlist:

.. table:: LUT levels before and after

   ================================== ====== ======
   Flip-flops                         Run 23 Run 26
   ================================== ====== ======
   D landing flags (``lands_d``)      8      5
   S residue state                    8      8
   S pending residue                  8      7
   W position and spot                7      6
   ================================== ====== ======

Out of context, the worst paths of run 26 are the W loop (seeds 1 and 3, 7.56
and 7.70 ns), the X3 header end to the PDU start spot (seed 2) and the event
queue's rank total (seed 4)::

  Info: Max frequency for clock 'core_clk': 132.28 MHz (PASS at 125.00 MHz)
  Info: Max frequency for clock 'core_clk': 140.35 MHz (PASS at 125.00 MHz)
  Info: Max frequency for clock 'core_clk': 129.92 MHz (PASS at 125.00 MHz)
  Info: Max frequency for clock 'core_clk': 138.33 MHz (PASS at 125.00 MHz)

  clk-to-q  0.40  0.40 Source walk.walk_store.0.4_DO_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI.Q
  setup     0.00  7.70 Source walk.hot_q_TRELLIS_FF_Q_2.DI
  1.84 ns logic, 5.86 ns routing

None of the three paths is the worst path of any seed of runs 24 to 26, but
the worst seed of each run is no better than that of run 23, and 140 MHz was
reached on one seed of four. Between runs 24 and 26 the worst path moved
between W, X2, X3, Z1 and the event queue, and 4.6 to 6.2 ns of each 7.1 to
7.9 ns worst path was routing, so the spread between seeds is placement.

.. table:: Before and after the shorter paths

   ============================ ================================ ===============================
   Figure                       Run 23                           Run 26
   ============================ ================================ ===============================
   core_clk, seeds 1 to 4       134.21, 134.12, 135.69, 133.98   132.28, 140.35, 129.92, 138.33
   LUT4, CCU2C (synthesis)      12,753, 534                      13,066, 520
   FFs, DPR16X4                 10,422, 148                      10,566, 148
   ============================ ================================ ===============================

Run 26 is the final version. Only these four seeds were run on it.

Runs 27 to 31
-------------

Walk rule 4 steps over a header whose ELEN exceeds its LEN to 6 + LEN, inside
its own extended header. The lane used to end the burst there, so the frames
inside that header and after it were lost (``length_elen_over_len`` failed in
both testbenches). It now checks the header's HCS first and then walks the
channel again from the step-back point, from a history of the segments T took
(the lane document, Replays). The netlists and logs are in ``build/elen``, as
``pnr<run>/pnr_<run>_<seed>.log`` (``pnr`` alone for run 27).

* Run 27: the history was read without a register, straight into the adders
  that turn a history entry into a queue entry::

    ERROR: Max frequency for clock 'core_clk': 95.03 MHz (FAIL at 125.00 MHz)

* Run 28: the history read is registered, and a replay looks at an entry a
  cycle after setting its address. The worst path of seeds 1 and 2 went from
  the length of the replayed bytes through the part split into the queue
  entry (7.74 ns).
* Run 29: the two parts are formed a cycle before they are prepared. The
  worst path of every seed was then the port's own path, from
  ``segment_ready`` through the taken link and the descriptor adders into the
  queue, with more routing than before::

    ERROR: Max frequency for clock 'core_clk': 118.23 MHz (FAIL at 125.00 MHz)
    clk-to-q  0.40  0.40 Source segment_ready_TRELLIS_FF_Q_1.Q
    setup     0.00  8.46 Source issue.queued_TRELLIS_FF_Q_10.M
    2.63 ns logic, 5.83 ns routing

* Run 30: both links' descriptors are prepared ahead of the take and picked by
  the ready register. Seed 2 then failed in Z2, from the replay flag through
  the carried header's verdict into the choice of the release point::

    ERROR: Max frequency for clock 'core_clk': 100.97 MHz (FAIL at 125.00 MHz)
    clk-to-q  0.40  0.40 Source emit.replay_start_TRELLIS_FF_Q.Q
    setup     0.00  9.90 Source emit.start_3_TRELLIS_FF_Q_14.DI
    2.02 ns logic, 7.89 ns routing

* Run 31: the step-back position of a waiting channel is kept in a store of
  its own and chosen in Z3, so the frame state no longer selects it after the
  verdict.

Every seed of run 31 passes. Its worst paths are the Z1 slot verdicts into
the packed request flags (seeds 1 and 2) and the W loop (seeds 3 and 4), both
unchanged logic. The W loop of seed 4 takes 7.97 ns, 6.14 ns of it routing::

  Info: Max frequency for clock 'core_clk': 131.89 MHz (PASS at 125.00 MHz)
  Info: Max frequency for clock 'core_clk': 135.12 MHz (PASS at 125.00 MHz)
  Info: Max frequency for clock 'core_clk': 133.69 MHz (PASS at 125.00 MHz)
  Info: Max frequency for clock 'core_clk': 125.42 MHz (PASS at 125.00 MHz)

.. table:: Before and after the replays

   ============================ ================================ ===============================
   Figure                       Run 26                           Run 31
   ============================ ================================ ===============================
   core_clk, seeds 1 to 4       132.28, 140.35, 129.92, 138.33   131.89, 135.12, 133.69, 125.42
   LUT4, CCU2C (synthesis)      13,086, 526                      13,756, 626
   FFs, DPR16X4                 10,568, 148                      11,325, 212
   COMB cells after packing     15,476                           16,866
   ============================ ================================ ===============================

The LUT4, CCU2C, FF and DPR16X4 figures of the run 26 column come from a
synthesis of the sources just before this change, which keep the event
queue's last-round and filled flags. The clock and COMB figures are those of
run 26, which was not placed again. The worst seed fell from
129.92 to 125.42 MHz, still above the 125 MHz target, on a path that did not
change. The history, the replay queue and the wider tokens add about 1,400
COMB cells and 760 flip-flops.

Run 31 is the final version. The model-driven lane testbench passes 24 of 25
cases (``rate_line_1`` still fails at 0.974 beats a cycle), the top-level
testbench passes all 27 CI cases including ``length_elen_over_len``,
``tb/unit/lane/run.sh`` passes with a new scenario of a replay whose HCS lies
two segments on, ``tb/unit/lane/fourstate.sh`` finds no difference or unknown
control output, ``tb/unit/lane/mutants.py`` catches all 23 bugs (two of them
new: no replay asked for, and a replay that leaves out the channel's later
segments), and ``tb/unit/lane/output_registers.py`` finds all 239 output bits
driven by flip-flops.

Runs 32 to 37
-------------

Inside the whole design, in the release run of commit b8b47f8 (before the
replays), the lane held the latest core_clk paths: the S residue state behind
the registered header end (11.32 ns of the 10.67 ns cycle on seed 2), the
carried HCS into its compare register, the slot carry register, the read
enables to staging, the Z1 request packing and the port queue. Abc lets every
cone use the depth of the deepest cone of the netlist. In a synthesis of the
whole design from the sources before these runs the deepest cones (in staging
and in the lane's S stage) are ten LUTs deep, and the lane's cones were given
nine or ten levels where the lane alone maps them in six to eight. In the lane
alone the deepest cones were the event queue's rank adders, the replay's entry
preparation and the port's ready path, and abc let 127 other endpoints use
eight levels. Runs 32 to 37 remove
logic from those cones or move it a stage earlier, without changing a port, a
latency or the throughput. The netlists and logs are in ``build/lanetime`` as
``s<n>/lane.json`` and ``s<n>/pnr_<seed>.log`` (run 32 is ``s1``, 33 ``s3``,
34 ``s4``, 35 ``s7``, 36 ``s8`` and 37 ``s9``).

* Run 32: the event queue reads the round and place of each outcome and the
  rounds of the row from tables of two 3-bit counts, the second count
  registered a stage early. The read enables are copied from a register that
  T sets from the next state of its beat stage. The history keeps the beats of
  each segment, so a replayed entry needs no adders, and a descriptor's beats
  take one adder and two tables (whether its bytes end within one or two
  beats), so the ready path has no carry chain. Yosys put the wider history
  in block RAM, whose 4.26 ns read reached the replay's next entry::

    ERROR: Max frequency for clock 'core_clk': 107.85 MHz (FAIL at 125.00 MHz)
    clk-to-q  4.26  4.26 Source issue.history.0.1.DOB2
    setup     0.00  9.27 Source issue.replay_next_TRELLIS_FF_Q_3.CE

* Run 33: the history is distributed RAM again (``ram_style``). The Z1
  verdicts, and which slots count, are registered as they enter Z1. The
  carried header's HCS sum and the constant it must equal are registered
  separately in K and compared in Z1. X2 adds ELEN to the header base
  straight from the header bytes.
* Run 34: the rewind test of a descriptor and the beat stage's compares of its
  cycles left are bit tests. The worst seeds then failed in X2, where the end
  of a queue-depth header (base plus one) took a second carry chain, and in the
  new read enable register behind the take.
* Run 35: X1 forms the seventh byte of each slot for the queue-depth header
  end. The read enables are three exclusive terms instead of a choice on the
  take. The replay's compares of its length with 256 are bit tests. Seed 3
  failed from the backlog flag through the take into the history's write
  enables (7.85 ns, 5.93 ns of it routing).
* Run 36: the history write is registered, so the take reaches one
  flip-flop rather than the write enables of every bank. A replay reads no
  entry sooner than five cycles after it was taken.
* Run 37: run 36 with an unused bit of the descriptor's byte count removed,
  which lint reported. Yosys maps it with 21 LUT4 fewer than run 36.

Counted on the synthesized netlist, abc's own delay estimate fell from 4,034
to 3,593, endpoints with eight LUT levels from 127 to 22 (all of them the
read-ahead masks of S, behind a distributed RAM read) and endpoints with seven
or more from 435 to 261.

The figures of every seed are in the table of deciding runs.

Seed 2 of run 37 fails in Z2, from the restart flag through the carried
header's verdict and the beat's event row into the choice of the request
output, logic these runs did not change. Two hops of the path are 1.86 and
1.91 ns of routing::

  ERROR: Max frequency for clock 'core_clk': 119.35 MHz (FAIL at 125.00 MHz)
  clk-to-q  0.40  0.40 Source emit.restart_TRELLIS_FF_Q.Q
  setup     0.00  8.38 Source request_valid_TRELLIS_FF_Q_2.DI
  1.65 ns logic, 6.72 ns routing

The worst paths of the other seeds are the X4 slot check into the slot carry
register (seed 1, 7.23 ns), the X3 header end into the PDU start mask (seed 3)
and the W loop (seed 4), with 5.2 to 5.6 ns of routing each.

Seeds 5 to 8 were run on runs 31 and 37 to tell the changes from placement.
Run 31 gave 127.40, 125.11, 123.72 (FAIL) and 135.76 MHz, run 37 gave 152.32,
142.94, 145.18 and 134.77 MHz. Over the eight seeds the median rose from 129.65
to 143.33 MHz, and the worst seed fell from 123.72 to 119.35 MHz.

A synthesis of the whole design with run 37, and with the other units as they
stood, was counted the same way but not placed. The lane's flip-flops behind
nine or more LUT levels fell from 183 to 57. The 32 left at ten levels are
the X4 mask of a PDU ending in the beat (``end_before_4``), which is formed
from registered end flags and could be formed a stage earlier.

.. table:: Before and after the shorter cones

   ============================ ================================ ===============================
   Figure                       Run 31                           Run 37
   ============================ ================================ ===============================
   core_clk, seeds 1 to 4       131.89, 135.12, 133.69, 125.42   138.27, 119.35, 143.72, 145.67
   core_clk, seeds 5 to 8       127.40, 125.11, 123.72, 135.76   152.32, 142.94, 145.18, 134.77
   LUT4, CCU2C (synthesis)      13,756, 626                      13,896, 571
   FFs, DPR16X4                 11,325, 212                      11,465, 222
   COMB cells after packing     16,866                           16,872
   endpoints at 8 LUT levels    127                              22
   ============================ ================================ ===============================

Run 37 is the final version. The port trace written by
``tb/unit/lane/run.sh`` is identical, cycle by cycle, to that of run 31 for
each of runs 32 to 37. On run 37 the model-driven lane testbench passes 24 of
25 cases, and ``rate_line_1`` fails with the same 13 error lines as on run 31
(0.974 beats a cycle). The top-level testbench passes all 27 CI cases,
``tb/unit/lane/fourstate.sh`` finds no difference or unknown control output,
``tb/unit/lane/output_registers.py`` finds all 239 output bits driven by
flip-flops, lint is clean, and ``tb/unit/lane/mutants.py`` catches all 27
bugs (four new: the read enable missing a segment taken from the port, a
replayed entry losing its beats, the row's rounds counted from the first six
sources only, and the carried HCS compared with zero).

The target of 135 MHz on the worst of four seeds was not met. Runs 33 to 37
raised the better seeds (up to 145.67 MHz) but the worst seed of each run lies
between 119.35 and 134.73 MHz, on paths that moved between W, S, X3, X4 and Z2
from run to run.

Runs 32 to 37 in the whole design
---------------------------------

Commit 79cf9db (run 37) went through ``make pnr-seeds`` on a clean clone, and
commit a048efd (run 31, the lane as it stood before) on another, at the same
time and with the same tools. With run 37 the lane still holds the
late core_clk endpoints, and fewer seeds meet every clock.

.. table:: core_clk after routing (MHz), constraint 93.76

   ======= ================= =================
   Seed    a048efd (run 31)  79cf9db (run 37)
   ======= ================= =================
   1       not routed        91.32
   2       99.33             not routed
   3       99.73             97.38
   4       102.19            89.72
   ======= ================= =================

Two seeds did not route and were stopped. Seed 1 of a048efd diverged: the
overused wires fell to 781 at iteration 21 and rose to 8,347 by iteration
104, and its placement estimate of core_clk was 83.58 MHz. Seed 2 of
79cf9db still had 4,763 overused wires after 400 iterations, with
placement estimates of 95.29 MHz for core_clk and 122.77 MHz for
tx_left_sclk. Seed 4 of a048efd meets core_clk but misses rx_sclk of
link 1 (139.76 MHz). On seed 1 of 79cf9db the two late endpoints are X4's
slot checks into the slot carry registers of both lanes (11.05 ns, 9.65 ns
of it routing, the first hop a 4.57 ns route from ``check_mask_4``), and on
seed 4 they are lane 1's check state (11.25 ns).

The shorter cones did not shorten the lane's paths inside the whole design,
whose delay there is routing between spread-out cones. Runs 32 to 37 were
taken back out of the lane (the lane is run 31 again), and this record
stays as the reason.

Run 38: error capture
---------------------

Run 38 is run 31 with the SID and stream position of each beat's first
error carried to the statistics unit. The emit stage registers the SID and
FC position of the carried frame, the three slots and the frame left open
beside the row of outcomes. The event stage finds the row's first error a
stage later, off the row's own cone, and queues its round, place, SID and
position with the row (34 bits more in the 32-deep queue). Every other
output is unchanged cycle by cycle: the port trace of the smoke case
matches run 31 over all 5,395 cycles.

.. table:: core_clk out of context (MHz), eight seeds

   ======= ======================================== ========================================
   Run     Seeds 1 to 4                             Seeds 5 to 8
   ======= ======================================== ========================================
   31      131.89, 135.12, 133.69, 125.42           127.40, 125.11, 123.72, 135.76
   38      143.68, 133.69, 136.18, 136.20           121.95, 132.68, 136.95, 125.94
   ======= ======================================== ========================================

The median over eight seeds rose from 129.65 to 134.94 MHz, and one seed of
eight still misses 125 MHz (seed 5, 121.95 MHz, from ``backlog`` through
the issue stage's hold into ``segment_ready``, a path the change did not
touch). No seed's worst path lies in the new logic, and routing is 4.7 to
6.4 ns of every worst path. The deepest new cone, from the row registers
to the flags of the events ahead of the first error, is eight LUTs; a
version with seven timed worse on the eight seeds (mean 127.9 against 133.4
MHz) and was not kept.

Run 39: no replays
------------------

Run 39 is run 38 without the replays. A header whose extended header runs
past its own end now ends its burst once its HCS passes, as the interface
document's walk rule 3 requires, so the issue stage's segment history, the
replay queue and jobs, the waiting state of a channel, the step-back
positions and the flush marker's quiet wait were taken out. Synthesis gives
13,394 LUT4, 545 CCU2C, 11,011 FFs and 166 DPR16X4 (15,994 logic cells after
packing, 1,265 fewer than run 38).

.. table:: core_clk out of context (MHz), eight seeds

   ======= ======================================== ========================================
   Run     Seeds 1 to 4                             Seeds 5 to 8
   ======= ======================================== ========================================
   38      143.68, 133.69, 136.18, 136.20           121.95, 132.68, 136.95, 125.94
   39      125.23, 135.41, 137.85, 134.14           139.49, 130.74, 134.35, 135.30
   40      132.75, 140.21, 138.35, 141.30           131.84, 133.56, 136.20, 127.83
   ======= ======================================== ========================================

Every seed meets 125 MHz, and the median is 134.83 MHz against 134.94. The
path that failed seed 5 of run 38 (``backlog`` through the hold into
``segment_ready``) is no longer the worst of any seed. Seed 1 is the closest,
at 0.02 ns of slack, on a path from the Z2 store's read address through the
state read and the event flags to ``row_valid`` (1.65 ns of logic and 6.33 ns
of routing). The other seeds end in the S residue state, the Z1 request
packing, the X4 masks, the walk context and the event queue rank, each with
more than 0.5 ns in hand::

  Info: Max frequency for clock 'core_clk': 125.23 MHz (PASS at 125.00 MHz)
  Info: 1.65 ns logic, 6.33 ns routing

Run 40 changes only how ``segment_ready`` is formed. The release run of
run 39's commit missed core_clk on one seed by 0.02 ns on the path of run
38's seed 5, from a unit's almost-full flag through ``hold``, the pop and
the queue count into ``segment_ready``. The register is now worked out for
both values of the pop without ``hold``, and ``hold`` picks between them
and gates the result at the last level, so the value is the same in every
cycle. The worst seed rose from 125.23 to 127.83 MHz, and the worst path
of seeds 5 and 8 is now in the event queue's ranking (2.68 ns of logic and
5.14 ns of routing on seed 8).

Runs 41 to 45: the header before the head beat, not kept
--------------------------------------------------------

The rewind beat costs a cycle on every continuing segment that starts in the
first six bytes of a beat (0.974 beats a cycle in ``lane-model
rate_line_1``). Runs 41 to 45 timed a lane that walks a header parked there
in the head beat itself: the window carried the six bytes before the beat
from the tail, the successor table had 22 start positions and composed four
starts deep, the walk state had 22 spots, the header before the beat was
checked from scratch in X4 and opened as the carried header in Z2, and the
exits of a segment's last beat were placed in the first beat of the
channel's next segment. It passed 29 of 29 lane cases and the
bad-expectation check, ``rate_line_1``, ``rate_replay_1`` and
``rate_parked_1`` at 1.000 beats a cycle, the smoke
testbench, its four-state replay and 22 of 22 planted faults. Its RTL is
kept on the branch ``lane-head-beat-walk`` (commit 1a66299), not on main.

.. table:: core_clk out of context (MHz), eight seeds, and cells after packing

   ===== ======================================== ======================================== ====== ======
   Run   Seeds 1 to 4                             Seeds 5 to 8                             COMB   FF
   ===== ======================================== ======================================== ====== ======
   41    115.50, 128.53, 128.68, 107.93           125.02, 123.73, 132.98, 123.61           21,652 14,054
   42    125.00, 125.69, 124.72, 125.42           125.14, 120.55, 121.74, 130.31           22,085 14,130
   43    131.29, 117.63, 121.30, 109.69           121.05, 123.09, 132.96, 123.02           22,315 14,156
   44    113.30, 131.32, 128.21, 131.06           138.58, 119.90, 135.52, 129.02           21,202 13,571
   45    125.34, 132.26, 136.13, 124.38           128.29, 132.10, 136.37, 141.90           20,994 13,571
   ===== ======================================== ======================================== ====== ======

Run 41's worst paths ran from the walk context and the walk state through a
chain of five LUTs into the spot register (1.84 ns of logic, 6.82 ns of
routing on seed 1), because the spot of a position was formed by adding six
to its offset and shifting. Run 42 decodes it from the offset instead and
gives the last header's residue a tree of its own. Run 43 registers the
spots already gated by the own load of the beat after, so each table term of
the loop has two inputs, and picks the last header by a one-hot register
formed in X2. Run 44 drops the separate table of the first beat of the
channel's next segment (1,113 cells), and run 45 masks the slots with the
complete starts once, after the selection. In run 45 seven seeds of eight
met 125 MHz (median 132.18 against 134.88 for run 40), and four of the worst
paths ended in X3 or X4.

The lane took 18,018 LUT4, 671 CCU2C, 13,571 FFs and 168 DPR16X4, 20,994
cells after packing against 15,989 for run 40 (5,005 more, 31%). Synthesized
with its hierarchy kept, the successor table took 6,054 LUT4 against 2,794,
the check stages 8,976 against 7,722 and the walk 2,499 against 1,404. Inside
the whole design the lanes of runs 43 to 45 filled 85 to 89% of the logic
cells, and the router did not converge before the runs were stopped
(``runs/pnr_closure.rst``, trial runs of the head-beat walk), so the rewind
beat stays.

Runs 46 to 50: the parked header's first hop
--------------------------------------------

Runs 46 to 50 time the lane that removes the rewind beat at a smaller cost
than runs 41 to 45. The six positions before a head beat get their first hop
only, and the walk takes the parked header's successor in its place before
the head beat enters W: in B when the segment ended in its last beat's last
byte and the next follows at once, on W's far path when the start was parked
a beat before the last, and at the walk context load otherwise. The
successor table therefore stays at 16 positions composed three starts deep
and the walk state at 16 spots. The checks and decisions of the header before the
beat are those of runs 41 to 45. The lane passes all 29 lane cases and the
bad-expectation check, ``rate_line_1``, ``rate_replay_1`` and
``rate_parked_1`` at 1.000 beats a cycle, the smoke testbench (with a
segment added that takes the first of the three ways), its four-state
replay and 25 of 25 planted faults. Its RTL is commit 8e44df9.

.. table:: core_clk out of context (MHz), eight seeds, and cells after packing

   ===== ======================================== ======================================== ====== ======
   Run   Seeds 1 to 4                             Seeds 5 to 8                             COMB   FF
   ===== ======================================== ======================================== ====== ======
   46    114.32, 130.70, 130.65, 131.94           126.09, 119.93, 128.06, 123.64           17,660 12,601
   47    124.07, 122.38, 123.67, 119.30           125.64, 125.50, 122.14, 122.34           17,595 12,628
   48    120.29, 123.20, 122.06, 120.90           124.70, 127.76, 120.67, 129.63           17,652 12,634
   49    122.00, 122.43, 115.14, 128.77           123.62, 122.85, 116.80, 129.42           17,738 12,720
   50    129.05, 122.49, 128.52, 125.11           137.27, 128.47, 139.16, 123.55           17,577 12,620
   ===== ======================================== ======================================== ====== ======

Run 46's three failing seeds ended in Z1, from a slot's check result through
its verdict, the slots that still count and the packing of the requests
(eight LUTs, 6.91 of 8.75 ns routing on seed 1). Run 47 forms whether a slot
stops and whether it asks for a request in K, beside the slot, so Z1 starts
from flags. Its worst paths moved to the walk context load (the store read,
its forwarding and the 6-way select of the first hops, nine LUTs) and to X3
(the header end compared with the segment end on a carry chain, then the
end spot and the choice of the last header). Run 48 reads the parked place a
cycle ahead, for the beat in B, with the write of the cycle forwarded, and
compares the end through a registered mask of the offsets up to ``hi``. X3
still led, from the header end through the end spot and the mask select.
Run 49 decoded the end spots and masks in X2, which moved the worst paths
into X2 behind the header end's adder, and was undone. Run 50 cuts every
check mask at the header's end whether or not the header ends in the beat,
because bytes from the segment's end on are summed as zero, registers the
last header's end for S, and leaves the walk context write unmasked (the
load ignores the fields of an entry that holds a parked place). Six seeds of
eight meet 125 MHz (median 128.50), and the two that do not end in the walk
loop (seed 2, 122.49 MHz, 6.33 of 8.16 ns routing) and in X2's header end
(seed 8, 123.55 MHz). Both are 30% or more above 93.75 MHz.

Synthesized, run 50 takes 14,725 LUT4, 631 CCU2C, 12,620 FFs and 168
DPR16X4 against 13,389, 545, 11,011 and 166 for run 40, and 17,577 cells
after packing against 15,989 (1,588 more, 10%; runs 41 to 45 added 5,005).

Inside the whole design it filled 77% of the logic cells and met every
clock on one seed of four (``runs/pnr_closure.rst``, fourteenth run). Runs 51
and 52 take it on.

Runs 51 and 52: a balanced walk selection and fewer trees
----------------------------------------------------------

The W loop of run 50 was a chain: synthesis shared the selection through the
table with the context write and mapped the 16-way and-or as five LUTs in a
row before the three of the state's own or (eight LUTs on seed 2). Run 51
builds the selection from pairs of spots and two groups of four pairs and
keeps those boundaries, forms the far path and the loads from the context or
a burst start beside it, keeps the parked place as a one-hot register of the
state (from a table column) instead of comparing the position, and reads the
walk context a cycle ahead like the parked place. ``logic_levels.py`` on
``lane_walk`` alone gives at most four LUTs from the state registers through
the table, and six through the far path's compare of the kept position,
against up to seven before. In the checks the residue that the last header
carries on is picked from the slot trees in S instead of having a tree of its
own. Run 52 also lets the carried header's tree in S give the residue of a
header carried on past the beat, so the X4 tree from ``lo`` goes, and sums the
PDU that starts behind the last header and the one behind a carried header's
end with one CRC-32 tree in S, whose mask and start constant are registered a
cycle early, and picks the PDU's start mask and spot from the end masks of
each header, which its own check already forms. In Z2 the fields of a header
carried in from before the beat are chosen with the context's before the
beat's own state, so the state passes one select.

.. table:: core_clk out of context (MHz), eight seeds, and cells after packing

   ===== ======================================== ======================================== ====== ======
   Run   Seeds 1 to 4                             Seeds 5 to 8                             COMB   FF
   ===== ======================================== ======================================== ====== ======
   51    137.59, 132.45, 124.63, 138.89           129.43, 137.31, 140.00, 133.56           17,656 12,669
   52    132.15, 136.00, 131.91, 136.74           139.24, 139.33, 130.82, 135.89           17,187 12,690
   ===== ======================================== ======================================== ====== ======

The W loop is no longer among the worst paths. Run 51's one failing seed
(seed 3) ends in X3, from a header's end through the choice of the last
header to the PDU's start mask (seven LUTs), which run 52 no longer has.
All eight seeds of run 52 meet 125 MHz (median 135.95). The worst (seeds 3
and 7, 130.82 and 131.91 MHz) run in S from the burst-restart flag through
the header's pending flag to the selects of the next beat, nine LUTs.

Synthesized, run 52 takes 14,335 LUT4, 631 CCU2C, 12,690 FFs and 168
DPR16X4, against 14,725, 631, 12,620 and 168 for run 50, and 17,187 cells
after packing (run 50: 17,577, the lane with the rewind beat of run 40:
15,989). All 29 lane cases, the bad-expectation check, the smoke testbench,
its four-state replay and the 25 planted faults pass on run 52's RTL. A new
walk assertion checks that the parked place follows the parked start while
a valid beat is in W. It fires on a copy of the lane whose place column is
one byte off, which is now the 26th planted fault. Checked in every cycle,
as first written, it also fired in the top-level testbench on the walk state
before the first segment after reset, which starts at random there.

Not checked
-----------

Runs 39 and 40 were timed inside the whole design by the release runs of
their commits (``runs/pnr_closure.rst``, eleventh and twelfth runs).

Runs 32 to 37 were not timed inside the whole design, so whether the paths
listed at the head of that section now meet there is not known. The spread of
the worst seed between runs 33 to 37 (119.4 to 134.7 MHz) is larger than any
change made in them. Four seeds were run on each of runs 32 to 36 and eight
on runs 31 and 37.

Runs 27 to 31 were not timed inside the whole design, and only the four seeds
above were run on each. A stream of headers whose ELEN exceeds LEN was not
run at the line rate, and the history was not driven past the number of
replays it holds (the lane document, Replays).

Runs 24 to 26 were not timed inside the whole design, so whether the three
paths now meet there is not known. nextpnr-ecp5 does not analyse hold.
Synthesis gives 13,066 LUT4, 520 CCU2C, 10,566 FFs, 148 DPR16X4 and no
EBR for the final version (15,476 COMB cells after packing, with the carry
cells and the distributed RAM), against the estimate of about 11,000 LUTs.
``tb/unit/lane/output_registers.py`` finds every output bit of the
synthesized lane driven by a flip-flop. It reported ``read_en`` and
``segment_ready`` on the netlist of run 17.
