#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

# The top times the chip's driving cells, the clock drivers included, into each model pin's lumped capacitance, and
# reads the output delays from tables at a lumped load, where the block sees the extracted wires of its port nets.
# On the final database that moves the slack by at most 19 ps at the slow corner and 12 ps at the fast one.
TOLERANCE_NS = 0.025
# A margin counted twice, or a budget whose reference arrival is derated twice, shows as pessimism: it would cost the
# chip slack that the block does not need.
PESSIMISM_NS = 0.050
# The views' constraints carry the reference register's early and late clock arrival as numbers, rounded to 1 ps,
# where the committed ones name the register, so the two must read the block alike.
PLAIN_TOLERANCE_NS = 0.002
# The reset is bounded by a set_max_delay that ignores the clock latency. A Liberty arc is always taken against the
# clock pin, so the model's slack there includes the latency and is shown, not compared.
UNCOMPARED = {"compute_reset": "max delay without clock latency"}
# Words that only the sign-off command's own SDC procedures, or Tcl beyond SDC, would read.
SIGNOFF_WORDS = re.compile(r"\{\*\}|\bat_mean_arrival\b|\bmean_clock_arrival\b|clock_tree_built|/opt/"
                           r"|^\s*source\b|^\s*if\b")
OBSTRUCTED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SESSION_SECONDS = 1800


# DEF AND LEF
def def_pins(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
    die = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    points = [tuple(map(int, point)) for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) != 2:
        raise ValueError(f"{path}: the die is not a rectangle")
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no PINS section")
    pins = {}
    for statement in section.group(1).split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise ValueError(f"{path}: unparsed pin statement '{statement.strip()[:60]}'")
        name = tokens[1]
        direction = use = None
        ports = [[[], None]]
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token != "+":
                raise ValueError(f"{path}: pin {name}: unparsed '{token}'")
            keyword = tokens[index + 1]
            if keyword in ("NET", "SPECIAL"):
                index += 3 if keyword == "NET" else 2
            elif keyword == "DIRECTION":
                direction = tokens[index + 2]
                index += 3
            elif keyword == "USE":
                use = tokens[index + 2]
                index += 3
            elif keyword == "PORT":
                if ports[-1][0] or ports[-1][1]:
                    ports.append([[], None])
                index += 2
            elif keyword == "LAYER":
                layer = tokens[index + 2]
                index += 3
                while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                corners = tokens[index:index + 8]
                if len(corners) != 8 or corners[0::4] != ["(", "("] or corners[3::4] != [")", ")"]:
                    raise ValueError(f"{path}: pin {name}: unparsed shape on {layer}")
                ports[-1][0].append((layer, [int(value) for value in corners[1:3] + corners[5:7]]))
                index += 8
            elif keyword in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6]
                ports[-1][1] = (x, y, orient)
                index += 7
            else:
                raise ValueError(f"{path}: pin {name}: unparsed '+ {keyword}'")
        shapes = set()
        for port_shapes, place in ports:
            if port_shapes and not place:
                raise ValueError(f"{path}: pin {name} has an unplaced port")
            for layer, box in port_shapes:
                shapes.add((layer, placed(box, place)))
        pins[name] = {"direction": direction, "use": use or "SIGNAL", "shapes": shapes}
    width = points[1][0] - points[0][0]
    height = points[1][1] - points[0][1]
    return units, (points[0], (width, height)), pins


def placed(box, place):
    x, y, orient = place
    left, bottom, right, top = box
    corners = [(left, bottom), (right, top)]
    turns = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "W": lambda a, b: (-b, a),
             "E": lambda a, b: (b, -a), "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
             "FW": lambda a, b: (b, a), "FE": lambda a, b: (-b, -a)}
    if orient not in turns:
        raise ValueError(f"unknown orientation {orient}")
    moved = [turns[orient](a, b) for a, b in corners]
    xs = sorted(point[0] + x for point in moved)
    ys = sorted(point[1] + y for point in moved)
    return (xs[0], ys[0], xs[1], ys[1])


