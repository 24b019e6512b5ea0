#!/usr/bin/env python3
import argparse
import fnmatch
import math
import os
import re
import sys

import odb

GROUP_CELLS = {
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "a21oi": "sg13g2_a21oi_1",
    "o21ai": "sg13g2_o21ai_1",
    "inv_0": "sg13g2_inv_1",
    "inv_1": "sg13g2_inv_1",
    "mux2": "sg13g2_mux2_1",
    "flop_clk": "sg13g2_dfrbpq_1",
    "buf": "sg13g2_buf_2",
    "antenna": "sg13g2_antennanp",
    "tielo": "sg13g2_tielo",
    "tiehi": "sg13g2_tiehi",
}
OPTIONAL_CELLS = {"flop_hclk": "sg13g2_dfrbpq_1"}
REGISTERS = ("flop_clk", "flop_hclk")
TIE_OUTPUTS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
OPPOSITE_TIE = {"sg13g2_tielo": "sg13g2_tiehi", "sg13g2_tiehi": "sg13g2_tielo"}
TIED_LOW = ("D", "RESET_B", "CLK")
REGISTER_CELLS = "sg13g2_*df*"
SCAN_CELLS = "sg13g2_sdf*"
FILL_CELLS = "sg13g2_fill_*"

GROUP_NAME = re.compile(r"spare_(0|[1-9][0-9]*)_(\w+)$")
REVISION_NAME = re.compile(r"spare_revision_(0|[1-9][0-9]*)$")
REVISION_TIE = "u_regs.u_revision.u_bit_{}"
REVISION_BITS = 8
# The database keeps the generate block's brackets escaped in the instance name.
RESERVED_TIE = "u_regs.u_status_reserved.g_bit\\[{}\\].u_tie"
RESERVED_BITS = 6
SHORT_BANK = "u_accum.u_acc_short.u_macro"
LONG_BANK = "u_accum.u_acc_long.u_macro"

# Registers are reached in Manhattan distance, as the spread rule is written. A group's radius and a revision spare's
# distance from its tie are straight lines, with room for the legalization that places the spares among the cells
# already spread (up to 24 um for a group's register and 10.4 um for a revision spare on release 2.1's netlist).
GROUP_RADIUS = 30.0
REVISION_RADIUS = 15.0
REACH = 150.0
EDGE_BAND = 150.0
SHARE_LIMIT = 0.015
LISTED = 10


class Check:
    def __init__(self):
        self.failures = 0
        self.pending = []

    def expect(self, condition, message):
        if not condition:
            self.pending.append(message)
        return condition

    def fail(self, message):
        self.pending.append(message)

    def report(self, item, summary):
        count = len(self.pending)
        state = plural(count, "failure") if count else "ok"
        print(f"check_spares: {item}: {state}, {summary}")
        for message in self.pending[:LISTED]:
            print(f"check_spares: {item}: {message}")
        if len(self.pending) > LISTED:
            print(f"check_spares: {item}: and {len(self.pending) - LISTED} more")
        self.failures += len(self.pending)
        self.pending = []


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def manhattan(a, b, dbu):
    return (abs(a[0] - b[0]) + abs(a[1] - b[1])) / dbu


def straight(a, b, dbu):
    return math.hypot(a[0] - b[0], a[1] - b[1]) / dbu


def is_supply(net):
    return net.getSigType() in ("POWER", "GROUND")


def drivers(net):
    found = [iterm.getInst().getName() for iterm in net.getITerms() if iterm.isOutputSignal()]
    found += [f"port {bterm.getName()}" for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]
    return found


def loads(net):
    found = [iterm.getInst().getName() for iterm in net.getITerms() if not iterm.isOutputSignal()]
    found += [f"port {bterm.getName()}" for bterm in net.getBTerms() if bterm.getIoType() in ("OUTPUT", "INOUT")]
    return found


def every_spare(groups, revision):
    return [inst for members in groups.values() for inst in members.values()] + list(revision.values())


def signal_pins(inst, direction):
    return [iterm for iterm in inst.getITerms()
            if iterm.getMTerm().getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getIoType() == direction]


# NAMES AND CONTENT

