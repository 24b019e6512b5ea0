#!/usr/bin/env python3
import argparse
import os
import sys
import time
from pathlib import Path

from scan_shift import ROOT, CannotRun, compile_netlist, kit_models, prepare_netlist, run

OUTPUTS = (("mom_valid", 1), ("hreadyout", 1), ("hresp", 1), ("mom_power", 32), ("mom_velocity", 16),
           ("mom_lag_short", 16), ("mom_lag_long", 16), ("hrdata", 32), ("scan_out", 9))
CONTROL = ("mom_valid", "hreadyout", "hresp")
MINIMUM_SAMPLES = 500


def elaborate_rtl(rtl, build):
    """The RTL as Yosys elaborates it (read_slang, proc), written as Verilog that Icarus reads."""
    sources = sorted(rtl.glob("*.sv"))
    if not sources:
        raise CannotRun(f"no RTL in {rtl}")
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    libraries = [pdk / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib",
                 pdk / "sg13g2_sram" / "lib" / "RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"]
    for library in libraries:
        if not library.is_file():
            raise CannotRun(f"the kit's library {library} is missing")
    netlist = build / "arcus_spp_rtl.v"
    script = build / "elaborate.ys"
    script.write_text("".join(f"read_liberty -lib {library}\n" for library in libraries)
                      + f"read_slang --top arcus_spp {' '.join(str(source.resolve()) for source in sources)}\n"
                      + "hierarchy -check -top arcus_spp\n"
                      + "proc\n"
                      + "opt_clean\n"
                      + f"write_verilog -noattr {netlist.resolve()}\n")
    run([os.environ.get("YOSYS", "yosys"), "-q", "-s", str(script.resolve())], build / "elaborate.log", 600, "yosys")
    return netlist


def unknown_outputs(response):
    """{signal: (first time in ns, bits seen unknown, samples with an unknown bit)} and the sample count."""
    if not response.is_file():
        raise CannotRun(f"the simulation wrote no response ({response})")
    unknown = {}
    samples = 0
    for number, line in enumerate(response.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2 + len(OUTPUTS) or any(len(value) != width for value, (_, width) in zip(fields[2:], OUTPUTS)):
            raise CannotRun(f"{response}:{number} is not an output sample: {line}")
        samples += 1
        for value, (name, width) in zip(fields[2:], OUTPUTS):
            bits = [width - 1 - index for index, bit in enumerate(value) if bit in "xXzZ"]
            if bits:
                first, seen, count = unknown.get(name, (float(fields[0]), set(), 0))
                unknown[name] = (first, seen | set(bits), count + 1)
    if samples < MINIMUM_SAMPLES:
        raise CannotRun(f"{response} holds {samples} samples, fewer than {MINIMUM_SAMPLES}")
    return unknown, samples


def bit_list(name, width, bits):
    if width == 1:
        return name
    return ", ".join(f"{name}[{bit}]" for bit in sorted(bits, reverse=True)[:8]) + (" ..." if len(bits) > 8 else "")


def simulate(label, netlist, build):
    build.mkdir(parents=True, exist_ok=True)
    image, compile_seconds = compile_netlist(netlist, ROOT / "scripts" / "four_state_tb.v", "four_state_tb", build)
    response = build / "response.txt"
    response.unlink(missing_ok=True)
    log = build / "simulation.log"
    seconds = run(["vvp", "-n", str(image), f"+response={response}"], log, 1800, "vvp")
    if "four_state_tb: done" not in log.read_text():
        raise CannotRun(f"the {label} simulation stopped early (see {log})")
    unknown, samples = unknown_outputs(response)
    print(f"four_state: {label}: {netlist}, {samples} output samples after reset, "
          f"compile {compile_seconds:.0f} s, simulation {seconds:.0f} s")
    failures = []
    widths = dict(OUTPUTS)
    for name, _ in OUTPUTS:
        if name in unknown:
            first, bits, count = unknown[name]
            kind = "control output" if name in CONTROL else "output"
            failures.append(f"{label}: {kind} {bit_list(name, widths[name], bits)} is X or Z from {first:.3f} ns "
                            f"({count} of {samples} samples)")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation: no output is X or Z after reset.")
    parser.add_argument("design", nargs="?", default="build/flow/final.odb",
                        help="an OpenROAD database, whose netlist is written first, or a Verilog netlist")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL that is simulated as well")
    parser.add_argument("--no-rtl", action="store_true", help="simulate the netlist only")
    parser.add_argument("--build", default="build/dftsim/four_state", help="folder for the runs")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    start = time.monotonic()
    failures = []
    try:
        kit_models()
        if not arguments.no_rtl:
            (build / "rtl").mkdir(parents=True, exist_ok=True)
            failures += simulate("RTL", elaborate_rtl(Path(arguments.rtl), build / "rtl"), build / "rtl")
        (build / "netlist").mkdir(parents=True, exist_ok=True)
        netlist = prepare_netlist(Path(arguments.design), build / "netlist")
        failures += simulate("netlist", netlist, build / "netlist")
    except CannotRun as error:
        print(f"four_state: FAIL, cannot run: {error}")
        return 1

    for failure in failures:
        print(f"four_state: {failure}")
    print(f"four_state: total {time.monotonic() - start:.0f} s")
    if failures:
        print(f"four_state: FAIL, {len(failures)} outputs unknown after reset")
        return 1
    print("four_state: PASS, no output is X or Z after reset, through idle cycles and AHB-Lite reads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
