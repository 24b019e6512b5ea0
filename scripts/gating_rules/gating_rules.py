#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
PROBE_FILES = ("clock_gate_cell.sv", "tie_high_cell.sv", "tie_low_cell.sv", "gating_rules_probe.sv", "gating_rules_tb.sv")
TOP = "gating_rules_tb"
BUILD_TIMEOUT_S = 900
RUN_TIMEOUT_S = 600

# The bench's own build flags, so that the probe sees the bench as the sign-off bench runs it
VERILATOR_FLAGS = ["--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                   "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
                   "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "4",
                   "--output-split-cfuncs", "1000"]

VERDICT = re.compile(r"^gating_rules: (PASS|FAIL.*)$", re.MULTILINE)
TALLY = re.compile(r"^gating_rules: (\d+ gates, .*)$", re.MULTILINE)
BENCH = re.compile(r"^BENCH (PASS|FAIL.*)$", re.MULTILINE)


class CannotRun(Exception):
    pass


def run(command, log, timeout, what, cwd=ROOT):
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{what} ran past {timeout} s (see {log})")
    except OSError as error:
        raise CannotRun(f"{what} could not start: {error}")
    if result.returncode != 0:
        raise CannotRun(f"{what} failed with status {result.returncode} (see {log})")
    return time.monotonic() - start


# SOURCES
def read_design():
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    tests = [argument.split("=", 1)[1] for argument in bench["plusargs"] if argument.startswith("+test=")]
    if len(tests) != len(bench["plusargs"]):
        raise CannotRun("design.json gives a bench plusarg other than +test=")
    periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"]
    if len(periods) != 1:
        raise CannotRun("design.json does not give the clk period")
    period = periods[0]
    return [ROOT / name for name in bench["files"]], tests, period


def kit_models():
    sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    models = [sram / "RM_IHPSG13_1P_512x64_c2_bm_bist.v", sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    for model in models:
        if not model.is_file():
            raise CannotRun(f"the kit's model {model} is missing")
    return models


def build_bench(rtl, bench_files, build, jobs):
    sources = sorted(rtl.resolve().glob("*.sv"))
    if not sources:
        raise CannotRun(f"no RTL in {rtl}")
    objects = build.resolve() / "obj"
    command = (["verilator"] + VERILATOR_FLAGS
               + ["--Mdir", str(objects), "--cc", "--main", "--exe", "--prefix", "Vbench", "--top-module", TOP,
                  "-o", "bench", f"-I{ROOT / 'tb'}", f"-I{rtl.resolve()}"]
               + [str(path) for path in kit_models() + sources + bench_files + [HERE / name for name in PROBE_FILES]])
    seconds = run(command, build / "verilate.log", BUILD_TIMEOUT_S, "verilator")
    seconds += run(["make", "-s", "-C", str(objects), "-f", "Vbench.mk", f"-j{jobs}", "OPT_FAST=-O1",
                    "OPT_GLOBAL=-O1", "OBJCACHE="], build / "compile.log", BUILD_TIMEOUT_S, "the C++ build")
    return objects / "bench", seconds


# RUNS
def run_test(image, test, period, build):
    log = build / f"{test}.log"
    command = [str(image), "+verilator+seed+1", f"+test={test}", f"+period_ns={period}"]
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT_S,
                                    cwd=ROOT).returncode
    except subprocess.TimeoutExpired:
        status = f"timed out after {RUN_TIMEOUT_S} s"
    seconds = time.monotonic() - start
    text = log.read_text(errors="replace")
    verdict = VERDICT.findall(text)
    tally = TALLY.findall(text)
    bench = BENCH.findall(text)
    return {"test": test, "status": status, "seconds": seconds, "log": log,
            "finished": status == 0 and len(verdict) == 1 and len(bench) == 1,
            "rules": verdict[-1] if verdict else "none",
            "bench": bench[-1] if bench else "none",
            "tally": tally[-1] if tally else ""}


def main():
    parser = argparse.ArgumentParser(description="Clock-gating rules of the moment unit and the shadow banks, "
                                                 "watched inside the RTL under the bench's tests.")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL")
    parser.add_argument("--build", default="build/gating_rules", help="folder for the model and the logs")
    parser.add_argument("--tests", nargs="*", help="a subset of the bench's tests (all of design.json's by default)")
    parser.add_argument("--jobs", type=int, default=4, help="threads for the build and runs at once")
    parser.add_argument("--expect-violation", action="store_true",
                        help="pass only if the probe reports a violation (for a mutated RTL copy)")
    arguments = parser.parse_args()

    label = arguments.rtl
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    try:
        bench_files, tests, period = read_design()
        if arguments.tests:
            unknown = sorted(set(arguments.tests) - set(tests))
            if unknown:
                raise CannotRun(f"no such bench test: {' '.join(unknown)}")
            tests = arguments.tests
        image, build_seconds = build_bench(Path(arguments.rtl), bench_files, build, arguments.jobs)
    except CannotRun as error:
        print(f"gating_rules: FAIL, cannot run: {error}")
        return 1
    print(f"gating_rules: {label}: bench built in {build_seconds:.0f} s, {len(tests)} tests at {period} ns")

    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda test: run_test(image, test, period, build), tests))
    for result in results:
        note = result["tally"] if result["rules"] == "PASS" else result["rules"]
        if not result["finished"]:
            note = f"did not finish (status {result['status']}, see {result['log']}); {note}"
        print(f"gating_rules: {label}: {result['test']:<15} bench {result['bench'].split()[0]:<4} "
              f"rules {result['rules'].split()[0].rstrip(',')} {result['seconds']:5.1f} s  {note}")
    print(f"gating_rules: {label}: runs took {time.monotonic() - start:.0f} s")

    unfinished = [result["test"] for result in results if not result["finished"]]
    if arguments.expect_violation:
        caught = [result["test"] for result in results if result["rules"].startswith("FAIL at ")]
        if unfinished:
            print(f"gating_rules: FAIL, {label}: {len(unfinished)} runs did not finish: {' '.join(unfinished)}")
            return 1
        if not caught:
            print(f"gating_rules: FAIL, {label}: no run showed a violation")
            return 1
        print(f"gating_rules: PASS, {label}: violation caught in {len(caught)} of {len(results)} runs: "
              f"{' '.join(caught)}")
        return 0

    failed = [result["test"] for result in results
              if result["finished"] and (result["rules"] != "PASS" or result["bench"] != "PASS")]
    if failed:
        print(f"gating_rules: FAIL, {label}: {len(failed)} runs failed: {' '.join(failed)}")
    if unfinished:
        print(f"gating_rules: FAIL, {label}: {len(unfinished)} runs did not finish: {' '.join(unfinished)}")
    if failed or unfinished:
        return 1
    print(f"gating_rules: PASS, {label}: both rules held in {len(results)} of {len(results)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
