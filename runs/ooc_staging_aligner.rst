Channel staging and frame aligner, out-of-context timing
========================================================

``channel_staging`` and ``frame_aligner`` were each synthesized with
``synth_ecp5 -nowidelut`` and placed and routed alone with ``nextpnr-ecp5
--85k --package CABGA381 --speed 8 --out-of-context --freq 125 --placer
static``, a third above the 93.75 MHz core clock. The target was later
raised to 140 MHz (`Target of 140 MHz`_), which is what the run ``make -C
tb/unit/staging ooc UNIT=staging OOC_SEED=n`` (or ``UNIT=aligner``) now
uses. Both units needed several changes to the RTL before they met
125 MHz. The smoke tests of ``tb/unit/staging`` were run after every change.

Channel staging
---------------

::

  ERROR: Max frequency for clock 'core_clk': 88.47 MHz (FAIL at 125.00 MHz)

The first version worked the free page count out of the recycled list's
pointers and the count of pages never handed out, and the header check fed
``in_ready``, the commit and the segment queue's write enable. The count is
now a register of its own. The next runs, each on seed 1, found the
following paths in turn.

.. table:: Staging runs, seed 1

   ====== ========== ============================================== ==========================================
   Run    Fmax, MHz  Worst path                                     Change
   ====== ========== ============================================== ==========================================
   1      88.47      free count into the header check and commit    free count register
   2      117.32     tail and target compare, lowest-channel pick,  channel picked a cycle before the ring
                     tail multiplexer and increment                 read, one page every two cycles
   3      115.42     recycled list read into the write address of   spare page register
                     the byte lanes
   4      119.49     count against bytes left, in_ready, commit,    commit, marker and drop decided from their
                     queue write enable                             own terms
   5      121.07     release check through the channel multiplexers release inputs registered, check made
                     and two 15-bit subtractions                    against the target
   6      112.89     the same check, now from the registered input  check split over two cycles, with a second
                                                                    compare against the previous release of
                                                                    the channel
   7      123.90     the split check into its registers             page subtractions of 7 bits
   8      126.61     the same                                       one-hot channel select for the lookups
   9      125.75     allocation into the free count adder, after    allocation counted a cycle later, the
                     in_ready was gated by the reset                header check allows for it
   ====== ========== ============================================== ==========================================

The committed version's worst path on seed 1 is still the release check:

::

  Info: Max frequency for clock 'core_clk': 137.95 MHz (PASS at 125.00 MHz)
  Info:      setup  0.00  7.25 Source release_held_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.DI

Frame aligner
-------------

::

  ERROR: Max frequency for clock 'core_clk': 78.89 MHz (FAIL at 125.00 MHz)

In the first version the emit decision compared the bytes left and the
beats in the window, and the end of a record loaded the next frame straight
from the distributed RAM of the frame parameters into the window count and
the fill, which enables 384 window registers.

.. table:: Aligner runs, seed 1

   ====== ========== ============================================== ==========================================
   Run    Fmax, MHz  Worst path                                     Change
   ====== ========== ============================================== ==========================================
   1      78.89      emit, frame end, parameter read, window fill   next frame's parameters in a register,
                                                                    emit flags and the issue's last-beat flag
                                                                    kept in registers
   2      101.70     emit, bytes left, clamp, offset add, beats     flags worked out for each case (load,
                     needed                                         entry, dropped beat) and then selected
   3      105.73     bytes left minus 18, compare, add              compares against constants that do not
                                                                    wait for the subtraction
   4      108.21     beat buffer level subtraction, fill, beats     FIFO levels kept as counters, beats-left
                     left, zero compare                             flag from constant compares
   5      127.67     record head, 6 + LEN, last-entry compare,      output register after the record FIFO, its
                     complete record count                          flags worked out one entry ahead
   6      130.67     emit, fill, window enables                     none for timing
   ====== ========== ============================================== ==========================================

