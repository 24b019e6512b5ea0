#!/usr/bin/env python3
import argparse
import re
import sys

import odb

MEMORIES = ("u_prev_a", "u_prev_b", "u_acc_power", "u_acc_short", "u_acc_long")
SAMPLE_PORTS = re.compile(r"smp_")
MOMENT_PORTS = re.compile(r"mom_")
CENTRE_PORTS = ("clk", "rst_n")
TOLERANCE = 0.005


def settings(path):
    """The plain 'set NAME VALUE' lines of the flow's settings."""
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+([^\s\[\]{}$]+)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def synthesized_area(path, spare_share):
    """The synthesized cells with the planned spare share, and the macros, that the core is sized for."""
    values = {}
    with open(path) as handle:
        for line in handle:
            name, value = line.split()
            values[name] = float(value)
    return values["cell_area_without_buffers_um2"] * (1.0 + spare_share) + values["macro_area_um2"]


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def microns(value, block):
    return value / block.getDbUnitsPerMicron()


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def contains(outer, inner):
    return (outer.xMin() <= inner.xMin() and outer.yMin() <= inner.yMin()
            and outer.xMax() >= inner.xMax() and outer.yMax() >= inner.yMax())


def outline(block, check, config, area):
    core = block.getCoreArea()
    width, height = microns(core.dx(), block), microns(core.dy(), block)
    check.expect(abs(width / height - 2.0) < 0.01, f"outline: core {width:.1f} x {height:.1f} um is not 2:1 east-west")
    starting = area / (width * height)
    target = float(config["core_utilization"])
    check.expect(abs(target - 0.53) < 1e-9, f"outline: the flow sizes the core for {target:.2f}, not 0.53")
    check.expect(abs(starting - target) < TOLERANCE,
                 f"outline: synthesized cells, spare share and macros fill {100 * starting:.1f}% of the core, not {100 * target:.0f}%")
    return width, height, starting


def memories(block, check):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            parts = inst.getName().split(".")
            found[parts[-2] if len(parts) > 1 else parts[-1]] = inst
    for name in MEMORIES:
        check.expect(name in found, f"macros: {name} is missing")
    return found


def macro_plan(block, check, found, config):
    core = block.getCoreArea()
    centre = (core.xMin() + core.xMax()) / 2
    row = block.getRows()[0].getSite().getHeight()
    for name, orientation, edge in (("u_prev_a", "R0", "north"), ("u_acc_power", "R0", "north"),
                                    ("u_prev_b", "MX", "south"), ("u_acc_short", "MX", "south")):
        if name not in found:
            continue
        box = found[name].getBBox()
        check.expect(found[name].getOrient() == orientation,
                     f"macros: {name} is {found[name].getOrient()}, its pins must face the core ({orientation})")
        if edge == "north":
            check.expect(core.yMax() - box.yMax() < row, f"macros: {name} is not on the north edge")
        else:
            check.expect(box.yMin() == core.yMin(), f"macros: {name} is not on the south edge")
        west = name.startswith("u_prev")
        check.expect((box.xMax() <= centre) if west else (box.xMin() >= centre),
                     f"macros: {name} is not over the {'west' if west else 'east'}-centre")
    if "u_acc_long" in found and "u_acc_short" in found:
        long_box, short_box = found["u_acc_long"].getBBox(), found["u_acc_short"].getBBox()
        check.expect(found["u_acc_long"].getOrient() == "R0", "macros: u_acc_long must be R0, pins facing down")
        check.expect(long_box.xMin() == short_box.xMin() and long_box.yMin() > short_box.yMax(),
                     "macros: u_acc_long does not stand directly above u_acc_short")
        channel = microns(long_box.yMin() - short_box.yMax(), block)
        check.expect(channel >= float(config["stack_channel"]),
                     f"macros: the channel between the lag banks is {channel:.1f} um")


def keep_outs(block, check, found, config):
    halo = round(float(config["macro_halo"]) * block.getDbUnitsPerMicron())
    core = block.getCoreArea()
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    for name, inst in found.items():
        box = inst.getBBox()
        wanted = odb.Rect(max(core.xMin(), box.xMin() - halo), max(core.yMin(), box.yMin() - halo),
                          min(core.xMax(), box.xMax() + halo), min(core.yMax(), box.yMax() + halo))
        check.expect(any(contains(blockage, wanted) for blockage in blockages),
                     f"keep-outs: {name} has no placement blockage over its {config['macro_halo']} um halo")
    inside = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for blockage in blockages:
            if overlaps(box, blockage):
                inside.append(inst.getName())
                break
    check.expect(not inside, f"keep-outs: {len(inside)} cells inside blockages, such as {inside[:3]}")


def pins(block, check, found):
    die = block.getDieArea()
    sides = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        if not check.expect(pins and pins[0].getPlacementStatus() != "NONE", f"pins: {name} is not placed"):
            continue
        box = pins[0].getBBox()
        side = ("west" if box.xMin() == die.xMin() else "east" if box.xMax() == die.xMax()
                else "south" if box.yMin() == die.yMin() else "north" if box.yMax() == die.yMax() else "inside")
        sides[name] = (side, box)
        wanted = "west" if SAMPLE_PORTS.match(name) else "east" if MOMENT_PORTS.match(name) else "north"
        check.expect(side == wanted, f"pins: {name} is on the {side} edge, not the {wanted}")
        for shape in pins[0].getBoxes():
            check.expect(shape.getTechLayer().getRoutingLevel() <= 5, f"pins: {name} is above Metal5")
    for bus in ("smp_i", "smp_q"):
        heights = [sides[f"{bus}[{bit}]"][1].yMin() for bit in range(16) if f"{bus}[{bit}]" in sides]
        check.expect(heights == sorted(heights), f"pins: {bus} is not in bit order")
    if "u_prev_a" in found and "u_acc_power" in found:
        gap = (found["u_prev_a"].getBBox().xMax(), found["u_acc_power"].getBBox().xMin())
        for name in CENTRE_PORTS:
            if name in sides:
                box = sides[name][1]
                check.expect(gap[0] <= box.xMin() and box.xMax() <= gap[1], f"pins: {name} is not between the north macros")
        west_edge = found["u_prev_a"].getBBox().xMin()
        for name, (side, box) in sides.items():
            if side == "north" and name not in CENTRE_PORTS:
                check.expect(box.xMax() <= west_edge, f"pins: {name} is not on the free stretch west of u_prev_a")


