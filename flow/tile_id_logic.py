"""Edits of the tile identifier eco, written as a tcl script for the eco stage.

The registers that the patched netlist has and the 1.0 netlist lacks are
copied with the gates of their fan-in cones, up to the registers and ports
that both netlists share. The 1.0 layout is read only to place the new cells,
to choose their clock leaf and scan neighbours, and to find the nets that the
copied cones start from.
"""

import argparse
import json
import math
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="routed 1.0 top database")
parser.add_argument("--netlist", required=True, help="patched synthesized netlist as yosys json")
parser.add_argument("--old-netlist", required=True, help="1.0 synthesized netlist")
parser.add_argument("--chains", required=True, help="1.0 scan chain list")
parser.add_argument("--edits", required=True, help="tcl edits to write")
parser.add_argument("--chains-out", required=True, help="scan chain list after the eco")
parser.add_argument("--summary", required=True)
args = parser.parse_args()

PREFIX = "eco_tile_id_"
PORT_BUFFER = "sky130_fd_sc_hd__buf_4"
PORT_BUFFER_OFFSET = 5000
STATUS_CELL = "sky130_fd_sc_hd__a21o_1"
STATUS_REGISTER = "u_scheduler.status_valid_reg"
HOLD_BITS = range(48, 56)
REPORTED = "u_loader.report_tile_id[{}]_reg"


def fail(message):
    print(f"tile id logic: {message}")
    sys.exit(1)


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


db = odb.dbDatabase.create()
odb.read_db(db, args.start)
block = db.getChip().getBlock()


def inst_of(name):
    inst = block.findInst(escape(name))
    if inst is None:
        fail(f"no instance {name} in the 1.0 layout")
    return inst


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def q_net(inst):
    net = inst.findITerm("Q").getNet()
    if net is None:
        fail(f"{inst.getName()}/Q is not connected")
    return net.getName()


# patched netlist
module = json.load(open(args.netlist))["modules"]["graphcut"]
cells = module["cells"]
old_registers = set(re.findall(r"^\s*\S+\s+\\?(\S+_reg)\s", open(args.old_netlist).read(), re.M))


def is_register(cell):
    return cell["type"].startswith(("sky130_fd_sc_hd__df", "sky130_fd_sc_hd__edf", "sky130_fd_sc_hd__dlx"))


driver = {}
for name, cell in cells.items():
    for pin, bits in cell["connections"].items():
        if cell.get("port_directions", {}).get(pin) == "output":
            for bit in bits:
                driver[bit] = (name, pin)
input_ports = {}
for port, data in module["ports"].items():
    if data["direction"] == "input":
        for index, bit in enumerate(data["bits"]):
            input_ports[bit] = f"{port}[{index}]" if len(data["bits"]) > 1 else port
bit_names = {}
for net, data in module["netnames"].items():
    for index, bit in enumerate(data["bits"]):
        if data.get("hide_name", 0) == 0 and bit not in bit_names:
            bit_names[bit] = f"{net}[{index}]" if len(data["bits"]) > 1 else net

new_registers = sorted(name for name, cell in cells.items() if is_register(cell) and name not in old_registers)
if len(new_registers) != 24:
    fail(f"{len(new_registers)} new registers, 24 expected")

# scan versions of the new flops, as the 1.0 floorplan swapped them
scan_master = {}
for name, cell in cells.items():
    if is_register(cell) and name in old_registers and cell["type"] not in scan_master:
        inst = block.findInst(escape(name))
        if inst is not None and inst.getMaster().getName().startswith("sky130_fd_sc_hd__s"):
            scan_master[cell["type"]] = inst.getMaster().getName()

# fan-in cones
cone = []
sources = {}


def walk(bit):
    if isinstance(bit, str):
        fail(f"constant {bit} in a cone")
    if bit in input_ports:
        sources[bit] = ("port", input_ports[bit])
        return
    name, pin = driver[bit]
    if is_register(cells[name]):
        if name in new_registers:
            sources[bit] = ("new", name)
        else:
            sources[bit] = ("register", name)
        return
    if name in cone:
        return
    cone.append(name)
    for pin, bits in cells[name]["connections"].items():
        if cells[name]["port_directions"][pin] == "input":
            for each in bits:
                walk(each)


for name in new_registers:
    for pin in ("D", "DE"):
        for bit in cells[name]["connections"].get(pin, []):
            walk(bit)

# nets: a new register's output keeps its netlist name, every other new
# net is numbered, and the cones start from the 1.0 registers' outputs and
# from port buffers on the new inputs
net_of = {}
new_nets = []
port_buffers = []
for name in new_registers:
    bit = cells[name]["connections"]["Q"][0]
    net_of[bit] = escape(bit_names.get(bit, name[:-len("_reg")]))
    new_nets.append(net_of[bit])
