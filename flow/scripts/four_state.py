#!/usr/bin/env python3
# =============================================================================
# four_state.py : Icarus four-state run of outputs after reset
# =============================================================================

import argparse
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]


def fail(reason):
    print(f"four_state: {reason}")
    print("FOUR-STATE FAIL")
    sys.exit(1)


def need_file(path, what):
    if not Path(path).is_file():
        fail(f"missing {what}: {path}")
    return Path(path)


def sram_copy(kit_model, out):
    # The kit models read mem before they declare it, which Icarus refuses to
    # bind, so a run-time copy declares it first. Nothing else changes.
    text = kit_model.read_text()
    declaration = re.compile(r"^[ \t]*reg \[DATA_WIDTH-1:0\][ \t]+mem \[0:RAM_DEPTH-1\];\n", re.M)
    found = declaration.findall(text)
    anchor = "  reg  csb0_reg;\n"
    if len(found) != 1 or text.count(anchor) != 1:
        fail(f"memory declaration or first register not found once in {kit_model}")
    text = declaration.sub("", text)
    text = text.replace(anchor, found[0] + anchor)
    out.write_text(text)
    return out


def run(command, log, timeout, what):
    print("+ " + " ".join(str(part) for part in command))

    # iverilog runs its preprocessor and compiler as children, so a time-out
    # ends the whole process group.
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, cwd=log.parent, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        fail(f"{what} timed out after {timeout} s")
    log.write_text(output)
    return process.returncode, output


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default=str(PROJECT / "build/flow/results/sky130hd/echo_synth/base/1_2_yosys.v"),
                    help="gate-level netlist of echo_synth")
parser.add_argument("--rtl", action="store_true", help="simulate the RTL of design.json instead")
parser.add_argument("--build", default=str(PROJECT / "build/four_state"))
parser.add_argument("--timeout", type=int, default=300, help="seconds for each of compile and run")
parser.add_argument("--check-cycles", type=int, default=400)
args = parser.parse_args()

build = Path(args.build).resolve()
build.mkdir(parents=True, exist_ok=True)

# ---- Tools and kit models ---------------------------------------------------

for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"{tool} not on PATH")

if "PDK_ROOT" not in os.environ:
    fail("PDK_ROOT is not set")
kit = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref"
cells = kit / "sky130_fd_sc_hd/verilog"
models = [need_file(cells / "primitives.v", "cell primitives"),
          need_file(cells / "sky130_fd_sc_hd.v", "cell models")]
for macro in ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"):
    kit_model = need_file(kit / f"sky130_sram_macros/verilog/{macro}.v", "SRAM model")
    models.append(sram_copy(kit_model, build / f"{macro}.v"))

# ---- Design -----------------------------------------------------------------

if args.rtl:
    design = json.loads(need_file(PROJECT / "design.json", "design list").read_text())
    sources = [need_file(PROJECT / name, "RTL file") for name in design["files"]]
    label = "RTL"
else:
    # The flow may rewrite the netlist during the run, so a copy is simulated.
    netlist = need_file(args.netlist, "netlist")
    copy = build / "netlist.v"
    shutil.copyfile(netlist, copy)
    sources = [copy]
    digest = hashlib.sha256(copy.read_bytes()).hexdigest()[:16]
    label = f"{netlist} (sha256 {digest})"

harness = need_file(PROJECT / "tb/four_state_tb.v", "harness")

# ---- Compile ----------------------------------------------------------------

# FUNCTIONAL selects the cell models without timing checks. UNIT_DELAY gives
# every flop 1 ns from clock to output, so that a flop whose clock passes a
# gate or buffer still samples its input as it was before the edge.
image = build / "four_state.vvp"
if image.exists():
    image.unlink()
compile_command = ["iverilog", "-g2012", "-Wimplicit", "-Wportbind", "-Wselect-range",
                   "-DFUNCTIONAL", "-DUNIT_DELAY=#1",
                   "-s", "four_state_tb", f"-Pfour_state_tb.CHECK_CYCLES={args.check_cycles}",
                   "-o", image, harness, *models, *sources]
status, output = run(compile_command, build / "compile.log", args.timeout, "compile")
print(output, end="")
if status != 0 or not image.is_file():
    fail(f"compile failed (exit {status}), see {build / 'compile.log'}")

# A port width mismatch, an unbound port or an implicit wire is only a warning
# in Icarus, so every warning fails. The one notice let through makes an always_comb block
# of the RTL sensitive to a whole vector, which changes no value.
harmless = "sorry: constant selects in always_* processes are not fully supported"
notices = [line for line in output.splitlines()
           if re.search(r"\b(warning|sorry)\b", line, re.I) and harmless not in line]
if notices:
    fail(f"{len(notices)} warnings from the compile, first: {notices[0]}")

# ---- Simulate ---------------------------------------------------------------

print(f"Design: {label}")
status, output = run(["vvp", "-n", image], build / "simulate.log", args.timeout, "simulation")
for line in output.splitlines():
    if not line.startswith("FOUR-STATE"):
        print(line)
lines = [line for line in output.splitlines() if line.strip()]

verdicts = [line for line in lines if line.startswith("FOUR-STATE")]
if status != 0:
    fail(f"simulation exited with {status}")
if len(verdicts) != 1 or verdicts[0] not in ("FOUR-STATE PASS", "FOUR-STATE FAIL"):
    fail("the harness gave no single verdict line")
if "$finish called" not in lines[-1]:
    fail("the harness did not reach $finish after its verdict")

print(verdicts[0])
sys.exit(0 if verdicts[0] == "FOUR-STATE PASS" else 1)