Between runs 4 and 5 an added reset term and the record output register
moved the worst path. The synthesis log of run 6 showed 449 flip-flops from
yosys's techmap library, ``emulate read-first behavior`` on both block RAM
FIFOs. Their fetch never meets their write on one address, so the memories
now carry ``no_rw_check``, which took the aligner from 1,846 to 1,397
flip-flops and from 2,106 to 1,873 LUT4s. Rewriting a few assignments so
that Icarus also compiles both units changed the results again slightly.


Registered unit boundaries
--------------------------

The full-design runs missed core_clk on ready, grant and room signals that
crossed units combinationally, and the specification now requires every
signal between units to leave from a flip-flop or to enter one directly.
Staging got a two-entry input buffer behind a registered ``in_ready``, an
output register on its segment queue and a two-entry queue for aligner
reads behind a registered grant. The aligner got registered read requests,
an input register on its descriptor queue, a registered
``desc_almost_full``, registered release and record outputs, a release rule
based on returned data and a beat buffer for each link, because the two
staging units now return data at different latencies. Both units were run
on the same four seeds side by side after each change.

The first aligner version lost seed 3 in the new flag logic:

::

  ERROR: Max frequency for clock 'core_clk': 123.66 MHz (FAIL at 125.00 MHz)
  Info:    routing  0.85  3.95 Net desc_queue.fetch_LUT4_D_Z[2] (76,53) -> (75,52)
  Info:    routing  0.83  4.95 Net desc_stored_next[1] (75,52) -> (76,53)

``desc_almost_full`` was compared against the queue's next count, an adder
behind the late write and fetch terms. ``block_fifo`` now keeps the flag
itself and selects one of three compares of the current count by the write
and fetch terms. The record FIFO's room flag uses the same flag, which takes
it off one cycle of lag with the same threshold. The next runs then failed
on three seeds in the packer's path from the emit decision through the frame
load and the fill to the enables of the 384 window registers, the path that
was already worst in the committed version:

::

  ERROR: Max frequency for clock 'core_clk': 116.71 MHz (FAIL at 125.00 MHz)
  Info:      setup  0.00  8.57 Source window_0_TRELLIS_FF_Q_68.CE
  Info: 1.84 ns logic, 6.73 ns routing

Keeping the FIFOs' not-empty flags and the packer's link choice in registers
did not help. Writing the buffer head into the free window slot in every
cycle, whether or not the cycle fills it, took the fill decision off the
enables and the worst path down to 7.18 ns on seed 1. Aligner 5 pops the
record head only while ``record_available`` is high, because the merge may
raise ``record_read`` a cycle ahead and find no record. Its worst path is
the same packer path, 7.79 ns on seed 3.

.. table:: Runs after the boundary change, MHz at 125 MHz target

   ==================== ======== ======== ======== ======== ==========================================
   Version              Seed 1   Seed 2   Seed 3   Seed 4   Worst path, change after the run
   ==================== ======== ======== ======== ======== ==========================================
   aligner, committed   133.82   123.92   137.85   122.28   rerun with the current tools
   aligner 1            132.80   130.50   123.66   127.52   next count into the almost-full compare,
                                                            flag kept in ``block_fifo``
   aligner 2            116.71   124.60   128.47   124.38   emit, load, fill, window enables, flags
                                                            of the FIFOs and the link choice in
                                                            registers
   aligner 3            121.43   117.67   120.86   121.57   the same, window slot written without
                                                            the fill
   aligner 4            139.18   138.43   136.04   142.27   emit, load, window enables, record pop
                                                            gated by ``record_available``
   aligner 5            134.08   140.21   128.42   139.72   emit, load, window enables
   staging 1            134.46   135.63   136.65   129.28   release check
   staging 2            135.04   133.35   131.93   125.25   release check
   ==================== ======== ======== ======== ======== ==========================================

Staging 2 differs from staging 1 only by the registered not-empty flag of
``small_fifo``. Its worst path on every seed is the release check, which the
boundary change did not touch, and seed 4 passes with 0.02 ns to spare:

