#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 9
TIMEOUT_S = 3600

CHAIN_LINE = re.compile(r"chain (\d+)\s+(clk|hclk)\s+(\d+) flops\s+first (\S+)\s+last (\S+)$")


class CannotRun(Exception):
    pass


# NETLIST AND MODELS
def kit_models():
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    models = {
        "cells": pdk / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
        "udp": pdk / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        "sram": pdk / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
        "sram_core": pdk / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    }
    for path in models.values():
        if not path.is_file():
            raise CannotRun(f"the kit's model {path} is missing")
    return models


def delayed_cells(models, build):
    """A run-time copy of the cell models in which every flop and latch output has 100 ps of delay.

    With zero-delay models a flop behind a clock gate or a clock buffer sees its edge some delta cycles after the
    flops on the root clock have already changed, and takes the new value of its scan input, so a bit is lost."""
    text = models["cells"].read_text()
    delayed, count = re.subn(r"^(\s*)buf \((Q|Q_N), ", r"\1buf #(0.1) (\2, ", text, flags=re.MULTILINE)
    delayed, inverted = re.subn(r"^(\s*)not \((Q|Q_N), ", r"\1not #(0.1) (\2, ", delayed, flags=re.MULTILINE)
    if count + inverted < 20 or not re.search(r"module sg13g2_sdfrbpq_1 .*?buf #\(0\.1\) \(Q, ", delayed, re.DOTALL):
        raise CannotRun(f"the flop outputs in {models['cells']} no longer match the pattern that delays them")
    path = build / "sg13g2_stdcell_delayed.v"
    path.write_text(delayed)
    return path


def netlist_from_database(database, netlist, log):
    """Writes the netlist of an OpenROAD database without its fill, decap and tap cells."""
    script = netlist.with_suffix(".tcl")
    script.write_text(
        f"read_db {database}\n"
        "set removed {}\n"
        "foreach library [[ord::get_db] getLibs] {\n"
        "    foreach master [$library getMasters] {\n"
        "        set name [$master getName]\n"
        "        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}\n"
        "                || [string match *fill* $name] || [string match *decap* $name] || [string match *tap* $name]} {\n"
        "            lappend removed $name\n"
        "        }\n"
        "    }\n"
        "}\n"
        f"write_verilog -remove_cells $removed {netlist}\n")
    openroad = os.environ.get("OPENROAD", "openroad")
    command = [openroad, "-exit", "-no_init", "-no_splash", "-threads", "1", str(script)]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"openroad could not write the netlist: {error}")
    if result.returncode != 0 or not netlist.is_file():
        raise CannotRun(f"openroad could not write the netlist from {database} (see {log})")


def prepare_netlist(design, build):
    if not design.is_file():
        raise CannotRun(f"{design} does not exist")
    if design.suffix != ".odb":
        return design
    netlist = build / (design.stem + ".v")
    netlist_from_database(design.resolve(), netlist.resolve(), build / "write_netlist.log")
    return netlist


def run(command, log, timeout, what):
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{what} ran past {timeout} s (see {log})")
    except OSError as error:
        raise CannotRun(f"{what} could not start: {error}")
    if result.returncode != 0:
        raise CannotRun(f"{what} failed with status {result.returncode} (see {log})")
    return time.monotonic() - start


def compile_netlist(netlist, bench, top, build):
    """Icarus image of a netlist with the kit's cell and SRAM models. Returns the image and the seconds taken."""
    models = kit_models()
    cells = delayed_cells(models, build)
    image = build / f"{top}.vvp"
    command = ["iverilog", "-g2005", "-DFUNCTIONAL", "-s", top, "-o", str(image), str(bench), str(netlist), str(cells),
               str(models["udp"]), str(models["sram"]), str(models["sram_core"])]
    seconds = run(command, build / "compile.log", 900, "iverilog")
    return image, seconds


