# =============================================================================
# check_floorplan.py : placed design held to the floorplan targets
# =============================================================================
#
# Run inside OpenROAD:
#   openroad -python -exit flow/scripts/check_floorplan.py DB --config flow/config.mk --outline RPT

import argparse
import fnmatch
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import density  # noqa: E402

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

ROUTING_LAYERS = ("met1", "met4")
MACRO_HALO_UM = 5.0
CORRIDOR_UM = 60.0
CORRIDOR_DENSITY = 0.20
REGION_DENSITY = 0.65
SAMPLE_REGISTER_REACH_UM = 40.0

# Die frozen at RTL freeze (echo_synth floorplan, section 2)
FROZEN_DIE_UM = (2075.06, 1482.40)

# Channel in front of a macro face that carries nets: bottom face, top face
# and side faces (names as in the unturned macro).
CHANNEL_UM = {"bottom": 40.0, "top": 30.0, "left": 15.0, "right": 15.0}

# Interfaces and their edge (stepping A)
PIN_SIDES = [
    ("pulse", "west", ["pulse_*"]),
    ("core clock", "south", ["core_clk"]),
    ("core reset", "west", ["core_rst_n"]),
    ("ring clock", "west", ["ring_clk", "ring_rst_n"]),
    ("ring in", "west", ["ring_in_*"]),
    ("ring out", "west", ["ring_out_*"]),
    ("test", "west", ["test_mode", "scan_en", "scan_in*", "scan_out*"]),
    ("sample", "east", ["sample_*"]),
]

# Orientation of each macro, found by its wrapper's name
ORIENTATIONS = {
    "u_queue_due": "R0",
    "u_queue_info": "MX",
    "u_target_table": "MY",
    "u_template_a": "R0",
    "u_template_b": "MX",
    "u_sincos_a": "R0",
    "u_sincos_b": "MX",
}
TURNED = ("R90", "R270", "MXR90", "MYR90")

# Routing tracks per um that run along a face, with the share that global
# routing leaves after pin access and rails.
ALONG_HORIZONTAL = 0.55 / 0.34 + 0.90 / 0.68   # met1, met3
ALONG_VERTICAL = 0.65 / 0.46 + 0.90 / 0.92     # met2, met4


class Report:
    """Pass or fail by check. A failing check whose key stands in the
    pending list is printed as a listed miss; a listed check that passes
    fails, so that its row is removed."""

    def __init__(self, pending):
        self.failures = []
        self.pending = pending

    def check(self, name, passed, detail):
        key = "floorplan_" + name.replace(" ", "_")
        listed = key in self.pending
        if passed and listed:
            print(f"FAIL  {name:<34} {detail} (passes, but {key} stands in the pending list)")
            self.failures.append(name)
        elif passed:
            print(f"PASS  {name:<34} {detail}")
        elif listed:
            print(f"MISS  {name:<34} {detail} (listed as {key})")
        else:
            print(f"FAIL  {name:<34} {detail}")
            self.failures.append(name)


def pending_rows(path):
    """Keys of the pending list. Rows with a colon belong to signoff, the
    others to the project's own checks, and each needs a reason."""
    rows = {}
    if path is None:
        return rows
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 1)
        if len(fields) < 2:
            sys.exit(f"check_floorplan.py: {path}:{number}: row without a reason: {text}")
        rows[fields[0]] = fields[1]
    return rows


def settings(path):
    found = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check_layers(report, block, config):
    wanted = f"{ROUTING_LAYERS[0]}-{ROUTING_LAYERS[1]}"
    given = f"{config.get('MIN_ROUTING_LAYER')}-{config.get('MAX_ROUTING_LAYER')}"
    report.check("routing layers", given == wanted, f"{given} (specification {wanted})")

    top = block.getTech().findLayer(ROUTING_LAYERS[1]).getRoutingLevel()
    high = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    high.append(bterm.getName())
    report.check("signal pins on met1 to met4", not high, f"{len(high)} above {ROUTING_LAYERS[1]}" + (f": {high[:3]}" if high else ""))


