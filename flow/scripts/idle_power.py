#!/usr/bin/env python3
# =============================================================================
# idle_power.py : idle standard-cell power against full load
# =============================================================================

import argparse
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

PROJECT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
SCRIPTS = os.path.join(PROJECT, "flow", "scripts")

# The specification's idle power target, as a share of full load
IDLE_LIMIT = 0.15

# Least share of pins whose activity is measured: recorded in the window,
# the clock's own waveform on ungated clock pins, or a constant
MEASURED_SHARE = 0.95
MEASURED_ORIGINS = ("saif", "clock", "constant")

# Most loaded nets that may lack parasitics, as a share of all loaded nets
MISSING_PARASITICS = 0.005

# Bench runs: result name, bench test, marked window
RUNS = (
    ("load", "workload", "load"),
    ("idle", "idle", "idle"),
)

SIMULATION_SECONDS = 600
TOOL_SECONDS = 1800


class Failure(Exception):
    pass


def run(command, log, seconds, cwd=PROJECT, env=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, env=env, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            raise Failure(f"{os.path.basename(command[0])} ran past {seconds} s (log {log})")
    if result.returncode != 0:
        raise Failure(f"{os.path.basename(command[0])} failed with status {result.returncode} (log {log})")
    return open(log).read()


def digest(paths, extra):
    summary = hashlib.sha256(extra.encode())
    for path in paths:
        with open(path, "rb") as handle:
            summary.update(handle.read())
    return summary.hexdigest()


# -----------------------------------------------------------------------------
# Simulation model
# -----------------------------------------------------------------------------

def openroad_environment(args, **values):
    env = dict(os.environ)
    env["IDLE_POWER_LIBERTY"] = " ".join([args.cell_liberty] + args.macro_liberty)
    env["IDLE_POWER_DATABASE"] = args.database
    for key, value in values.items():
        env["IDLE_POWER_" + key.upper()] = value
    return env


def build_model(args, out):
    netlist = os.path.join(out, "netlist.v")
    log = run(["openroad", "-no_splash", "-exit", "-threads", str(args.threads),
               os.path.join(SCRIPTS, "idle_power.tcl")],
              os.path.join(out, "netlist.log"), TOOL_SECONDS,
              env=openroad_environment(args, netlist=netlist))
    if "netlist written" not in log:
        raise Failure(f"no simulation netlist from {args.database}")

    # Cell models from the Liberty functions. The clock gates have none and
    # come from the harness.
    cells = os.path.join(out, "cells.v")
    run(["yosys", "-q", "-p",
         f"read_liberty -ignore_miss_func -ignore_miss_dir {args.cell_liberty}; write_verilog -noattr {cells}"],
        os.path.join(out, "cells.log"), TOOL_SECONDS)

    sources = [cells, os.path.join(PROJECT, "tb", "idle_power_models.sv"), netlist, args.bench,
               os.path.join(PROJECT, "tb", "idle_power_main.cpp")]
    objects = os.path.join(out, "model")
    command = ["verilator", "--cc", "--exe", "--build", "-j", str(args.threads), "--timing",
               "--top-module", "echo_synth_tb", "--timescale", "1ns/1ps",
               "--trace-saif", "--trace-depth", "2",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Mdir", objects] + sources
    stamp = os.path.join(objects, "inputs.sha256")
    binary = os.path.join(objects, "Vecho_synth_tb")
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
    inputs = digest(sources, " ".join(command) + version)
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == inputs:
        print(f"simulation model unchanged: {binary}")
        return binary

    print("building the simulation model (about four minutes)")
    shutil.rmtree(objects, ignore_errors=True)
    run(command, os.path.join(out, "model.log"), TOOL_SECONDS)
    with open(stamp, "w") as handle:
        handle.write(inputs)
    return binary


# -----------------------------------------------------------------------------
# Activity windows
# -----------------------------------------------------------------------------

def saif_header(path):
    header = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\((TIMESCALE|DURATION)\s+(\d+)\s*(\w*)\)", line.strip())
            if found:
                header[found.group(1)] = (int(found.group(2)), found.group(3))
            if line.lstrip().startswith("(INSTANCE"):
                break
    return header


UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}


def simulate(binary, out, name, test, window):
    activity = os.path.join(out, f"{name}.saif")
    bench_log = os.path.join(out, f"{name}.bench.log")
    for stale in (activity, bench_log):
        if os.path.exists(stale):
            os.remove(stale)
    harness = run([binary, f"+test={test}", f"+window={window}", f"+activity={activity}", f"+log={bench_log}"],
                  os.path.join(out, f"{name}.run.log"), SIMULATION_SECONDS)

    bench = open(bench_log).read() if os.path.exists(bench_log) else ""
    if "BENCH PASS" not in bench:
        raise Failure(f"bench run {test} did not pass on the netlist (log {bench_log})")
    marks = {}
    for edge in ("start", "end"):
        found = re.search(rf"^FIGURE {window}_{edge}_ns (\d+)$", bench, re.MULTILINE)
        if not found:
            raise Failure(f"bench run {test} printed no {window}_{edge}_ns")
        marks[edge] = int(found.group(1))
    found = re.search(rf"^WINDOW {window} (\d+) (\d+)$", harness, re.MULTILINE)
    if not found:
        raise Failure(f"bench run {test} recorded no window")

    header = saif_header(activity)
    if "TIMESCALE" not in header or "DURATION" not in header or header["TIMESCALE"][1] not in UNITS:
        raise Failure(f"{activity} has no readable timescale or duration")
    unit_ns = header["TIMESCALE"][0] * UNITS[header["TIMESCALE"][1]]
    recorded = [int(found.group(1)) * unit_ns, int(found.group(2)) * unit_ns]
    duration = header["DURATION"][0] * unit_ns
    if recorded != [marks["start"], marks["end"]] or abs(duration - (marks["end"] - marks["start"])) > 1e-6:
        raise Failure(f"{activity} covers {recorded[0]:.0f} to {recorded[1]:.0f} ns over {duration:.0f} ns, "
                      f"not the marked {marks['start']} to {marks['end']} ns")
    return activity, marks


# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

def power(args, out, name, activity):
    report = os.path.join(out, name)
    log = run(["openroad", "-no_splash", "-exit", "-threads", str(args.threads),
               os.path.join(SCRIPTS, "idle_power.tcl")],
              os.path.join(out, f"{name}.power.log"), TOOL_SECONDS,
              env=openroad_environment(args, sdc=args.sdc, spef=args.spef or "", scope=args.scope,
                                       activity=activity, report=report))

    origins = {found.group(1): int(found.group(2))
               for found in re.finditer(r"^activity (\w+) (\d+)$", log, re.MULTILINE)}
    pins = sum(origins.values())
    if not pins:
        raise Failure(f"power run {name} counted no pin activity (log {os.path.join(out, name)}.power.log)")
    measured = sum(origins.get(origin, 0) for origin in MEASURED_ORIGINS)

    found = re.search(r"^macros: (\d+)$", log, re.MULTILINE)
    parasitics = re.search(r"^parasitics missing on (\d+) of (\d+) loaded nets$", log, re.MULTILINE)
    if not found or not parasitics or not int(parasitics.group(2)):
        raise Failure(f"power run {name} left out its macro or parasitic count")
    macro_count = int(found.group(1))
    missing, loaded = int(parasitics.group(1)), int(parasitics.group(2))
    if missing > MISSING_PARASITICS * loaded:
        raise Failure(f"power run {name}: {missing} of {loaded} loaded nets have no parasitics")

    with open(report + ".design.json") as handle:
        groups = json.load(handle)
    with open(report + ".macros.json") as handle:
        macros = json.load(handle)
    if len(macros) != macro_count:
        raise Failure(f"power run {name} reported {len(macros)} of {macro_count} macros")
    macro_power = sum(entry["total"] for entry in macros)
    if abs(macro_power - groups["Macro"]["total"]) > 1e-3 * max(macro_power, 1e-9) or groups["Pad"]["total"] != 0.0:
        raise Failure(f"power run {name}: the macro group ({groups['Macro']['total']:.4e} W) is not "
                      f"the {macro_count} macros ({macro_power:.4e} W)")
    cells = groups["Total"]["total"] - macro_power
    by_group = sum(groups[group]["total"] for group in ("Sequential", "Combinational", "Clock"))
    if abs(cells - by_group) > 1e-3 * cells:
        raise Failure(f"power run {name}: standard-cell groups ({by_group:.4e} W) differ from "
                      f"total less macros ({cells:.4e} W)")
    return {
        "cells_w": cells,
        "macros_w": macro_power,
        "groups_w": {group: groups[group]["total"] for group in ("Sequential", "Combinational", "Clock")},
        "pins": pins,
        "origins": origins,
        "measured_share": measured / pins,
        "nets_without_parasitics": missing,
        "loaded_nets": loaded,
    }


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def report(results, args):
    print()
    print(f"{'Run':<6} {'Window (ns)':<22} {'Measured pins':>14} {'Sequential':>11} {'Combinational':>14} "
          f"{'Clock':>9} {'Std cells':>10} {'Macros':>9}")
    for name, result in results.items():
        window = f"{result['window'][0]} to {result['window'][1]}"
        groups = result["groups_w"]
        print(f"{name:<6} {window:<22} {100 * result['measured_share']:>13.1f}% "
              f"{1e3 * groups['Sequential']:>8.2f} mW {1e3 * groups['Combinational']:>11.2f} mW "
              f"{1e3 * groups['Clock']:>6.2f} mW {1e3 * result['cells_w']:>7.2f} mW {1e3 * result['macros_w']:>6.2f} mW")
    for name, result in results.items():
        origins = ", ".join(f"{origin} {count}" for origin, count in sorted(result["origins"].items()))
        print(f"{name} pin activity: {origins}; "
              f"loaded nets without parasitics {result['nets_without_parasitics']} of {result['loaded_nets']}")
    print(f"parasitics: {'read from ' + args.spef if args.spef else 'estimated from placement, not extracted'}")
    if "ratio" in results.get("idle", {}):
        print(f"idle standard-cell power: {100 * results['idle']['ratio']:.1f}% of full load "
              f"(limit {100 * IDLE_LIMIT:.0f}%)")


def main():
    parser = argparse.ArgumentParser(description="Idle standard-cell power against full load, from bench activity")
    parser.add_argument("--database", required=True, help="OpenROAD database of the layout")
    parasitics = parser.add_mutually_exclusive_group(required=True)
    parasitics.add_argument("--spef", help="extracted parasitics of that layout")
    parasitics.add_argument("--estimate", action="store_true", help="estimate parasitics from placement instead")
    parser.add_argument("--sdc", default=os.path.join(PROJECT, "flow", "sdc", "echo_synth_func.sdc"))
    parser.add_argument("--cell-liberty", default=os.path.join(
        os.environ.get("PDK_ROOT", ""), "sky130A", "libs.ref", "sky130_fd_sc_hd", "lib",
        "sky130_fd_sc_hd__ss_100C_1v60.lib"))
    parser.add_argument("--macro-liberty", nargs="+",
                        default=sorted(glob.glob(os.path.join(PROJECT, "build", "flow", "views", "*_slow.lib"))))
    parser.add_argument("--bench", default=os.path.join(PROJECT, "tb", "echo_synth_tb.sv"))
    parser.add_argument("--scope", default="TOP/echo_synth_tb/dut", help="design instance in the activity file")
    parser.add_argument("--out", default=os.path.join(PROJECT, "build", "idle_power"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    results = {}
    failures = []
    try:
        for tool in ("openroad", "yosys", "verilator"):
            if shutil.which(tool) is None:
                raise Failure(f"{tool} is not on PATH")
        for path in [args.database, args.sdc, args.cell_liberty, args.bench] + args.macro_liberty + \
                ([args.spef] if args.spef else []):
            if not os.path.isfile(path):
                raise Failure(f"missing input {path}")
        if not args.macro_liberty:
            raise Failure("no SRAM Liberty given or found in build/flow/views")
        for name in ("database", "sdc", "cell_liberty", "bench", "spef"):
            if getattr(args, name):
                setattr(args, name, os.path.abspath(getattr(args, name)))
        args.macro_liberty = [os.path.abspath(path) for path in args.macro_liberty]

        binary = build_model(args, args.out)
        for name, test, window in RUNS:
            activity, marks = simulate(binary, args.out, name, test, window)
            results[name] = power(args, args.out, name, activity)
            results[name]["window"] = (marks["start"], marks["end"])
            if results[name]["measured_share"] < MEASURED_SHARE:
                failures.append(f"{name}: only {100 * results[name]['measured_share']:.1f}% of pins have measured "
                                f"activity (at least {100 * MEASURED_SHARE:.0f}% needed)")

        if results["load"]["cells_w"] <= 0.0:
            raise Failure("full load gives no standard-cell power")
        results["idle"]["ratio"] = results["idle"]["cells_w"] / results["load"]["cells_w"]
        if results["idle"]["ratio"] > IDLE_LIMIT:
            failures.append(f"idle power is {100 * results['idle']['ratio']:.1f}% of full load, "
                            f"above {100 * IDLE_LIMIT:.0f}%")
    except (Failure, OSError, ValueError, KeyError) as error:
        failures.append(str(error))

    report(results, args)
    with open(os.path.join(args.out, "idle_power.json"), "w") as handle:
        json.dump({"database": args.database, "spef": args.spef, "results": results, "failures": failures},
                  handle, indent=2)
    if failures:
        for failure in failures:
            print(f"failed: {failure}")
        print("IDLE POWER CHECK FAILED")
        sys.exit(1)
    print("IDLE POWER CHECK PASSED" + ("" if args.spef else " (parasitics estimated from placement)"))


if __name__ == "__main__":
    main()