::

  Info: Max frequency for clock 'core_clk': 125.25 MHz (PASS at 125.00 MHz)
  Info:      setup  0.00  7.98 Source release_held_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.DI

The committed aligner, run again with the current tools and the same
commands, failed seeds 2 and 4, so the earlier result below no longer
reproduces.

Target of 140 MHz
-----------------

The whole design met core_clk on one seed of four and missed it by up to
8 % on the others, almost entirely on paths inside the staging units, whose
17 block RAMs spread each unit over some 30 rows. The out-of-context target
was raised from 125 to 140 MHz to leave room for the longer routes of the
whole design. Both units were synthesized once per version and placed and
routed on seeds 1 to 4 side by side. The committed version failed seven of
the eight runs:

::

  ERROR: Max frequency for clock 'core_clk': 125.25 MHz (FAIL at 140.00 MHz)
  Info:      setup  0.00  7.98 Source release_held_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.DI
  Info: 2.30 ns logic, 5.68 ns routing

Every staging seed failed on the release check, from the registered
one-hot channel select through the target and committed-position
multiplexers and two carry chains. The release is now registered as it
arrives, the lookups are made into registers in the next cycle (with a
target written in that cycle passed straight through), and the check works
on registers alone. The other late staging paths of the whole design were
shortened in the same version:

- The held entry's kind and count checks are decoded as it is loaded, the
  segment's state keeps ``open_good``, ``remaining_zero``, ``remaining_eight``
  and ``page_risk`` as registers, and a DATA entry waits on the spare without
  looking at its count. The hold decision behind ``in_ready`` and the enables
  of the input buffer is two look-ups deep.
- The header's page check is one register, ``free_wait``.
- The spare page is refilled in the cycle after an allocation, which takes
  the allocation off the enables of the free list's read pointer and of
  ``free_head``.
- Descriptors are registered before the segment queue, whose own count
  (including that register) gives ``queue_full``, so the queue's write
  enables come from flip-flops.

In the aligner the window enables and selects are worked out from
registers alone (a slot keeps its beat only while the packer stalls with the
slot in the window), and every other next-state value of the packer is
worked out for a cycle with an entry and one without, with the emit decision
selecting last. Aligner 6 had only the window change and aligner 7 both.

.. table:: Runs at 140 MHz, MHz

   ================== ======== ======== ======== ======== ==========================================
   Version            Seed 1   Seed 2   Seed 3   Seed 4   Worst path of the version
   ================== ======== ======== ======== ======== ==========================================
   staging 2          135.04   133.35   132.91   125.25   release check
   staging 3          148.70   145.24   158.00   149.19   held count, page crossing, allocation
   aligner 5          134.08   140.21   128.42   139.72   emit, load, window enables
   aligner 6          140.41   155.42   148.17   144.07   emit into the extent registers
   aligner 7          160.80   158.78   156.49   163.61   record FIFO head into ``record_last``
   ================== ======== ======== ======== ======== ==========================================

::

  Info: Max frequency for clock 'core_clk': 145.24 MHz (PASS at 140.00 MHz)
  Info:      setup  0.00  6.89 Source marker_LUT4_Z_C_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.CE

The worst staging path is now the held entry's count through the page
crossing and the allocation into flip-flop enables. A release reaches
``release_take`` one cycle later than before and a commit reaches
``segment_valid`` one cycle later. A DATA entry can now also wait for an
empty spare when its count needs no new page, which does not arise in normal
operation ("Channel staging and frame aligner", Segments). The smoke
tests of ``tb/unit/staging`` pass on several seeds. With the forwarding of
the target taken out of the lookup, ``staging_tb`` fails on every seed tried
(``lane read channel 2 position 24923: got 11 expected c6``), and with the
window shift made blind to a record's last entry, ``aligner_tb`` fails from
record 2 on (``record 2 (link 0 channel 1, 90 bytes) byte 6: got c9 expected
e5``).

Allocation path
---------------

