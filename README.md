# echo_synth

`echo_synth` is the pulse-Doppler echo synthesizer of the Rameswaram-RTG radar
test set. For every radar pulse it schedules one delayed, phase-rotated replica
of a stored pulse template for each of up to 32 synthetic targets and plays the
replicas onto a 24-bit I/Q sample bus, one sample per 12.0 ns cycle. It is one
flat sky130hd block with seven SRAM macros, configured over a 25 MHz register
ring.

![Routed layout](doc/images/routed.png)

The datasheet is in `doc/`: the specification (`doc/specification.rst`), the
ports, registers and ordering rules (`doc/interface.rst`), the floorplan
(`doc/floorplan.rst`), integration notes and the design review table. Runs
that decided something are recorded in `runs/`.

## Status

The block is **not signed off**. It is routed to GDS (run `base`), and the
full `signoff run` of that layout ends SIGNOFF OPEN: every failure stands
in `signoff/pending` with its figure and cause. Function, equivalence,
crossings, structure, placement, macros, grid, power, IR drop, LVS and the
SDC checks pass. The
open items, recorded in the run records *First route to GDS*, *Clock tree
trials* and *Density after the tree*, are these:

- Setup misses by 2.09 ns at ss on 32 endpoints, hold by 1.77 ns at ss and
  0.61 ns at ff on about 33, and reset removal by 1.00 ns on 8. The worst
  hold and removal paths end on target-state flops whose gate drives its
  two leaf buffers over a detoured net of 0.62 pF (2.8 ns of slew), since
  the flow takes the builder's root buffer off small gated groups.
- 488 pins exceed the 1 ns slew limit at ss and 29 the capacitance limit,
  mostly in lane 1; 651 nets break an antenna rule, and antenna repair is
  not in the flow.
- Global routing keeps about 300 overflow, and detailed routing ends with
  63 markers at the turned target table's met4 pins, where the DRC deck
  finds 121 width and spacing markers.
- Clock insertion delay is 3.65 to 7.27 ns at ss against 3.5 ns, port
  registers stand 1.04 ns from their mean, 177 clock pins exceed 150 ps
  of slew at tt, and the idle-power ratio is over 15%.
- Four 100 um regions of the routed layout are denser than 65%, the
  densest 68.6%.

Flow figures name their run in `runs/runs.csv`; `base` is the committed
configuration, built by `make final` (its placement and tree are those of
run `r53`, built on six threads, and the rest on eight). Bench, coverage and mutant figures
come from `signoff run signoff/echo_synth.toml --only
lock,design,bench,coverage,mutants`, and the layout and timing figures
from the full `signoff run` of the routed `base` layout.