for index, name in enumerate(cone):
    for pin, bits in cells[name]["connections"].items():
        if cells[name]["port_directions"][pin] == "output":
            net_of[bits[0]] = f"{PREFIX}net{index}"
            new_nets.append(net_of[bits[0]])
for bit, (kind, name) in sorted(sources.items(), key=lambda item: item[1]):
    if kind == "register":
        net_of[bit] = q_net(inst_of(name))
    elif kind == "port":
        if block.findBTerm(name) is None:
            fail(f"no port {name}")
        buffer = f"{PREFIX}input_{name.replace('[', '').replace(']', '')}"
        net_of[bit] = f"{buffer}_net"
        new_nets.append(net_of[bit])
        port_buffers.append((buffer, name, net_of[bit]))

# cells with their connections
added = []
for name in new_registers:
    connections = {pin: net_of[bits[0]] for pin, bits in cells[name]["connections"].items() if pin != "CLK"}
    master = scan_master.get(cells[name]["type"])
    if master is None:
        fail(f"no scan version of {cells[name]['type']} among the 1.0 flops")
    added.append({"name": escape(name), "master": master, "pins": connections, "register": True})
for index, name in enumerate(cone):
    connections = {pin: net_of[bits[0]] for pin, bits in cells[name]["connections"].items()}
    added.append({"name": f"{PREFIX}cell{index}", "master": cells[name]["type"], "pins": connections, "register": False})
for buffer, port, net in port_buffers:
    added.append({"name": buffer, "master": PORT_BUFFER, "pins": {"A": port, "X": net}, "register": False, "port": port})

# status word bits: a hold register bit loads the reported identifier with
# a status word, and its 1.0 input is 0 whenever a status word loads, so
# the new input is the old one or'ed with status_valid and the identifier
status = inst_of(STATUS_REGISTER)
hold = [inst_of(f"u_unloader.hold_data[{bit}]_reg") for bit in HOLD_BITS]
hold_center = tuple(sum(center(inst)[axis] for inst in hold) / len(hold) for axis in (0, 1))

# the status_valid copy nearest the hold register, through the 1.0 buffers
tap = status.findITerm("Q").getNet()
best = (math.inf, tap)
queue = [tap]
while queue:
    net = queue.pop()
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        gap = distance(center(inst), hold_center)
        best = min(best, (gap, net), key=lambda item: item[0])
        master = inst.getMaster().getName()
        if re.match(r"sky130_fd_sc_hd__(buf|clkbuf)_\d+$", master):
            queue.append(inst.findITerm("X").getNet())
status_net = best[1].getName()
rewired = []
for bit, inst in zip(HOLD_BITS, hold):
    old = inst.findITerm("D").getNet().getName()
    net = f"{PREFIX}status_net{bit}"
    new_nets.append(net)
    reported = net_of[cells[REPORTED.format(bit - 48)]["connections"]["Q"][0]]
    added.append({"name": f"{PREFIX}status{bit}", "master": STATUS_CELL,
                  "pins": {"A1": status_net, "A2": reported, "B1": old, "X": net}, "register": False})
    rewired.append((inst.getName(), "D", net))