In the whole design every late core_clk path on three seeds of four was the
same staging path, 7 to 8 look-ups from the held entry's count through the
page crossing and the bytes-left check, ``held_busy`` and ``allocate`` into
``abort_push``, the input buffer and, on one seed, the byte lanes' store
addresses. One route on it was 2.7 to 4.3 ns long, because the block RAMs
spread each staging unit over some 45 rows:

::

  g_link[1].staging.held_TRELLIS_FF_Q.Q ... allocate_LUT4_Z -> abort_push_LUT4_Z_A
  -> waiting_valid_next ... TRELLIS_FF_Q.DI    11.1 ns against 10.67 ns

Staging 4 keeps the count off every load except the byte lanes and the
segment state:

- The take is three look-ups from registers. The kind and count check are
  one register (``data_count_ok``), the low count bits are compared with the
  bytes left in two kept levels, and the open segment's own terms form a
  kept ``data_ready``.
- The spare, the write page and the page returned on a drop take the
  registered allocation, a cycle later. The page is still in ``free_head``
  in that cycle, so a commit, a drop or the next entry takes it from there.
  The header check counts an allocation whenever the held DATA entry may need
  a page, whatever its count.
- A lane below the write offset is written only by a crossing entry, so its
  page is chosen by a registered last-beat flag instead of the crossing.
- Each lane registers the take and its range check apart and writes when
  both are set. Yosys merges the sixteen take registers into one.
- A bad DATA entry clears ``open_good`` when it leaves the buffer, and the
  header loads the page flags of the committed position from two registers
  per channel instead of comparing the looked-up position.
- ``held_busy`` is built from three kept terms of four registers each.

The levels below were counted on the out-of-context netlist from each
flip-flop to the registers it feeds (LUT4 only, carry cells not counted).
Yosys maps paths below the unit's deepest one with slack, which is why the
same logic came out deeper in the whole design.

.. table:: Look-up levels into the registers of the allocation path

   ============================== ========= =========
   Register                       Staging 3 Staging 4
   ============================== ========= =========
   ``allocated``, ``ring_write``  4         4
   ``store_address``              4         4
   store write enable register    4         4
   ``in_ready``                   5         5
   ``new_page``, ``write_page``   4         none
   ============================== ========= =========

In staging 4 ``new_page``, ``write_page``, ``spare_valid`` and the returned
page are enabled by the ``allocated`` register, and the take and the count
no longer share a look-up with ``held_busy``, so the count no longer reaches
``in_ready`` or ``abort_push``. The figures of staging 3 are the same count
on its own netlist, where the whole design had 7 to 8. In a synthesis of
the whole design with the flow's script, the deepest path from a held count
bit fell from 7 look-ups (into ``abort_push`` and ``waiting_valid_next``) to
5, and to 4 into ``allocated`` and the take. The 5-level endpoints were not
traced further.

``in_ready`` still takes five levels from ``is_header`` and ``free_wait`` because yosys
shares the header term. A segment dropped by a header right behind its
allocating entry was not in ``staging_tb``. The new phase "header after a new
page" covers it at a page start, after an entry that ends on the page end
and for a crossing entry. With ``abort_push`` left without the registered
allocation it fails:

::

  FAIL at cycle 9476: header after a new page: occupancy 2048, expected 1280

With the committed page taken from ``write_page`` instead of the spare in
the cycle after an allocation it fails with ``lane read channel 2 position
8454: got 00 expected d9``.

.. table:: Staging at 140 MHz, MHz

   ========= ======== ======== ======== ======== ==========================================
   Version   Seed 1   Seed 2   Seed 3   Seed 4   Worst path
   ========= ======== ======== ======== ======== ==========================================
   staging 3 148.70   145.24   158.00   149.19   held count, page crossing, allocation
   staging 4 155.74   155.69   153.47   149.57   ring read into the recycled list (1, 3),
                                                 release channel pick into the ring
                                                 address (2, 4)
   ========= ======== ======== ======== ======== ==========================================

