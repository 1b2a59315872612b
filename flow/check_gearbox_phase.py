#!/usr/bin/env python3
"""Check the phase of each output gearbox's slow clock against its edge clock.

usage: check_gearbox_phase.py ARRIVALS_JSON NETLIST_JSON [--window NS] [--top MODULE]

Every ODDRX2F takes its edge clock through ECLKSYNCB and its slow clock
straight from the CLKOS of the same PLL, so the phase between the two at the
gearbox is the difference of their routed arrivals (clock_arrival.py). The
gearbox loads its word on the edge clock edge that falls mid-way between slow
clock rising edges, and the slow clock edge must stay within the window
(half an edge clock period by default) of that edge on either side. The
margin of a gearbox is the window less the worst difference either way.

Exits 0 when every gearbox of the netlist has a positive margin, 1 when one
does not, 2 when a gearbox or its arrival can't be found.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("arrivals")
    parser.add_argument("netlist")
    parser.add_argument("--window", type=float, default=1.667)
    parser.add_argument("--top", default="splitter_top")
    args = parser.parse_args()

    try:
        arrivals = json.load(open(args.arrivals))
        trees, sinks, gearboxes = arrivals["trees"], arrivals["sinks"], arrivals["gearboxes"]
        cells = json.load(open(args.netlist))["modules"][args.top]["cells"]
    except (OSError, ValueError, KeyError) as error:
        print(f"check_gearbox_phase: cannot read the inputs: {error}")
        return 2

    expected = sum(1 for cell in cells.values() if cell["type"] == "ODDRX2F")
    if expected == 0 or len(gearboxes) != expected:
        print(f"check_gearbox_phase: {len(gearboxes)} gearboxes routed, {expected} ODDRX2F in the netlist")
        return 2

    def arrival(net, cell, port):
        for row in sinks.get(net, []):
            if row[0] == cell and row[1] == port:
                return row[2], row[3]
        return None

    status = 0
    worst = None
    print(f"{'gearbox':34} {'edge clock':>13} {'slow clock':>13} {'early':>7} {'late':>7} {'margin':>7}")
    for gearbox in sorted(gearboxes, key=lambda entry: entry["cell"]):
        cell = gearbox["cell"]
        edge = arrival(gearbox["eclk"], cell, "ECLK")
        slow = arrival(gearbox["sclk"], cell, "CLK")
        if edge is None or slow is None:
            print(f"FAIL {cell}: no routed arrival for the {'edge' if edge is None else 'slow'} clock")
            status = 2
            continue
        edge_root = trees[gearbox["eclk"]]["root"]
        slow_root = trees[gearbox["sclk"]]["root"]
        if edge_root.rsplit(".", 1)[0] != slow_root.rsplit(".", 1)[0]:
            print(f"FAIL {cell}: edge clock from {edge_root} and slow clock from {slow_root}, not one PLL")
            status = 2
            continue

        # slow clock less edge clock, at its most negative and most positive
        lowest = slow[0] - edge[1]
        highest = slow[1] - edge[0]
        margin = min(args.window + lowest, args.window - highest)
        print(f"{cell:34} {edge[0]:6.3f}-{edge[1]:<6.3f} {slow[0]:6.3f}-{slow[1]:<6.3f} "
              f"{lowest:+7.3f} {highest:+7.3f} {margin:7.3f}")
        if worst is None or margin < worst[0]:
            worst = (margin, cell)
        if margin < 0 and status == 0:
            status = 1

    if worst is None:
        print("check_gearbox_phase: no gearbox could be checked")
        return 2
    print(f"check_gearbox_phase: {len(gearboxes)} gearboxes, window {args.window:.3f} ns, "
          f"worst margin {worst[0]:+.3f} ns ({worst[1]})" + ("" if status == 0 else ", FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
