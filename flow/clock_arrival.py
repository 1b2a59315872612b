# Run by nextpnr-ecp5 after routing (--post-route). Writes the routed arrival
# of every clock at every sink to CLOCK_ARRIVAL_OUT as JSON.
#
# The containers nextpnr hands to Python iterate only in a plain for
# statement, not in a comprehension.
#
# A clock tree starts at a PLL output or at an input pin that feeds a clock
# buffer, and passes through DCCA, ECLKSYNCB, TRELLIS_ECLKBUF and CLKDIVF
# cells. The arrival at a sink is the sum of nextpnr's pip delays from the
# tree's root, taken along the routed pips of each net. nextpnr gives these
# buffers no delay of its own, so none is added here.
#
# The global router leaves the fixed hops of a primary clock (quadrant to
# spine, spine to row) without a pip, so a sink's pips can be followed back
# only to the start of its row segment. The sink's latest arrival then adds
# the longest chain of every other kind of segment of the net, and its
# earliest adds nothing, so the two bound the arrival from both sides.
import json
import os
import re

BUFFERS = {"DCCA": "CLKI", "ECLKSYNCB": "ECLKI", "TRELLIS_ECLKBUF": "ECLKI", "CLKDIVF": "CLKI"}

nets = {}
for name, net in ctx.nets:
    nets[name] = net


def sink_arrivals(net):
    uphill = {}
    for wire, pip_map in net.wires:
        if pip_map.pip is not None:
            uphill[str(wire)] = (str(ctx.getPipSrcWire(pip_map.pip)),
                                 ctx.getDelayNS(ctx.getPipDelay(pip_map.pip).maxDelay()))
    source = str(ctx.getBelPinWire(net.driver.cell.bel, net.driver.port))

    def walk(key):
        total = 0.0
        while key in uphill:
            key, delay = uphill[key]
            total += delay
        return key, total

    # segments and the longest pip chain of each kind of segment
    longest = {}
    for key in uphill:
        start, total = walk(key)
        kind = "source" if start == source else re.sub(r"^X\d+/Y\d+/|\d+$", "", start)
        longest[kind] = max(longest.get(kind, 0.0), total)

    result = []
    for user in net.users:
        if user.cell is None or user.cell.bel is None:
            continue
        key = str(ctx.getBelPinWire(user.cell.bel, user.port))
        if key not in uphill:
            raise RuntimeError(f"clock_arrival: no routed pip reaches {user.cell.name}.{user.port} of {net.name}")
        start, own = walk(key)
        if start == source:
            result.append((user.cell.name, user.port, own, own))
            continue
        kind = re.sub(r"^X\d+/Y\d+/|\d+$", "", start)
        upstream = sum(value for other, value in longest.items() if other != kind)
        result.append((user.cell.name, user.port, own, own + upstream))
    return result


# roots: PLL outputs and pins that drive a clock buffer
pending = []
for name, net in nets.items():
    driver = net.driver
    if driver.cell is None:
        continue
    if driver.cell.type == "EHXPLLL" and driver.port.startswith("CLKO"):
        pending.append((name, f"{driver.cell.name}.{driver.port}", 0.0, 0.0))
    elif driver.cell.type == "TRELLIS_IO":
        for user in net.users:
            if user.cell is not None and BUFFERS.get(user.cell.type) == user.port:
                pending.append((name, driver.cell.name, 0.0, 0.0))
                break

trees = {}
sinks = {}
while pending:
    name, root, early, late = pending.pop()
    if name in trees:
        continue
    net = nets[name]
    trees[name] = {"root": root, "driver": f"{net.driver.cell.name}.{net.driver.port}",
                   "early": round(early, 4), "late": round(late, 4)}
    rows = []
    for cell, port, own_early, own_late in sink_arrivals(net):
        rows.append([cell, port, round(early + own_early, 4), round(late + own_late, 4)])
        buffer = ctx.cells[cell]
        if BUFFERS.get(buffer.type) == port:
            for output_port, output in buffer.ports:
                if output.net is not None and output.type == PortType.PORT_OUT:
                    pending.append((output.net.name, root, early + own_early, late + own_late))
    sinks[name] = rows

gearboxes = []
for name, cell in ctx.cells:
    if cell.type != "IOLOGIC" or cell.params["MODE"] != "ODDRXN":
        continue
    gearboxes.append({"cell": name, "bel": str(cell.bel),
                      "eclk": cell.ports["ECLK"].net.name if cell.ports["ECLK"].net else None,
                      "sclk": cell.ports["CLK"].net.name if cell.ports["CLK"].net else None})

with open(os.environ["CLOCK_ARRIVAL_OUT"], "w") as out:
    json.dump({"trees": trees, "sinks": sinks, "gearboxes": gearboxes}, out)