::

  Info: Max frequency for clock 'core_clk': 149.57 MHz (PASS at 140.00 MHz)
  Info:      setup  0.00  6.69 Source port_b_address_LUT4_Z_4_C_TRELLIS_FF_Q.DI
  Info: 1.65 ns logic, 5.03 ns routing

Both worst paths were there before. The release pick (tail and target
compares, lowest pending channel, tail multiplexer) is eight look-ups deep
and is left as it is.

Result
------

.. table:: Committed version, MHz at 140 MHz

   ==== =============== =============
   Seed channel_staging frame_aligner
   ==== =============== =============
   1    155.74          160.80
   2    155.69          158.78
   3    153.47          156.49
   4    149.57          163.61
   ==== =============== =============

.. table:: Synthesis (``synth_ecp5 -nowidelut``)

   =============== ========================== ===== ===== ======= ===== ======
   Unit            Version                    LUT4  CCU2C DPR16X4 FF    DP16KD
   =============== ========================== ===== ===== ======= ===== ======
   channel_staging before the boundary change 1,272 95    64      941   17
   channel_staging staging 2                  1,384 95    64      1,090 17
   channel_staging staging 3                  1,397 102   64      1,181 17
   channel_staging staging 4                  1,431 102   64      1,199 17
   frame_aligner   before the boundary change 1,945 207   50      1,556 10
   frame_aligner   aligner 5                  2,030 216   84      1,769 10
   frame_aligner   aligner 7                  2,080 212   84      1,769 10
   =============== ========================== ===== ===== ======= ===== ======

The "before" figures are the units ahead of the boundary change,
synthesized with the current tools. Most of the aligner's growth in that
change is the second beat buffer (32 DPR16X4 and 128 registers for its input
stage) and the registered outputs, and most of the staging growth is the
second input entry (70 registers) and the segment queue's output register.
Staging 3 adds the segment queue's input register and the release arrival
and lookup registers, and staging 4 the per-lane range registers and the
page flags of the committed positions.

.. table:: Committed version, seed 1 utilisation

   =============== ============ ========== ============ ======
   Unit            TRELLIS_COMB TRELLIS_FF TRELLIS_RAMW DP16KD
   =============== ============ ========== ============ ======
   channel_staging 2,117        1,199      64           17
   frame_aligner   3,240        1,769      84           10
   =============== ============ ========== ============ ======

Drop filter against release 1.0
-------------------------------

The specification lets the drop filter grow each staging unit by a tenth at
most, on the same out-of-context flow. ``make -C tb/unit/staging ooc-seeds
UNIT=staging`` ran on the ``channel_staging`` of release 1.0 (commit
df63fa2, with ``ROOT``, ``PKG`` and ``STAGING`` pointed at a checkout of
that commit) and on the unit with its filter (commit d5f14fd), with Yosys
0.69 and nextpnr 0.11.1 at 140 MHz, seeds 1 to 4. The counts are from
Yosys's ``stat``; the limit is 110% of the release 1.0 figure, rounded down.

.. table:: channel_staging with and without the drop filter

   ================ =========== =========== ===== ===== ===
   Resource         Release 1.0 With filter Limit Ratio Met
   ================ =========== =========== ===== ===== ===
   LUT4 + CCU2C     1,540       1,617       1,694 1.050 yes
   TRELLIS_DPR16X4  64          67          70    1.047 yes
   TRELLIS_FF       1,203       1,185       1,323 0.985 yes
   DP16KD           17          18          18    1.059 yes
   ================ =========== =========== ===== ===== ===

LUT4 is 1,438 before and 1,515 after, CCU2C 102 in both. The extra DP16KD
is the table, the three DPR16X4 hold each channel's expected sequence
number and burst state, and the flip-flops fall because the expected
numbers left flip-flops for that distributed RAM.