# initial places: each new cell sits at the mean of the cells that it
# joins, where a 1.0 net counts by its driver and a port by its pin
anchors = {}
for cell in added:
    for net in cell["pins"].values():
        found = block.findNet(net)
        if net in new_nets or found is None:
            continue
        output = found.getFirstOutput()
        if output is not None:
            anchors[net] = [center(output.getInst())]
    if "port" in cell:
        box = block.findBTerm(cell["port"]).getBBox()
        anchors[cell["pins"]["A"]] = [((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)]
for bit, inst in zip(HOLD_BITS, hold):
    anchors[f"{PREFIX}status_net{bit}"] = [center(inst)]
users = {}
for cell in added:
    for net in cell["pins"].values():
        users.setdefault(net, []).append(cell["name"])
# a port buffer stands at its pin, as the 1.0 input buffers do
place = {cell["name"]: hold_center for cell in added}
pinned = {}
for cell in added:
    if "port" in cell:
        box = block.findBTerm(cell["port"]).getBBox()
        pinned[cell["name"]] = ((box.xMin() + box.xMax()) / 2, box.yMax() + PORT_BUFFER_OFFSET)
place.update(pinned)
for _ in range(40):
    for cell in added:
        if cell["name"] in pinned:
            continue
        points = []
        for net in cell["pins"].values():
            points.extend(anchors.get(net, []))
            if net in new_nets:
                points.extend(place[other] for other in users[net] if other != cell["name"])
        if points:
            place[cell["name"]] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

# clock leaf and scan enable of the nearest 1.0 top register
registers = [inst for inst in block.getInsts()
             if inst.findITerm("SCE") is not None and inst.findITerm("CLK") is not None
             and inst.findITerm("CLK").getNet() is not None]
clock_of = {}
for cell in added:
    if not cell["register"]:
        continue
    nearest = min(registers, key=lambda inst: distance(center(inst), place[cell["name"]]))
    cell["pins"]["CLK"] = nearest.findITerm("CLK").getNet().getName()
    cell["pins"]["SCE"] = nearest.findITerm("SCE").getNet().getName()
    clock_of[cell["name"]] = (cell["pins"]["CLK"], nearest.getName())

# scan: three new flops a chain, between two 1.0 flops that the chain joins
# directly. The first and last hops and the lockup latches stay as they are
chains = json.load(open(args.chains))
flops = [cell for cell in added if cell["register"]]
flops.sort(key=lambda cell: (place[cell["name"]][0], place[cell["name"]][1]))
triples = [flops[index:index + 3] for index in range(0, len(flops), 3)]
if len(triples) != len(chains["chains"]):
    fail(f"{len(triples)} groups of three new flops for {len(chains['chains'])} chains")


def hops(chain):
    names = chain["flops"]
    for index in range(1, len(names) - 2):
        first = block.findInst(names[index])
        second = block.findInst(names[index + 1])
        if first is None or second is None:
            continue
        if first.findITerm("Q") is None or second.findITerm("SCD") is None:
            continue
        link = second.findITerm("SCD").getNet()
        if link is None or link.getName() != q_net(first):
            continue
        yield index, first, second


def best_order(triple, first, second):
    import itertools
    result = None
    for order in itertools.permutations(triple):
        points = [center(first)] + [place[cell["name"]] for cell in order] + [center(second)]
        length = sum(distance(points[i], points[i + 1]) for i in range(len(points) - 1))
        length -= distance(center(first), center(second))
        if result is None or length < result[0]:
            result = (length, list(order))
    return result


choices = []
for chain in chains["chains"]:
    chain_hops = list(hops(chain))
    for group, triple in enumerate(triples):
        for index, first, second in chain_hops:
            extra, order = best_order(triple, first, second)
            choices.append((extra, chain["chain"], group, index, first, second, order))
choices.sort(key=lambda choice: choice[0])
used_chains, used_groups, insertions = set(), set(), []
for extra, chain, group, index, first, second, order in choices:
    if chain in used_chains or group in used_groups:
        continue
    used_chains.add(chain)
    used_groups.add(group)
    insertions.append((chain, index, first, second, order, extra))
if len(insertions) != len(chains["chains"]):
    fail("not every chain has a place for three new flops")

for chain, index, first, second, order, extra in insertions:
    link = q_net(first)
    for cell in order:
        cell["pins"]["SCD"] = link
        link = cell["pins"]["Q"]
    rewired.append((second.getName(), "SCD", link))
    entry = next(item for item in chains["chains"] if item["chain"] == chain)
    entry["flops"][index + 1:index + 1] = [cell["name"] for cell in order]
    entry["length"] = len(entry["flops"])
    entry["top_length"] = len(entry["flops"])

# the edits
with open(args.edits, "w") as out:
    out.write("# written by flow/tile_id_logic.py\n")
    for net in new_nets:
        out.write(f"eco_net {{{net}}}\n")
    for cell in added:
        x, y = place[cell["name"]]
        pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(cell["pins"].items()))
        out.write(f"eco_cell {{{cell['name']}}} {cell['master']} {x / 1000:.3f} {y / 1000:.3f} {{{pins}}}\n")
    for inst, pin, net in rewired:
        out.write(f"eco_rewire {{{inst}}} {pin} {{{net}}}\n")
json.dump(chains, open(args.chains_out, "w"), indent=1)

with open(args.summary, "w") as out:
    out.write(f"new registers {len(new_registers)}\n")
    out.write(f"cone gates {len(cone)}\n")
    out.write(f"port buffers {len(port_buffers)}\n")
    out.write(f"status cells {len(HOLD_BITS)}\n")
    out.write(f"cells added {len(added)}\n")
    out.write(f"new nets {len(new_nets)}\n")
    touched = {net for cell in added for net in cell["pins"].values() if net not in new_nets}
    touched |= {net for _, _, net in rewired if net not in new_nets}
    touched |= {block.findInst(inst).findITerm(pin).getNet().getName() for inst, pin, _ in rewired}
    out.write(f"1.0 nets with new or moved pins {len(touched)}\n")
    out.write(f"status_valid taken from net {status_net}\n")
    for name, (net, neighbour) in sorted(clock_of.items()):
        out.write(f"clock {name} on {net} beside {neighbour}\n")
    for chain, index, first, second, order, extra in sorted(insertions, key=lambda item: item[0]):
        names = ", ".join(cell["name"] for cell in order)
        out.write(f"chain {chain} after {first.getName()}: {names}, before {second.getName()}, "
                  f"{extra / 1000:.0f} um of extra scan wire\n")
print(open(args.summary).read())