# CHAIN REPORT
def read_chains(path):
    if not path.is_file():
        raise CannotRun(f"the chain report {path} does not exist")
    lengths = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = CHAIN_LINE.match(line.strip())
        if match is None:
            raise CannotRun(f"{path}:{number} is not a chain line: {line.strip()}")
        chain = int(match.group(1))
        if chain in lengths:
            raise CannotRun(f"{path}:{number} lists chain {chain} twice")
        if int(match.group(3)) < 1:
            raise CannotRun(f"{path}:{number} gives chain {chain} no flops")
        lengths[chain] = int(match.group(3))
    if sorted(lengths) != list(range(CHAINS)):
        raise CannotRun(f"{path} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


# PATTERNS
def patterns(lengths, seed):
    """Per chain the bits driven into scan_in, cycle by cycle, and the phase that each cycle belongs to.

    Every chain gets the flush pattern 0011 and a walking one and zero, then a random load that the inverted flush
    pattern unloads. Each phase is as long as the longest chain, so that every chain is flushed by it."""
    longest = max(lengths.values())
    flush_length = (longest + 8 + 3) // 4 * 4
    walk = "0" * 16 + "1" + "0" * 16 + "1" * 16 + "0" + "1" * 16
    generator = random.Random(seed)
    streams = {}
    for chain in lengths:
        flush = ("0011" * (flush_length // 4))
        load = "".join(generator.choice("01") for _ in range(longest))
        unload = ("1100" * (flush_length // 4))
        streams[chain] = flush + walk + load + unload
    phases = (["flush"] * flush_length + ["walking"] * len(walk) + ["random load"] * longest
              + ["unload"] * flush_length)
    return streams, phases


# RESPONSE
def read_response(path, cycles):
    if not path.is_file():
        raise CannotRun(f"the simulation wrote no response ({path})")
    lines = path.read_text().split()
    if len(lines) != cycles + 1 or any(len(line) != CHAINS or set(line) - set("01xz") for line in lines):
        raise CannotRun(f"{path} has {len(lines)} lines, not {cycles + 1} of {CHAINS} bits")
    return {chain: "".join(line[CHAINS - 1 - chain] for line in lines) for chain in range(CHAINS)}


def measured_delay(sent, read, longest):
    """The delay in clocks at which scan_out repeats scan_in over the whole run, or None."""
    for delay in range(1, 2 * longest + 1):
        span = len(read) - delay
        if span > longest and read[delay:delay + span] == sent[:span]:
            return delay
    return None


def compare(chain, length, sent, read, phases, longest):
    """Failure messages for one chain."""
    failures = []
    delay = measured_delay(sent, read, longest)
    if delay is None:
        failures.append(f"chain {chain}: scan_out[{chain}] repeats scan_in[{chain}] at no delay up to {2 * longest} "
                        f"clocks, the report lists {length} flops")
    elif delay != length:
        failures.append(f"chain {chain}: {delay} clocks from scan_in[{chain}] to scan_out[{chain}], "
                        f"the report lists {length} flops")
    for phase in dict.fromkeys(phases):
        cycles = [n for n, name in enumerate(phases) if name == phase and n + length < len(read)]
        wrong = [n for n in cycles if read[n + length] != sent[n]]
        if wrong:
            first = wrong[0]
            failures.append(f"chain {chain}: {phase}: {len(wrong)} of {len(cycles)} bits differ, first the bit sent "
                            f"in cycle {first}, sent {sent[first]}, read {read[first + length]} in cycle "
                            f"{first + length}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a netlist.")
    parser.add_argument("design", nargs="?", default="build/flow/final.odb",
                        help="an OpenROAD database, whose netlist is written first, or a Verilog netlist")
    parser.add_argument("--chains", default="build/flow/reports/scan_chains.txt", help="the flow's chain report")
    parser.add_argument("--build", default="build/dftsim/scan_shift", help="folder for the run")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random load")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    try:
        lengths = read_chains(Path(arguments.chains))
        netlist = prepare_netlist(Path(arguments.design), build)
        image, compile_seconds = compile_netlist(netlist, ROOT / "scripts" / "scan_shift_tb.v", "scan_shift_tb", build)

        streams, phases = patterns(lengths, arguments.seed)
        cycles = len(phases)
        stimulus = build / "stimulus.txt"
        with open(stimulus, "w") as handle:
            for n in range(cycles):
                handle.write("".join(streams[chain][n] for chain in reversed(range(CHAINS))) + "\n")
        response = build / "response.txt"
        response.unlink(missing_ok=True)
        simulation_seconds = run(["vvp", "-n", str(image), f"+stimulus={stimulus}", f"+response={response}",
                                  f"+cycles={cycles}"], build / "simulation.log", TIMEOUT_S, "vvp")
        read = read_response(response, cycles)
    except CannotRun as error:
        print(f"scan_shift: FAIL, cannot run: {error}")
        return 1

    longest = max(lengths.values())
    failures = []
    for chain in range(CHAINS):
        failures += compare(chain, lengths[chain], streams[chain], read[chain], phases, longest)
    print(f"scan_shift: {netlist}, {CHAINS} chains, {sum(lengths.values())} flops, {cycles} shift cycles at 40 ns")
    print(f"scan_shift: compile {compile_seconds:.0f} s, simulation {simulation_seconds:.0f} s, "
          f"total {time.monotonic() - start:.0f} s")
    for failure in failures:
        print(f"scan_shift: {failure}")
    if failures:
        print(f"scan_shift: FAIL, {len(failures)} faults")
        return 1
    print("scan_shift: PASS, every chain shifts the flush, walking and random patterns at its reported length")
    return 0


if __name__ == "__main__":
    sys.exit(main())