def names(block, check):
    groups, revision, others = {}, {}, []
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        match = GROUP_NAME.match(name)
        revision_match = REVISION_NAME.match(name)
        if revision_match and int(revision_match.group(1)) < REVISION_BITS:
            revision[int(revision_match.group(1))] = inst
        elif match and (match.group(2) in GROUP_CELLS or match.group(2) in OPTIONAL_CELLS):
            groups.setdefault(int(match.group(1)), {})[match.group(2)] = inst
        else:
            others.append(name)
    check.expect(groups, "no spare groups")
    check.expect(not others,
                 f"{len(others)} spare_* instances of no group or revision bit, such as {', '.join(others[:3])}")

    for group, cells in sorted(groups.items()):
        for cell in GROUP_CELLS:
            check.expect(cell in cells, f"group {group} has no spare_{group}_{cell}")
        for cell, inst in cells.items():
            master = GROUP_CELLS.get(cell) or OPTIONAL_CELLS[cell]
            check.expect(inst.getMaster().getName() == master,
                         f"{inst.getName()} is {inst.getMaster().getName()}, not {master}")

    ties = {}
    for bit in range(REVISION_BITS):
        tie = block.findInst(REVISION_TIE.format(bit))
        if not check.expect(tie is not None, f"revision tie {REVISION_TIE.format(bit)} is missing"):
            continue
        master = tie.getMaster().getName()
        if not check.expect(master in TIE_OUTPUTS, f"revision tie {tie.getName()} is {master}, not a tie cell"):
            continue
        ties[bit] = tie
        net = tie.findITerm(TIE_OUTPUTS[master]).getNet()
        if check.expect(net is not None, f"revision tie {tie.getName()} drives no net"):
            check.expect(drivers(net) == [tie.getName()], f"revision net {net.getName()} is driven by "
                                                          f"{', '.join(drivers(net))}, not {tie.getName()} alone")
            check.expect(loads(net), f"revision net {net.getName()} has no load")
        spare = revision.get(bit)
        if not check.expect(spare is not None, f"spare_revision_{bit} is missing"):
            continue
        check.expect(spare.getMaster().getName() == OPPOSITE_TIE[master],
                     f"{spare.getName()} is {spare.getMaster().getName()}, but {tie.getName()} is {master}")
        for iterm in signal_pins(spare, "OUTPUT"):
            if iterm.getNet() is not None:
                check.fail(f"{spare.getName()} drives {iterm.getNet().getName()}, its output must be free")
        gap = straight(centre(spare), centre(tie), block.getDbUnitsPerMicron())
        check.expect(gap <= REVISION_RADIUS, f"{spare.getName()} is {gap:.1f} um from {tie.getName()}")

    for bit in range(RESERVED_BITS):
        tie = block.findInst(RESERVED_TIE.format(bit))
        if not check.expect(tie is not None, f"reserved STATUS bit tie {RESERVED_TIE.format(bit)} is missing"):
            continue
        check.expect(tie.getMaster().getName() == "sg13g2_tielo", f"{tie.getName()} is not sg13g2_tielo")
        ties[f"reserved {bit}"] = tie
        net = tie.findITerm("L_LO").getNet() if tie.getMaster().getName() == "sg13g2_tielo" else None
        if check.expect(net is not None, f"reserved tie {tie.getName()} drives no net"):
            check.expect(drivers(net) == [tie.getName()], f"reserved net {net.getName()} is driven by "
                                                          f"{', '.join(drivers(net))}, not {tie.getName()} alone")
            check.expect(loads(net), f"reserved net {net.getName()} has no load")

    hclk_groups = sum(1 for cells in groups.values() if "flop_hclk" in cells)
    cells = sum(len(cells) for cells in groups.values())
    check.report("names", f"{len(groups)} groups ({hclk_groups} with an hclk register, {cells} cells), "
                          f"{len(revision)} revision spares")
    return groups, revision, ties


# PLACE

def place(block, check, groups):
    dbu = block.getDbUnitsPerMicron()
    centres, spreads = {}, {}
    for group, cells in sorted(groups.items()):
        for inst in cells.values():
            check.expect(inst.isPlaced(), f"{inst.getName()} is not placed")
        points = [centre(inst) for inst in cells.values()]
        centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        spreads[group] = sorted((straight(centre(inst), centres[group], dbu), inst.getName())
                                for inst in cells.values())

    registers = [inst for inst in block.getInsts() if fnmatch.fnmatch(inst.getMaster().getName(), REGISTER_CELLS)
                 and not inst.getName().startswith("spare_")]
    reach = {}
    for inst in registers:
        point = centre(inst)
        nearest = min((manhattan(point, other, dbu) for other in centres.values()), default=float("inf"))
        reach[inst.getName()] = (nearest, point)
    check.expect(registers, "no registers")
    far = sorted((gap, name) for name, (gap, _) in reach.items() if gap > REACH)
    if far:
        check.fail(f"{plural(len(far), 'register')} farther than {REACH:.0f} um from a group, "
                   f"worst {far[-1][0]:.1f} um ({far[-1][1]})")

    for group, spread in sorted(spreads.items()):
        outside = [name for gap, name in spread if gap > GROUP_RADIUS]
        check.expect(not outside, f"group {group}: {plural(len(outside), 'cell')} farther than {GROUP_RADIUS:.0f} um "
                                  f"from its centre, worst {spread[-1][1]} at {spread[-1][0]:.1f} um")

    widest = max((spread[-1] for spread in spreads.values()), default=(0.0, "none"))
    worst = max(((gap, name) for name, (gap, _) in reach.items()), default=(0.0, "none"))
    check.report("place", f"{len(registers)} registers within {worst[0]:.1f} um of a group ({worst[1]}), "
                          f"cells within {widest[0]:.1f} um of their group's centre ({widest[1]})")
    return centres, reach