.. table:: channel_staging, core_clk after routing (MHz), 140 MHz asked

   ============ ======= ======= ======= =======
   Version      Seed 1  Seed 2  Seed 3  Seed 4
   ============ ======= ======= ======= =======
   Release 1.0  153.85  152.11  151.58  164.77
   With filter  143.76  140.51  145.79  140.77
   ============ ======= ======= ======= =======

The filter costs the unit about 8 MHz at its worst seed and stays above
the 140 MHz target, about half as much again as the 93.75 MHz core
clock.

Not checked here
----------------

Out of context, nextpnr times only paths between registers of the unit, so
the routes between units are left to the full-design run. After the change
every output of both units leaves a flip-flop, except ``read_data``, which
leaves the output registers of the staging block RAMs. Some inputs from
other units' flip-flops still pass through logic here: ``lane_read_en``
selects the ring address, ``segment_ready`` refills the segment queue's
output register, ``read_grant`` enters the aligner's issue and load decision,
and ``record_read`` enables the record output register and the record
FIFO's output stage. The logs carry no hold report.

Segment queue in block RAM
--------------------------

The staging unit's 64-entry segment queue moved from distributed RAM into a
``block_fifo`` with ``BLOCK_RAM`` set, whose two-register output stage
drives ``segment_valid`` and ``segment_desc``. ``make -C tb/unit/staging
ooc-seeds`` on the unit at commit 1c3cdaa:

.. table:: channel_staging out of context, core_clk constrained at 140 MHz

   ========================= ================================ ========== ===== ====
   Staging                   Seeds 1 to 4 (MHz)               LUT4+CCU2C DPR   EBR
   ========================= ================================ ========== ===== ====
   with the filter           140.51-145.79                    1,617      67    18
   segment queue in EBR      138.03, 137.27, 136.97, 146.67   1,486      19    20
   ========================= ================================ ========== ===== ====

The unit keeps more than a third over core_clk (125 MHz) on every seed, but
three seeds fall under its own 140 MHz bar. The two block RAMs put it at
118% of release 1.0's 17. The worst paths were not read.

Segment queue back in distributed RAM
-------------------------------------

The two block RAMs of the segment queue put the unit over the drop filter's
limit of 18 (specification, Channel staging). The queue keeps its
``block_fifo`` with the input register and two-register output stage, now
with ``LUT_RAM`` set, so its memory is 48 DPR16X4 read into a register. The
descriptor still leaves a flip-flop and a commit still reaches
``segment_valid`` four cycles after its END entry. ``make -C tb/unit/staging
ooc-seeds`` on the unit before and after the change:

.. table:: channel_staging out of context, core_clk constrained at 140 MHz

   ========================= ================================ ========== ===== ===== ====
   Staging                   Seeds 1 to 4 (MHz)               LUT4+CCU2C DPR   FF    EBR
   ========================= ================================ ========== ===== ===== ====
   segment queue in EBR      138.03, 137.27, 136.97, 146.67   1,486      19    1,186 20
   segment queue in DPR16X4  135.83, 136.07, 131.63, 138.01   1,623      67    1,231 18
   limit                                                      1,648      70    1,299 18
   ========================= ================================ ========== ===== ===== ====

Every seed's worst path in the new unit starts at the drop table's block RAM
output (4.26 ns clock-to-output) and ends at ``pass`` or ``is_skip``; none
passes through the segment queue. Every seed stays above 125 MHz, a third
over core_clk, and every seed is under the unit's own 140 MHz bar, as three
of four were before.

``make -C tb/unit/staging resources`` counts the cells of the netlist that
``ooc`` places and holds them to the limit row. On the unit with the queue
in block RAM it fails::

  FAIL channel_staging DP16KD+PDPW16KD: 20, limit 18
  FAIL resources: 1 of 4 counts of channel_staging over their limits

and on the present unit it passes (1,623, 67, 1,231 and 18). The staging CI
runs it beside the four staging seeds, the aligner and the planted faults,
and passes: ``PASS staging ci: staging seeds 4 of 4 pass, aligner seed 1
passes, faults 14 of 14 caught, resources within the drop filter's limit``.
