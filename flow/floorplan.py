# Run by nextpnr-ecp5 before placement (--pre-place). Each lane stays with
# its aligner, its staging units and its receive links on the side of its
# links' banks (links 0 and 1 left in banks 7 and 6, links 2 and 3 right in
# banks 2 and 3). The rx_sclk logic of each link and the right word FIFO
# with its output registers sit beside their pins; links 0 and 2 have their
# pins in rows 20 to 44 and boxes in rows 18 to 46, links 1 and 3 pins in
# rows 47 to 56 and 83 and boxes in rows 47 to 80. A cell takes
# the first region whose prefixes match its name. Grid: columns 0 to 125,
# rows 0 to 94.
regions = {
    "left": (1, 1, 72, 93),
    "right": (54, 1, 124, 93),
    "receive_0": (1, 18, 30, 46),
    "receive_1": (1, 47, 30, 80),
    "receive_2": (95, 18, 124, 46),
    "receive_3": (95, 47, 124, 80),
    "transmit_right": (96, 4, 124, 93),
}
members = [
    ("receive_0", ("g_link[0].receive.fabric.align.", "g_link[0].receive.fabric.deframer.")),
    ("receive_1", ("g_link[1].receive.fabric.align.", "g_link[1].receive.fabric.deframer.")),
    ("receive_2", ("g_link[2].receive.fabric.align.", "g_link[2].receive.fabric.deframer.")),
    ("receive_3", ("g_link[3].receive.fabric.align.", "g_link[3].receive.fabric.deframer.")),
    ("transmit_right", ("egress.word_path.right_",)),
    ("left", ("g_lane[0].", "g_link[0].", "g_link[1].")),
    ("right", ("g_lane[1].", "g_link[2].", "g_link[3].")),
]
fabric = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")

for region, (x0, y0, x1, y1) in regions.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

for name, cell in ctx.cells:
    if cell.bel is not None or cell.type not in fabric:
        continue
    for region, prefixes in members:
        if name.startswith(prefixes):
            ctx.constrainCellToRegion(name, region)
            break