def reach_of(check, label, reach, selection):
    selected = [(reach[name][0], name) for name in selection]
    if not check.expect(selected, f"{label}: no registers"):
        return f"{label} none"
    worst = max(selected)
    far = [name for gap, name in selected if gap > REACH]
    check.expect(not far, f"{label}: {len(far)} of {len(selected)} registers farther than {REACH:.0f} um from a group, "
                          f"worst {worst[0]:.1f} um ({worst[1]})")
    return f"{label} {len(selected)} within {worst[0]:.1f} um"


def reaches(block, check, centres, reach):
    dbu = block.getDbUnitsPerMicron()
    parts = []

    short, long = block.findInst(SHORT_BANK), block.findInst(LONG_BANK)
    check.expect(short is not None, f"{SHORT_BANK} is missing")
    check.expect(long is not None, f"{LONG_BANK} is missing")
    if short is not None and long is not None:
        low, high = short.getBBox(), long.getBBox()
        west, east = max(low.xMin(), high.xMin()), min(low.xMax(), high.xMax())
        south, north = low.yMax(), high.yMin()
        inside = [group for group, (x, y) in sorted(centres.items()) if west <= x <= east and south <= y <= north]
        if check.expect(west < east and south < north, "the lag banks have no channel between them"):
            check.expect(inside, "no group centre in the channel between the lag banks")
        parts.append(f"lag-bank channel groups {', '.join(map(str, inside)) or 'none'}")

    die = block.getDieArea()
    band = EDGE_BAND * dbu
    parts.append(reach_of(check, "west edge", reach, [name for name, (_, point) in reach.items()
                                                      if point[0] - die.xMin() <= band]))
    parts.append(reach_of(check, "east edge", reach, [name for name, (_, point) in reach.items()
                                                      if die.xMax() - point[0] <= band]))
    parts.append(reach_of(check, "AHB-Lite and register file", reach,
                          [name for name in reach if name.startswith("u_regs.")]))
    check.report("reach", "; ".join(parts))


# SHARE

def share(block, check, groups, revision):
    dbu = block.getDbUnitsPerMicron()

    def area(inst):
        return inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu ** 2

    cells = sum(area(inst) for inst in block.getInsts()
                if not inst.getMaster().isBlock() and not fnmatch.fnmatch(inst.getMaster().getName(), FILL_CELLS))
    spares = sum(area(inst) for inst in every_spare(groups, revision))
    if not check.expect(cells > 0, "no standard cells"):
        check.report("share", "nothing to compare")
        return
    fraction = spares / cells
    check.expect(fraction <= SHARE_LIMIT, f"spares are {100 * fraction:.2f}% of the standard-cell area, "
                                          f"above {100 * SHARE_LIMIT:.1f}%")
    check.report("share", f"spares {spares:.1f} um2 of {cells:.1f} um2 standard cells, {100 * fraction:.2f}%")


# TIES

def input_fault(iterm, cell, group, tie_nets):
    """Why a spare input is not held as the rule wants, or an empty string."""
    pin = iterm.getMTerm().getName()
    net = iterm.getNet()
    if net is None:
        return "is unconnected"
    if is_supply(net):
        return f"is on the supply net {net.getName()}"
    wanted = ["tielo"] if cell in REGISTERS and pin in TIED_LOW else ["tielo", "tiehi"]
    if any(tie_nets.get(tie) == net for tie in wanted):
        return ""
    return (f"is on {net.getName()} (driven by {', '.join(drivers(net)[:2]) or 'nothing'}), "
            f"not on spare_{group}_{'low' if wanted == ['tielo'] else 'low or high'}")