def clock_source(net, memo):
    """The input port that a clock net reaches back to, through buffers, inverters and clock gates."""
    if net is None:
        return ""
    if net.getName() in memo:
        return memo[net.getName()]
    source = ""
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            source = bterm.getName()
    if not source:
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                for pin in iterm.getInst().getITerms():
                    if pin.isInputSignal() and pin.getMTerm().getName() in ("A", "CLK"):
                        source = clock_source(pin.getNet(), memo)
    memo[net.getName()] = source
    return source


def scan_loads(net, seen=None):
    """The scan inputs and output ports that a net reaches, through buffers and the delay cells of hold repair."""
    seen = seen if seen is not None else set()
    found = [("port", bterm.getName()) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and iterm.getMTerm().getName() == "SCD":
            found.append(("flop", inst))
        elif (iterm.isInputSignal() and inst.getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate"))
              and inst.getName() not in seen):
            seen.add(inst.getName())
            output = inst.findITerm("X").getNet()
            if output is not None:
                found.extend(scan_loads(output, seen))
    return found


def chains(block, check, config):
    flop_cell = config["scan_flop_cell"]
    compute = int(config["compute_chains"])
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == flop_cell}
    memo, visited, lengths = {}, set(), []
    for chain in range(compute + 1):
        domain = "clk" if chain < compute else "hclk"
        port = block.findBTerm(f"scan_in[{chain}]")
        if not check.expect(port is not None and port.getNet() is not None, f"scan: scan_in[{chain}] drives nothing"):
            continue
        net, length, last, ended = port.getNet(), 0, None, False
        while net is not None:
            loads = scan_loads(net)
            nexts = [inst for kind, inst in loads if kind == "flop"]
            ports = [name for kind, name in loads if kind == "port" and name.startswith("scan_out")]
            if ports:
                check.expect(ports == [f"scan_out[{chain}]"], f"scan: chain {chain} ends at {ports}")
                ended = True
            if not check.expect(len(nexts) <= 1, f"scan: chain {chain} forks after {length} flops"):
                break
            if not nexts:
                break
            inst = nexts[0]
            if not check.expect(inst.getName() not in visited, f"scan: {inst.getName()} is in two chains"):
                break
            visited.add(inst.getName())
            length += 1
            last = inst
            source = clock_source(inst.findITerm("CLK").getNet(), memo)
            check.expect(source == domain, f"scan: chain {chain} ({domain}) holds {inst.getName()} on {source or 'no clock'}")
            net = inst.findITerm("Q").getNet()
        check.expect(ended, f"scan: chain {chain} never reaches scan_out[{chain}]")
        if last is not None:
            check.expect(not re.search(r"(^|\.)u_\w*sync\.stage1_q", last.getName()),
                         f"scan: chain {chain} ends on the synchronizer first stage {last.getName()}")
        lengths.append(length)
    missing = sorted(set(flops) - visited)
    check.expect(not missing, f"scan: {len(missing)} scan flops in no chain, such as {missing[:3]}")
    return lengths


def layers(block, check, config):
    tech = block.getDataBase().getTech()
    top = tech.findLayer(config["top_signal_layer"])
    check.expect(top is not None and top.getRoutingLevel() == 5, "layers: the flow's top signal layer is not Metal5")
    check.expect(block.getMaxRoutingLayer() <= 5, f"layers: signals may route up to level {block.getMaxRoutingLayer()}")
    above = set()
    for net in block.getNets():
        if net.isSpecial():
            for wire in net.getSWires():
                for box in wire.getWires():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getName() == "TopMetal2":
                        above.add(net.getName())
            continue
        wire = net.getWire()
        if wire is not None:
            if any(layer.getRoutingLevel() > 5 for layer in wire_layers(wire)):
                above.add(net.getName())
    check.expect(not above, f"layers: nets above Metal5 or on TopMetal2: {sorted(above)[:5]}")


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    found = set()
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None:
            found.add(layer)
    return found


def main():
    parser = argparse.ArgumentParser(description="Holds a placed design to the floorplan and scan targets.")
    parser.add_argument("database")
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--synth-report", required=True)
    arguments = parser.parse_args()

    config = settings(arguments.config)
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    block = db.getChip().getBlock()
    check = Check()

    area = synthesized_area(arguments.synth_report, float(config["spare_share"]))
    width, height, starting = outline(block, check, config, area)
    found = memories(block, check)
    macro_plan(block, check, found, config)
    keep_outs(block, check, found, config)
    pins(block, check, found)
    lengths = chains(block, check, config)
    layers(block, check, config)

    print(f"check_floorplan: core {width:.1f} x {height:.1f} um, starting utilization {100 * starting:.1f}%, "
          f"chains {lengths}")
    for failure in check.failures:
        print(f"check_floorplan: {failure}")
    print(f"check_floorplan: {'FAIL' if check.failures else 'PASS'} ({len(check.failures)} failures)")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