def lef_macro(path, units):
    pins = {}
    obstructions = {}
    origin = size = None
    pin = None
    section = None
    layer = None
    to_units = lambda value: round(float(value) * units)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "ORIGIN":
            origin = (to_units(words[1]), to_units(words[2]))
        elif keyword == "SIZE":
            size = (to_units(words[1]), to_units(words[3]))
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": set(), "gate": None, "diff": None}
            section = "pin"
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "END" and len(words) > 1 and words[1] == pin:
            section = pin = None
        elif keyword == "DIRECTION" and section == "pin":
            pins[pin]["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pins[pin]["use"] = words[1]
        elif keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and section == "pin":
            pins[pin]["gate" if keyword == "ANTENNAGATEAREA" else "diff"] = float(words[1])
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword in ("POLYGON", "VIA"):
            raise ValueError(f"{path}:{number}: unparsed {keyword}")
        elif keyword == "RECT":
            box = tuple(to_units(value) for value in words[1:5])
            if section == "pin":
                pins[pin]["shapes"].add((layer, box))
            elif section == "obs":
                obstructions.setdefault(layer, []).append(box)
            else:
                raise ValueError(f"{path}:{number}: a rectangle outside a pin or obstruction")
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    return origin or (0, 0), size, pins, obstructions


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_pins(arguments):
    units, (die_origin, die_size), expected = def_pins(arguments.def_file)
    origin, size, pins, obstructions = lef_macro(arguments.lef, units)
    faults = []
    if die_origin != (0, 0) or origin != (0, 0):
        faults.append(f"outline: the die starts at {die_origin} and the LEF's origin is {origin}, not at 0 0")
    if size != die_size:
        faults.append(f"outline: LEF SIZE {size} against the die's {die_size}")
    for name in sorted(set(expected) | set(pins)):
        if name not in pins:
            faults.append(f"pin {name}: in the DEF, not in the LEF")
            continue
        if name not in expected:
            faults.append(f"pin {name}: in the LEF, not in the DEF")
            continue
        for key in ("direction", "use"):
            if pins[name][key] != expected[name][key]:
                faults.append(f"pin {name}: {key} {pins[name][key]} in the LEF, {expected[name][key]} in the DEF")
        if pins[name]["shapes"] != expected[name]["shapes"]:
            only_lef = sorted(pins[name]["shapes"] - expected[name]["shapes"])
            only_def = sorted(expected[name]["shapes"] - pins[name]["shapes"])
            faults.append(f"pin {name}: LEF shapes {only_lef[:2]} differ from the DEF's {only_def[:2]}")
    for layer in OBSTRUCTED_LAYERS:
        if layer not in obstructions:
            faults.append(f"obstruction: none on {layer}")
    for name, pin in pins.items():
        for layer, box in pin["shapes"]:
            if any(overlaps(box, obstruction) for obstruction in obstructions.get(layer, [])):
                faults.append(f"pin {name}: an obstruction covers it on {layer}")
    signals = [pin for pin in pins.values() if pin["use"] not in ("POWER", "GROUND")]
    supplies = sum(len(pin["shapes"]) for pin in pins.values() if pin["use"] in ("POWER", "GROUND"))
    with_antenna = sum(1 for pin in signals if pin["gate"] or pin["diff"])
    print(f"{'pins in the DEF':<34} {len(expected):>6}")
    print(f"{'pins in the LEF':<34} {len(pins):>6}")
    print(f"{'supply pin shapes':<34} {supplies:>6}")
    print(f"{'signal pins with antenna areas':<34} {with_antenna:>6} of {len(signals)}")
    print(f"{'obstruction rectangles':<34} {sum(len(boxes) for boxes in obstructions.values()):>6}")
    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  ... and {len(faults) - 20} more")
    return not faults


# TIMING
def run_side(arguments, side, table, extra):
    environment = dict(os.environ, CHECK_VIEWS_SIDE=side, CHECK_VIEWS_MODE=arguments.mode,
                       CHECK_VIEWS_CORNER=arguments.corner, CHECK_VIEWS_TABLE=str(table), **extra)
    log = table.with_suffix(".log")
    with open(log, "w") as output:
        result = subprocess.run(shlex.split(arguments.openroad) + ["scripts/check_views.tcl"], env=environment,
                                stdout=output, stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
    if result.returncode != 0 or not table.exists():
        tail = log.read_text().splitlines()[-5:]
        raise RuntimeError(f"the {side} session failed (see {log}):\n  " + "\n  ".join(tail))
    latencies = {}
    slacks = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "latency" and len(fields) == 3:
            latencies[fields[1]] = float(fields[2])
        elif fields[0] == "slack" and len(fields) == 5:
            slacks[tuple(fields[1:3])] = None if fields[4] == "none" else float(fields[4])
        else:
            raise RuntimeError(f"{table}: unparsed line '{line}'")
    return latencies, slacks


def signoff_words(path):
    faults = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        code = line.split("#", 1)[0]
        found = SIGNOFF_WORDS.search(code)
        if found:
            faults.append(f"sdc: {path}:{number} names '{found.group(0).strip()}': {line.strip()[:80]}")
    return faults


def difference(first, second):
    if first is None and second is None:
        return None, "no path in either"
    if first is None or second is None:
        return None, "FAIL: a path in only one"
    return first - second, ""


def check_timing(arguments):
    faults = signoff_words(arguments.sdc)
    for fault in faults:
        print(fault)
    if faults:
        return False
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    scene = f"{arguments.mode}_{arguments.corner}"
    latencies, block = run_side(arguments, "block", build / f"block_{scene}.tsv",
                                {"CHECK_VIEWS_DATABASE": arguments.database, "CHECK_VIEWS_SPEF": arguments.spef})
    _, plain = run_side(arguments, "plain", build / f"plain_{scene}.tsv",
                        {"CHECK_VIEWS_DATABASE": arguments.database, "CHECK_VIEWS_SPEF": arguments.spef,
                         "CHECK_VIEWS_SDC": arguments.sdc})
    _, model = run_side(arguments, "top", build / f"top_{scene}.tsv",
                        {"CHECK_VIEWS_LEF": arguments.lef, "CHECK_VIEWS_LIBERTY": arguments.liberty,
                         "CHECK_VIEWS_SDC": arguments.sdc})
    groups = sorted({key[0] for key in block}, key=[key[0] for key in block].index)
    if {key[0] for key in plain} != set(groups) or {key[0] for key in model} != set(groups):
        raise RuntimeError("the block and the top report different port groups")
    print(f"{arguments.liberty}: mode {arguments.mode} at the {arguments.corner} corner, mean clock arrival " +
          ", ".join(f"{clock} {value:.3f} ns" for clock, value in latencies.items()))
    print(f"{'':<28} {'block':>8} {'plain SDC':>10} {'top, model':>21}")
    print(f"{'group':<21} {'check':<6} {'slack':>8} {'- block':>10} {'slack':>8} {'- block':>12}")
    passed = True
    for group in groups:
        for check in ("setup", "hold"):
            verdicts = []
            block_slack = block.get((group, check))
            model_slack = model.get((group, check))
            plain_offset, verdict = difference(plain.get((group, check)), block_slack)
            if plain_offset is not None and abs(plain_offset) > PLAIN_TOLERANCE_NS:
                verdict = f"FAIL: plain SDC off by {plain_offset:+.3f} ns"
            if verdict:
                verdicts.append(verdict)
            model_offset, verdict = difference(model_slack, block_slack)
            if group in UNCOMPARED:
                verdict = f"not compared: {UNCOMPARED[group]}"
            elif model_offset is not None and model_offset > TOLERANCE_NS:
                verdict = f"FAIL: optimistic by {model_offset:.3f} ns"
            elif model_offset is not None and model_offset < -PESSIMISM_NS:
                verdict = f"FAIL: pessimistic by {-model_offset:.3f} ns"
            if verdict and verdict not in verdicts:
                verdicts.append(verdict)
            passed = passed and not any(verdict.startswith("FAIL") for verdict in verdicts)
            slacks = ["" if value is None else f"{value:.3f}" for value in (block_slack, model_slack)]
            offsets = ["" if value is None else f"{value:+.3f}" for value in (plain_offset, model_offset)]
            print(f"{group:<21} {check:<6} {slacks[0]:>8} {offsets[0]:>10} {slacks[1]:>8} {offsets[1]:>12}  "
                  + "; ".join(verdicts))
    print(f"under the constraints' derates: the model at most {TOLERANCE_NS:.3f} ns optimistic and "
          f"{PESSIMISM_NS:.3f} ns pessimistic against the block, the plain SDC within {PLAIN_TOLERANCE_NS:.3f} ns "
          "of the committed one")
    return passed


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins", help="the LEF's outline and pins against the final DEF")
    pins.add_argument("--lef", required=True)
    pins.add_argument("--def", dest="def_file", required=True)
    timing = commands.add_parser("timing", help="the LEF and a timing model in a one-instance top against the block")
    timing.add_argument("--lef", required=True)
    timing.add_argument("--liberty", required=True)
    timing.add_argument("--sdc", required=True, help="the views' plain constraints of this mode and corner")
    timing.add_argument("--mode", required=True)
    timing.add_argument("--corner", required=True)
    timing.add_argument("--database", required=True)
    timing.add_argument("--spef", required=True)
    timing.add_argument("--build", required=True)
    timing.add_argument("--openroad", default="openroad -exit -no_init -no_splash -threads 8")
    arguments = parser.parse_args()
    try:
        passed = check_pins(arguments) if arguments.command == "pins" else check_timing(arguments)
    except (OSError, ValueError, RuntimeError, AttributeError, subprocess.TimeoutExpired) as error:
        print(f"check_views: {error}")
        passed = False
    print(f"check_views: {'PASS' if passed else 'FAIL'} ({arguments.command})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