def outline_figures(outline):
    derived = {}
    if outline and os.path.exists(outline):
        for line in open(outline):
            match = re.match(r"(.+?)\s{2,}(\S+)\s*$", line)
            if match:
                derived[match.group(1).strip()] = match.group(2)
    return derived


def check_outline(report, block, config, outline):
    die = block.getDieArea()
    width, height = microns(block, die.dx()), microns(block, die.dy())
    aspect = float(config.get("OUTLINE_ASPECT", "0"))
    report.check("outline aspect", abs(width / height - aspect) <= 0.005 * aspect,
                 f"{width:.2f} x {height:.2f} um, {width / height:.4f} (specification {aspect})")

    frozen = abs(width - FROZEN_DIE_UM[0]) < 0.005 and abs(height - FROZEN_DIE_UM[1]) < 0.005 \
        and die.xMin() == 0 and die.yMin() == 0
    report.check("outline frozen", frozen,
                 f"die {width:.2f} x {height:.2f} um (frozen {FROZEN_DIE_UM[0]:.2f} x {FROZEN_DIE_UM[1]:.2f} um)")

    if not outline or not os.path.exists(outline):
        report.check("utilization basis", False, f"no outline report {outline}")
        return
    derived = outline_figures(outline)
    basis = derived.get("utilization") == config.get("CELL_UTILIZATION") and derived.get("growth") == config.get("CELL_GROWTH")
    report.check("utilization basis", basis,
                 f"utilization {derived.get('utilization')}, growth {derived.get('growth')} (settings {config.get('CELL_UTILIZATION')}, {config.get('CELL_GROWTH')})")


def check_utilization(report, block, config, outline, growth_to_come, bin_um):
    figures = density.measure(block, bin_um)
    target = float(config.get("CELL_UTILIZATION", "0"))
    synthesized = outline_figures(outline).get("synthesized cell area um2")
    if synthesized is None:
        report.check("utilization", False, "no synthesized area in the outline report")
        return
    coming = growth_to_come * float(synthesized)
    projected = (figures["cell_area_um2"] + coming) / figures["free_area_um2"]
    report.check("utilization", projected <= target + 0.005,
                 f"{100 * figures['utilization']:.1f} % placed, {100 * projected:.1f} % with scan, tree and repair to come (target {100 * target:.0f} %)")
    scale = 1.0 + coming / figures["cell_area_um2"]
    worst = max((entry["density"] for entry in figures["bins"]), default=0.0)
    over = [entry for entry in figures["bins"] if entry["density"] * scale > REGION_DENSITY]
    report.check("region density", not over,
                 f"densest {bin_um:g} um region {100 * worst:.1f} % placed, {100 * worst * scale:.1f} % to come, {len(over)} over {100 * REGION_DENSITY:.0f} %")


