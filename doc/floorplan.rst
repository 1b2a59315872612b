Floorplan
=========

The die of the LFE5U-85F is a grid of 126 columns and 95 rows. The receive
links enter on the left and right edges near the middle rows, links 0 and 1
in banks 7 and 6 on the left, links 2 and 3 in banks 2 and 3 on the right.
The right transmit pairs use banks 2 and 3 along most of the right edge, and
the three left pairs bank 6. The floorplan follows the links: each lane is
placed on the side of its two links, with its aligner, its two staging units
and its receive links, so that the handshakes between them (see the unit
boundaries of the specification) stay short.

``flow/floorplan.py`` sets the regions before placement (nextpnr
``--pre-place``). A cell goes into the first region whose member prefixes
match its name. Hard cells that the constraint file or the top level already
places (I/O, gearboxes, PLLs, edge clock synchronizers) are left where they
are.

.. table:: Regions

   ================ ================= ========================================
   Region           Columns, rows     Members
   ================ ================= ========================================
   receive_0        1-30, 18-46       word aligner and deframer of link 0
   receive_1        1-30, 47-80       word aligner and deframer of link 1
   receive_2        95-124, 18-46     word aligner and deframer of link 2
   receive_3        95-124, 47-80     word aligner and deframer of link 3
   transmit_right   96-124, 4-93      right word FIFO and its output registers
   left             1-72, 1-93        lane 0, its aligner, links 0 and 1 (the
                                      rest of each receive link, staging)
   right            54-124, 1-93      lane 1, its aligner, links 2 and 3
   ================ ================= ========================================

The two halves overlap in columns 54 to 72, where the output merge, the
statistics unit, the host port and the register bank are left free. The
receive boxes hold only the rx_sclk logic of each link: a box that also held
the segment FIFO's block RAMs and the link manager stalled the placer's
strict legalisation for over 15 minutes. Each link has a box of its own
beside its pins: rows 18 to 46 for links 0 and 2, whose pins are in rows 20
to 44, and rows 47 to 80 for links 1 and 3, whose pins are in rows 47 to 56
and 83. In one box shared by two links, the deframer of link 2 was
placed up to 40 rows from its aligner on some seeds, and its rx_sclk missed.

The figures that decided each region are in ``runs/floorplan.rst`` and
``runs/pnr_closure.rst``.