| Target (specification) | Value | Measured | Run |
|---|---|---|---|
| Core clock at ss_100C_1v60, placed, scan chains, 5% OCV, 0.36 ns | 12.0 ns | WNS +0.49 ns (flow report); `signoff run --early` passes | `base` placement (`r53`) |
| Core clock at ss after routing, extracted | 12.0 ns | setup WNS -2.09 ns, 32 of 16,166 endpoints; hold WNS -1.77 ns, 31 endpoints | `base`, `signoff run` |
| Hold at ff_n40C_1v95 after routing | 0 ns | WNS -0.61 ns, 33 endpoints | `base`, `signoff run` |
| Clock insertion delay, ss, gates included | at most 3.5 ns | 3.65 to 7.27 ns, mean 4.53 ns (routed, extracted) | `base`, `make clock-report` |
| Planned size | about 36,000 cells | 58,728 cells at LANES = 3 | `make synth` |
| Largest walk, 32 targets | at most 96 cycles | 77 cycles | bench, all runs |
| Echo latency, every run | at most 12, one value | 10 in every run | bench, all runs |
| Smallest start spacing, workload | at most 2 samples | 0 (coincident echoes) | bench `workload` |
| Line and branch coverage | at least 90% | 99.7% lines, 98.4% branches | `make check` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | `make check` |
| Utilization | 46% at the outline | 32.9% synthesized, 42.2% routed | `base`, `make utilization` |
| Region density | below 65% | 68.6% densest 100 um region routed, 4 regions over (63.4% at placement) | `base`, `make utilization` |
| Global route | no overflow | 282 after the tree, 302 after repair | `base` |
| Detailed route | no violation | 63 router markers (turned table's met4 pins) | `base`, `signoff run` |
| Idle power ratio, ss, standard cells | at most 15% | 18.7% (7.42 of 39.70 mW, extracted) | `base`, `make idle-power` |
| Static IR drop | at most 2% per rail | 0.40% vccd1, 0.41% vssd1 (SRAMs at 4 mW each, estimate) | `base`, `signoff run` |
| DRC | clean | 121 markers (120 m4.1, 1 m4.2) at the turned table's met4 pins | `base`, `signoff run` |
| LVS | clean | clean (SRAMs as black boxes) | `base`, `signoff run` |

## Cells by unit

Synthesis (`make synth`, slow-corner mapping, hierarchy kept) gives the
counts below at `LANES` = 3 (`flow/scripts/cell_count.py` on the synthesis
report). The first synthesis gave 77,730 cells at four lanes and 64,335 at
three, so `LANES` is 3. The lanes' multipliers are Booth rows in carry-save
form, mapped for speed, which is why they exceed the first estimate.

| Unit | Cells | Area (um2) |
|---|---|---|
| Pulse capture | 391 | 5,195 |
| Sample timer | 473 | 2,813 |
| Target updater | 1,686 | 14,442 |
| Target state | 4,727 | 49,640 |
| Queue control | 3,436 | 24,727 |
| Emission merge | 10,193 | 98,899 |
| Emitter lanes (3) | 32,495 | 196,396 |
| Output stage | 2,271 | 15,766 |
| Register ring | 2,456 | 21,012 |
| Wrappers and top | 600 | 7,694 |
| Total | 58,728 | 436,583 |


## RTL freeze

The RTL is frozen at commit 95da34a (`rtl/`, `design.json`), the RTL that
every run of `runs/` since the floorplan rework has used. The first route
and sign-off called for no RTL change: the clock-gate enables have 1.9 ns
or more with ideal clocks (run record *Clock tree trials*, section 3), and the open items
above lie in the floorplan, the tree and the router. From here an RTL change
needs a reason from a report, a review or a failing test, recorded in
`runs/` or in the commit message.

## Tools

The project needs the machine's `signoff` command, which is the sign-off of
this block: only `SIGNOFF PASS` from it is signed off. It also uses
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, Python 3 with pytest, and the sky130A kit in
`$PDK_ROOT` with its SRAM macros.


## Use

The test command, which CI runs, is:

    make check

It runs the model's unit tests, `signoff run signoff/echo_synth.toml --only
lock,design,bench,coverage,mutants`, the flow through detailed placement
with its own checks (which stop on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply), the
floorplan check (utilization, region density, keep-outs, pin sides, the
sample register at the north gap, macro orientations, channels and the scan
chains), and `signoff run --early` on the placed database. It took 15
minutes on 8 threads from a clean clone with an empty HOME (`.ci/run` at
commit 89fee8f). `make
place`, `cts`, `route` and `final` build the
flow stage by stage, each restarting from the first stage whose inputs
changed in content; `build/` holds every result and is not committed.
`make check-faults` shows each flow check failing on a planted fault.
`python3 tests/gen_cases.py` regenerates the bench's cases in `tests/cases/`
from the reference model, and `make layout-image` draws the picture above
from the final database.

`make signoff` builds everything to GDS and runs the whole `signoff run`,
then the project's own checks, each of which has been seen failing on a bad
input. A failing own check whose target stands in `signoff/pending` (as
`clock_report`, say) is reported as a listed miss, and a listed one that
passes fails, as `signoff` treats its own rows. The floorplan check reads
its misses the same way.

| Target | Script | What it measures | Result on `base` |
|---|---|---|---|
| `four-state` | `flow/scripts/four_state.py` | Icarus, four-state: no control or sample output unknown after reset | pass |
| `scan-flush` | `flow/scripts/scan_flush.py` | Shift through all eight chains on the final netlist | pass, 8 chains |
| `clock-report` | `flow/scripts/clock_report.tcl` | Insertion delay and skew, all and port registers, each mode and corner; fails over 3.5 ns at ss | listed miss: 7.27 ns at ss |
| `utilization` | `flow/scripts/density.py` | Utilization of the synthesized netlist and of the final layout, regions of 100 um | 42.2%, 4 regions over 65% |
| `idle-power` | `flow/scripts/idle_power.py` | Idle standard-cell power against full load at ss, each over its bench window; fails over 15% | listed miss: 18.7% |
