#!/usr/bin/env python3
# =============================================================================
# run_flow_faults.py : each flow check passes clean and fails its fault
# =============================================================================

import argparse
import os
import subprocess
import sys


def run(command, env=None):
    result = subprocess.run(command, env={**os.environ, **(env or {})},
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True, help="the good placed database")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--faults", required=True, help="folder written by flow_faults.py")
    parser.add_argument("--growth-to-come", default="0.08", help="as the Makefile gives the floorplan check")
    parser.add_argument("--pending", default="signoff/pending", help="as the Makefile gives the floorplan check")
    args = parser.parse_args()

    def floorplan(database=args.database, config=args.config):
        return run(["openroad", "-python", "-no_splash", "-exit", "flow/scripts/check_floorplan.py", database,
                    "--config", config, "--outline", args.outline, "--growth-to-come", args.growth_to_come,
                    "--pending", args.pending])

    def placed(database=args.database, sdc=args.sdc):
        return run(["openroad", "-no_splash", "-exit", "-threads", "4", "flow/scripts/check_placed.tcl"],
                   {"CHECK_LIBERTY": " ".join(args.liberty), "CHECK_DATABASE": database,
                    "ECHO_SYNTH_SDC": os.path.abspath(sdc)})

    failures = 0
    for name, check in (("floorplan", floorplan), ("placed", placed)):
        code, output = check()
        clean = code == 0
        print(f"{'PASS' if clean else 'FAIL'}  {name} check on the good inputs")
        if not clean:
            print(output[-3000:])
            failures += 1

    for line in open(os.path.join(args.faults, "faults.txt")):
        name, kind, says = line.rstrip("\n").split("\t")
        path = os.path.join(args.faults, name)
        if kind == "floorplan":
            code, output = floorplan(database=path + ".odb")
        elif kind == "floorplan_config":
            code, output = floorplan(config=path + ".mk")
        elif kind == "placed":
            code, output = placed(database=path + ".odb")
        elif kind == "placed_sdc":
            code, output = placed(sdc=path + ".sdc")
        else:
            sys.exit(f"run_flow_faults.py: unknown kind {kind}")
        caught = code != 0 and says in output
        print(f"{'PASS' if caught else 'FAIL'}  {name:<24} caught by the {kind} check ({says})")
        if not caught:
            print(output[-3000:])
            failures += 1

    if failures:
        sys.exit(f"{failures} flow checks did not behave")


if __name__ == "__main__":
    main()