def macros_of(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def check_keepouts(report, block):
    halo = int(MACRO_HALO_UM * block.getDbUnitsPerMicron())
    zones = []
    for inst in macros_of(block):
        box = inst.getBBox()
        zones.append((inst.getName(), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                intruders.append(f"{inst.getName()} in {name}")
                break
    report.check("macro halos", not intruders, f"{len(intruders)} cells within {MACRO_HALO_UM:g} um of a macro" + (f": {intruders[:2]}" if intruders else ""))

    core = block.getCoreArea()
    depth = int(CORRIDOR_UM * block.getDbUnitsPerMicron())
    corridor = (core.xMin(), core.yMax() - depth, core.xMax(), core.yMax())
    macro_in = [inst.getName() for inst in macros_of(block) if inst.getBBox().yMax() > corridor[1]]
    report.check("north corridor free of macros", not macro_in, f"{CORRIDOR_UM:g} um" + (f", entered by {macro_in}" if macro_in else ""))

    blockages = [blockage for blockage in block.getBlockages()
                 if blockage.getBBox().yMin() <= corridor[1] and blockage.getBBox().yMax() >= corridor[3]
                 and blockage.getBBox().xMin() <= corridor[0] and blockage.getBBox().xMax() >= corridor[2]]
    cells = 0
    for inst in block.getInsts():
        box = inst.getBBox()
        if not inst.getMaster().isBlock() and inst.isPlaced() and box.yMin() >= corridor[1]:
            cells += box.getDX() * box.getDY()
    rows = sum(density.overlap(corridor, density.box_of(row.getBBox())) for row in block.getRows())
    share = cells / rows if rows else 1.0
    report.check("north corridor blockage", bool(blockages), f"{len(blockages)} blockages over the corridor")
    report.check("north corridor density", share <= CORRIDOR_DENSITY, f"{100 * share:.1f} % (at most {100 * CORRIDOR_DENSITY:.0f} %)")


def check_sample_register(report, block):
    """Every flop behind a sample bus port stands at the mouth of the gap
    between the north oscillator table and template, and is fixed there."""
    gap_macros = {unit: inst.getBBox() for inst in macros_of(block)
                  for unit in ("u_sincos_a", "u_template_a") if unit in inst.getName()}
    if len(gap_macros) != 2:
        report.check("sample register at the north gap", False, f"gap macros found: {sorted(gap_macros)}")
        return
    table, template = gap_macros["u_sincos_a"], gap_macros["u_template_a"]
    reach = int(SAMPLE_REGISTER_REACH_UM * block.getDbUnitsPerMicron())
    x0, x1 = table.xMax(), template.xMin()
    y1 = min(table.yMin(), template.yMin())
    flops, away, loose = 0, [], []
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("sample_") or bterm.getNet() is None:
            continue
        drivers = [iterm.getInst() for iterm in bterm.getNet().getITerms() if iterm.isOutputSignal()]
        # An output buffer may stand between the flop and the port.
        while len(drivers) == 1 and is_buffer(drivers[0]):
            drivers = [iterm.getInst() for iterm in drivers[0].findITerm("A").getNet().getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getMaster().isSequential():
            away.append(f"{bterm.getName()} not driven by a flop")
            continue
        flop = drivers[0]
        flops += 1
        box = flop.getBBox()
        if box.xMin() < x0 or box.xMax() > x1 or box.yMax() > y1 or box.yMin() < y1 - reach:
            away.append(f"{flop.getName()} at ({microns(block, box.xMin()):.0f}, {microns(block, box.yMin()):.0f})")
        if flop.getPlacementStatus() not in ("FIRM", "LOCKED"):
            loose.append(flop.getName())
    report.check("sample register at the north gap", flops == 49 and not away and not loose,
                 f"{flops} flops within {SAMPLE_REGISTER_REACH_UM:g} um under the gap, fixed"
                 + (f", away: {away[:2]}" if away else "") + (f", not fixed: {loose[:2]}" if loose else ""))


def check_pins(report, block):
    die = block.getDieArea()
    placed = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            placed.append((bterm.getName(), "unplaced", 0))
            continue
        box = boxes[0]
        if box.xMin() <= die.xMin():
            side = "west"
        elif box.xMax() >= die.xMax():
            side = "east"
        elif box.yMax() >= die.yMax():
            side = "north"
        else:
            side = "south"
        placed.append((bterm.getName(), side, (box.yMin() + box.yMax()) // 2 if side in ("west", "east") else (box.xMin() + box.xMax()) // 2))

    def interface(name):
        for label, side, patterns in PIN_SIDES:
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                return label, side
        return None, None

    wrong = [f"{name} on {side}" for name, side, _ in placed if interface(name)[1] != side]
    report.check("pin sides by interface", not wrong, f"{len(placed) - len(wrong)} of {len(placed)} on their edge" + (f": {wrong[:3]}" if wrong else ""))

    split = []
    for side in ("west", "east"):
        order = [interface(name)[0] for name, pin_side, _ in sorted((p for p in placed if p[1] == side), key=lambda p: p[2])]
        runs = [label for index, label in enumerate(order) if index == 0 or label != order[index - 1]]
        split += [label for label in set(runs) if runs.count(label) > 1]
    report.check("pins grouped by interface", not split, "each interface in one run" if not split else f"split: {sorted(split)}")


def port1_registers(macro):
    """Capture flops on a macro's port-1 data pins, and the flops behind its
    port-1 address and select pins (through inverters and buffers)."""
    found = []
    for iterm in macro.getITerms():
        pin, net = iterm.getMTerm().getName(), iterm.getNet()
        if net is None:
            continue
        if pin.startswith("dout1"):
            found += [load.getInst() for load in net.getITerms()
                      if load.isInputSignal() and load.getInst().getMaster().isSequential()]
        elif pin.startswith("addr1") or pin == "csb1":
            while net is not None:
                drivers = [other.getInst() for other in net.getITerms() if other.isOutputSignal()]
                if len(drivers) != 1:
                    break
                if drivers[0].getMaster().isSequential():
                    found.append(drivers[0])
                    break
                inputs = [other for other in drivers[0].getITerms() if other.isInputSignal()]
                net = inputs[0].getNet() if len(inputs) == 1 else None
    return found


def check_far_port(report, block):
    """Lane 1's port-1 registers stand over the north faces of template A
    and oscillator table A, under the corridor, and are fixed there."""
    core = block.getCoreArea()
    corridor_bottom = core.yMax() - int(CORRIDOR_UM * block.getDbUnitsPerMicron())
    counts, away, loose = {}, [], []
    for inst in macros_of(block):
        unit = next((unit for unit in ("u_template_a", "u_sincos_a") if unit in inst.getName()), None)
        if unit is None:
            continue
        box = inst.getBBox()
        flops = port1_registers(inst)
        counts[unit] = len(flops)
        for flop in flops:
            cell = flop.getBBox()
            if cell.yMin() < box.yMax() or cell.yMax() > corridor_bottom or cell.xMin() < box.xMin() or cell.xMax() > box.xMax():
                away.append(f"{flop.getName()} at ({microns(block, cell.xMin()):.0f}, {microns(block, cell.yMin()):.0f})")
            if flop.getPlacementStatus() not in ("FIRM", "LOCKED"):
                loose.append(flop.getName())
    enough = len(counts) == 2 and all(count >= 30 for count in counts.values())
    report.check("far-port registers at the north faces", enough and not away and not loose,
                 ", ".join(f"{unit} {count} flops" for unit, count in sorted(counts.items()))
                 + (f"; away: {away[:4]}" if away else "") + (f"; not fixed: {loose[:4]}" if loose else ""))


def check_macros(report, block):
    wrong, off_grid, unmatched = [], [], []
    core = block.getCoreArea()
    scale = block.getDbUnitsPerMicron()
    for inst in macros_of(block):
        name = inst.getName()
        key = next((key for key in ORIENTATIONS if key in name), None)
        if key is None:
            unmatched.append(name)
            continue
        orient = inst.getOrient()
        if orient != ORIENTATIONS[key]:
            wrong.append(f"{key} {orient} (plan {ORIENTATIONS[key]})")
        box = inst.getBBox()
        if orient in TURNED:
            if box.yMin() % int(round(6.8 * scale)):
                off_grid.append(f"{key} at y {box.yMin() / scale:g}, not on 6.8 um")
        elif box.yMin() != core.yMin() and box.yMax() != core.yMax():
            above = (box.yMax() - int(round(0.8 * scale))) % int(round(6.9 * scale))
            if above:
                off_grid.append(f"{key} top edge at {box.yMax() / scale:g}")
    report.check("macro orientations", not wrong and not unmatched, f"{len(macros_of(block))} macros" + (f", wrong: {wrong}" if wrong else "") + (f", unknown: {unmatched}" if unmatched else ""))
    report.check("macro edges on the grid rules", not off_grid, "turned on 6.8 um, upright top edges 0.8 um above 6.9 um" + (f": {off_grid}" if off_grid else ""))


def face_of(inst, point):
    """The face of the unturned macro that a pin at point lies on."""
    box = inst.getBBox()
    distances = {"south": point[1] - box.yMin(), "north": box.yMax() - point[1],
                 "west": point[0] - box.xMin(), "east": box.xMax() - point[0]}
    return min(distances, key=distances.get)


# Where each face of the unturned macro lands, by orientation
FACE_MAP = {
    "R0": {"bottom": "south", "top": "north", "left": "west", "right": "east"},
    "R90": {"bottom": "east", "top": "west", "left": "south", "right": "north"},
    "R180": {"bottom": "north", "top": "south", "left": "east", "right": "west"},
    "R270": {"bottom": "west", "top": "east", "left": "north", "right": "south"},
    "MX": {"bottom": "north", "top": "south", "left": "west", "right": "east"},
    "MY": {"bottom": "south", "top": "north", "left": "east", "right": "west"},
    "MXR90": {"bottom": "west", "top": "east", "left": "south", "right": "north"},
    "MYR90": {"bottom": "east", "top": "west", "left": "north", "right": "south"},
}


def is_tie(inst):
    return inst.getMaster().getName().startswith("sky130_fd_sc_hd__conb")


def check_channels(report, block):
    scale = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    macros = macros_of(block)
    rows = []
    short, crowded = [], []
    for inst in macros:
        used = {"north": 0, "south": 0, "east": 0, "west": 0}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            # The clock pins are reached by the tree, not through the channel.
            if net is None or net.getSigType() in ("POWER", "GROUND") or iterm.getMTerm().getName() in ("clk0", "clk1"):
                continue
            others = [other for other in net.getITerms() if other.getInst().getId() != inst.getId()]
            if not net.getBTerms() and all(is_tie(other.getInst()) for other in others):
                continue
            found, x, y = iterm.getAvgXY()
            if found:
                used[face_of(inst, (x, y))] += 1
        box = inst.getBBox()
        for face, count in used.items():
            if not count:
                continue
            depth = channel_depth(box, face, core, [other.getBBox() for other in macros if other is not inst])
            rule = CHANNEL_UM[next(name for name, side in FACE_MAP[inst.getOrient()].items() if side == face)]
            along = ALONG_HORIZONTAL if face in ("north", "south") else ALONG_VERTICAL
            tracks = int(depth / scale * along)
            rows.append((inst.getName(), face, count, depth / scale, rule, tracks))
            if depth / scale < rule - 0.01:
                short.append(f"{inst.getName()} {face} {depth / scale:.1f} um")
            if count > tracks:
                crowded.append(f"{inst.getName()} {face} {count} pins, {tracks} tracks")
    for name, face, count, depth, rule, tracks in rows:
        print(f"      {name:<28} {face:<6} {count:>4} pins {depth:>8.1f} um (rule {rule:g}) {tracks:>5} tracks")
    report.check("channel depth by face", not short, f"{len(rows)} faces in use" + (f", short: {short}" if short else ""))
    report.check("pins against channel tracks", not crowded, "every face within its channel's tracks" if not crowded else f"{crowded}")


def channel_depth(box, face, core, others):
    """Free distance from a macro face to the next macro or the core edge."""
    if face == "south":
        limit = box.yMin() - core.yMin()
        for other in others:
            if other.xMin() < box.xMax() and box.xMin() < other.xMax() and other.yMax() <= box.yMin():
                limit = min(limit, box.yMin() - other.yMax())
    elif face == "north":
        limit = core.yMax() - box.yMax()
        for other in others:
            if other.xMin() < box.xMax() and box.xMin() < other.xMax() and other.yMin() >= box.yMax():
                limit = min(limit, other.yMin() - box.yMax())
    elif face == "west":
        limit = box.xMin() - core.xMin()
        for other in others:
            if other.yMin() < box.yMax() and box.yMin() < other.yMax() and other.xMax() <= box.xMin():
                limit = min(limit, box.xMin() - other.xMax())
    else:
        limit = core.xMax() - box.xMax()
        for other in others:
            if other.yMin() < box.yMax() and box.yMin() < other.yMax() and other.xMin() >= box.xMax():
                limit = min(limit, other.xMin() - box.xMax())
    return limit


# Scan chains: seven on core_clk and one on ring_clk, ports as in the RTL
CHAINS = {index: "core_clk" for index in range(7)}
CHAINS[7] = "ring_clk"
FIRST_STAGE = re.compile(r"(_sync|_reset)/stage\\?\[0\\?\]")


def is_buffer(inst):
    master = inst.getMaster()
    inputs = [mterm for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL" and mterm.getIoType() == "INPUT"]
    return len(inputs) == 1 and master.findMTerm("X") is not None and "buf" in master.getName()


def clock_root(iterm):
    """The clock port behind a clock pin, through buffers and clock gates."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        upstream = inst.findITerm("CLK") if inst.findITerm("GCLK") is not None else inst.findITerm("A")
        if upstream is None:
            return None
        net = upstream.getNet()
    return None


def chain_loads(net):
    """Scan data pins and scan outputs that a net reaches through buffers."""
    found, ports, pending, seen = [], [], [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD":
                found.append(inst)
            elif is_buffer(inst):
                pending.append(inst.findITerm("X").getNet())
    return found, ports


def check_chains(report, block):
    scan_flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None]
    visited, problems, lengths = set(), [], []
    for index, clock in CHAINS.items():
        bterm = block.findBTerm(f"scan_in[{index}]")
        if bterm is None or bterm.getNet() is None:
            problems.append(f"scan_in[{index}] missing")
            continue
        net, count, last = bterm.getNet(), 0, None
        while True:
            flops, ports = chain_loads(net)
            if ports:
                if ports != [f"scan_out[{index}]"] or flops:
                    problems.append(f"chain {index} ends at {ports} with {len(flops)} more loads")
                break
            if len(flops) != 1:
                problems.append(f"chain {index} forks or breaks after {count} flops ({len(flops)} next)")
                break
            flop = flops[0]
            if flop.getId() in visited:
                problems.append(f"chain {index} loops at {flop.getName()}")
                break
            visited.add(flop.getId())
            if clock_root(flop.findITerm("CLK")) != clock:
                problems.append(f"chain {index} holds {flop.getName()} off {clock}")
            count, last = count + 1, flop
            net = flop.findITerm("Q").getNet()
        lengths.append(count)
        if last is not None and FIRST_STAGE.search(last.getName()):
            problems.append(f"chain {index} ends on the synchronizer stage {last.getName()}")
    missing = len(scan_flops) - len(visited)
    if missing:
        problems.append(f"{missing} scan flops on no chain")
    report.check("scan chains", not problems, f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops" + (f": {problems[:3]}" if problems else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--config", required=True)
    parser.add_argument("--outline")
    parser.add_argument("--growth-to-come", type=float, default=0.19,
                        help="cell area still to come after placement, as a share of the synthesized area (scan, tree, repair)")
    parser.add_argument("--bin", type=float, default=100.0)
    parser.add_argument("--pending", help="pending list, whose own rows mark known misses")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    db = odb.read_db(db, args.database)
    if db is None or db.getChip() is None:
        sys.exit(f"check_floorplan.py: cannot read {args.database}")
    block = db.getChip().getBlock()
    config = settings(args.config)

    report = Report(pending_rows(args.pending))
    check_layers(report, block, config)
    check_outline(report, block, config, args.outline)
    check_utilization(report, block, config, args.outline, args.growth_to_come, args.bin)
    check_keepouts(report, block)
    check_pins(report, block)
    check_sample_register(report, block)
    check_far_port(report, block)
    check_macros(report, block)
    check_channels(report, block)
    check_chains(report, block)

    if report.failures:
        print(f"FLOORPLAN CHECK FAILED: {', '.join(report.failures)}")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


if __name__ == "__main__":
    main()
