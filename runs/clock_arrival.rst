Clock arrivals, gearbox phase and hold with skew
================================================

The synthesized netlist of the fifteenth release run (b36b44e, JSON sha256
d0cf795f) was placed and routed once more on seed 3 with the same arguments
as the pnr target and ``flow/clock_arrival.py`` as a post-route script. The
placement and timing reproduced the release run exactly (core_clk 102.54
MHz, every clock met), so the arrivals below belong to the released image.

Arrivals
--------

nextpnr charges 0.05 ns for each pip of a clock path and nothing for DCCA,
ECLKSYNCB or the bank edge clock buffer. Its global router binds no pip for
the fixed hops of a primary clock (quadrant to spine and spine to row), so a
sink's pips lead back only to the start of its row segment. The script
therefore gives each sink of a primary clock an earliest arrival (its own
segment) and a latest one (its segment plus the longest chain of every other
segment kind of the net). Edge clock and other routed nets have one figure.

.. table:: Arrivals at the transmit gearboxes

   ================= ============================================ =========
   Clock             Path                                         Arrival
   ================= ============================================ =========
   tx_eclk           CLKOP, 3 pips to ECLKSYNCB, 2 to the bank    0.350 ns
                     buffer, 2 to the IOLOGIC
   tx_sclk           CLKOS, 3 pips to the DCCA, then the primary  0.250 to
                     clock network                                0.450 ns
   tx_left_eclk      as tx_eclk                                   0.350 ns
   tx_left_sclk      as tx_sclk                                   0.250 to
                                                                  0.450 ns
   ================= ============================================ =========

Every one of the 20 gearboxes has a margin of 1.567 ns against the 1.667 ns
window of the timing budget::

   check_gearbox_phase: 20 gearboxes, window 1.667 ns, worst margin +1.567 ns (tx_clk$tr_io$IOL)

The offset lies between -0.100 and +0.100 ns, centred, so the PLL phase
settings were not changed.

Hold
----

Each same-clock endpoint is now charged the latest clock arrival at its
capturing cell less the earliest at its launching cell. The report names
only the driver of the endpoint's net, so where that driver is logic and
not a register, the clock's earliest arrival at any sink stands in for the
launch.

.. table:: Hold on seed 3 of b36b44e

   ======================================== ================= ==============
   Check                                    Worst slack       Failing
   ======================================== ================= ==============
   no skew allowance (release run)          +0.407 ns         0 of 95,363
   routed skew, up to 0.334 ns              +0.203 ns         0 of 95,363
   ======================================== ================= ==============

The worst endpoint under skew is the write data of a distributed RAM of
lane 1's aligner beat buffer, whose net is driven by the RAM's own write
slice, so the launch was taken at the earliest core_clk sink. The 20
gearbox reset inputs (IOLOGIC LSR) have no hold figure in the Trellis
database and are held to its largest figure, 0.323 ns; with a skew of
0.166 ns each, their slacks run from +3.722 to +4.810 ns, because they are
launched on the opposite edge of the slow clock.

What this does not cover
------------------------

The arrivals are nextpnr's model, in which every clock pip costs the same
and the buffers cost nothing. The vendor publishes neither the insertion
delays of the primary and edge clock networks nor the gearbox's limit on
the slow clock phase, so both the arrivals and the window are assumed
device facts.