def ties(check, groups):
    inputs = held = 0
    for group, cells in sorted(groups.items()):
        tie_nets = {}
        for cell, net_name in (("tielo", f"spare_{group}_low"), ("tiehi", f"spare_{group}_high")):
            inst = cells.get(cell)
            if inst is None or inst.getMaster().getName() not in TIE_OUTPUTS:
                continue
            net = inst.findITerm(TIE_OUTPUTS[inst.getMaster().getName()]).getNet()
            if net is None:
                check.expect(cell == "tiehi", f"{inst.getName()} drives no net")
                continue
            tie_nets[cell] = net
            check.expect(net.getName() == net_name, f"{inst.getName()} drives {net.getName()}, not {net_name}")
            check.expect(drivers(net) == [inst.getName()],
                         f"{net.getName()} is driven by {', '.join(drivers(net)) or 'nothing'}")
            others = [name for name in loads(net) if not name.startswith("spare_")]
            check.expect(not others, f"{net.getName()} reaches {', '.join(others[:3])}, not only spares")

        for cell, inst in sorted(cells.items()):
            if cell in ("tielo", "tiehi"):
                continue
            for iterm in signal_pins(inst, "INPUT"):
                fault = input_fault(iterm, cell, group, tie_nets)
                inputs += 1
                held += check.expect(not fault, f"{inst.getName()}/{iterm.getMTerm().getName()} {fault}")
            for iterm in signal_pins(inst, "OUTPUT"):
                net = iterm.getNet()
                if net is None:
                    continue
                sinks = loads(net)
                check.expect(not sinks, f"{inst.getName()}/{iterm.getMTerm().getName()} drives {net.getName()}, "
                                        f"which reaches {', '.join(sinks[:3])}")
    check.report("ties", f"{held} of {inputs} spare inputs on their group's ties")


# NO SCAN

def scan(block, check, groups, revision):
    scan_nets = set()
    for bterm in block.getBTerms():
        if bterm.getName().startswith("scan_") and bterm.getNet() is not None:
            scan_nets.add(bterm.getNet().getName())
    for inst in block.getInsts():
        if fnmatch.fnmatch(inst.getMaster().getName(), SCAN_CELLS) and not inst.getName().startswith("spare_"):
            for pin in ("SCD", "SCE"):
                iterm = inst.findITerm(pin)
                if iterm is not None and iterm.getNet() is not None:
                    scan_nets.add(iterm.getNet().getName())
    spares = every_spare(groups, revision)
    touched = {}
    for inst in spares:
        check.expect(not fnmatch.fnmatch(inst.getMaster().getName(), SCAN_CELLS),
                     f"{inst.getName()} is the scan flop {inst.getMaster().getName()}")
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and net.getName() in scan_nets:
                touched.setdefault(net.getName(), []).append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    for net, pins in sorted(touched.items()):
        check.fail(f"scan net {net} reaches {plural(len(pins), 'spare pin')}, such as {', '.join(pins[:3])}")
    count = sum(len(pins) for pins in touched.values())
    check.report("scan", f"{len(scan_nets)} scan nets, {count} spare pins on them")


# SUPPLY
# global_connect skips dont-touch instances, so a spare that was kept before the supplies were joined has none.

def supplies(check, groups, revision):
    spares = every_spare(groups, revision)
    pins, loose = 0, []
    for inst in spares:
        for iterm in inst.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            pins += 1
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()} on {net.getName() if net else 'no net'}")
    check.expect(not loose, f"{plural(len(loose), 'supply pin')} of spares off their supply net, "
                            f"such as {', '.join(loose[:3])}")
    check.report("supply", f"{pins - len(loose)} of {pins} supply pins of {len(spares)} spares on their supply nets")


# KEPT

def kept(check, groups, revision, ties, stage):
    spares = every_spare(groups, revision)
    flagged = 0
    for inst in spares + list(ties.values()):
        flagged += check.expect(inst.isDoNotTouch(), f"{inst.getName()} is not dont-touch")
    fixed = sum(1 for inst in spares + list(ties.values()) if inst.isFixed())
    if stage != "global":
        for inst in spares + list(ties.values()):
            check.expect(inst.isFixed(), f"{inst.getName()} is {inst.getPlacementStatus()}, not FIXED")
    check.report("kept", f"{flagged} of {len(spares) + len(ties)} spares, revision and reserved ties dont-touch, "
                         f"{fixed} FIXED")


def main():
    parser = argparse.ArgumentParser(description="Holds a database to the spare-cell rule.")
    parser.add_argument("database")
    parser.add_argument("--stage", choices=("global", "placed", "routed"), required=True)
    arguments = parser.parse_args()

    # odb aborts the interpreter on a file that is not a database, which fails the check too. A missing or empty
    # file is caught here so that the report names it.
    db = odb.dbDatabase.create()
    if os.path.isfile(arguments.database) and os.path.getsize(arguments.database) > 0:
        odb.read_db(db, arguments.database)
    if db.getChip() is None or db.getChip().getBlock() is None:
        print(f"check_spares: cannot read {arguments.database}")
        print("check_spares: FAIL")
        return 1
    block = db.getChip().getBlock()
    check = Check()

    groups, revision, revision_ties = names(block, check)
    centres, reach = place(block, check, groups)
    reaches(block, check, centres, reach)
    share(block, check, groups, revision)
    ties(check, groups)
    scan(block, check, groups, revision)
    supplies(check, groups, revision)
    kept(check, groups, revision, revision_ties, arguments.stage)

    print(f"check_spares: {'FAIL' if check.failures else 'PASS'}")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
