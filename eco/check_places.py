# =============================================================================
# check_places.py : stepping B fixed cells, pins and bus route
# =============================================================================
#
# Run inside OpenROAD:  openroad -python -exit eco/check_places.py BASE.odb STEPPING_B.odb

import argparse
import os
import sys

import odb

SAMPLE_PREFIXES = ("sample_valid", "sample_i[", "sample_q[")


def read_block(path):
    if not os.path.isfile(path):
        sys.exit(f"check_places.py: cannot read {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        sys.exit(f"check_places.py: cannot read {path}")
    return database.getChip().getBlock()


def is_sample_port(name):
    return name.startswith(SAMPLE_PREFIXES)


def clock_cells(block):
    """Buffers, inverters and gates of the clock network, found from the clock ports."""
    found = set()
    pending = [block.findBTerm(name).getNet() for name in ("core_clk", "ring_clk")]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            kind = master.getName().split("__")[-1]
            if master.isBlock() or not any(word in kind for word in ("buf", "inv", "dly", "dlclkp")):
                continue
            found.add(inst.getName())
            for other in inst.getITerms():
                if other.isOutputSignal():
                    pending.append(other.getNet())
    return found


def place_of(inst):
    return (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())


def pin_shapes(bterm):
    shapes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(shapes)


def blocked_extent(inst):
    """Outline of a macro's obstructions, which the router may run wires up to."""
    transform = inst.getTransform()
    xs, ys = [], []
    for box in inst.getMaster().getObstructions():
        for point in (odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())):
            transform.apply(point)
            xs.append(point.x())
            ys.append(point.y())
    if not xs:
        sys.exit(f"check_places.py: macro {inst.getName()} has no obstructions")
    return min(xs), min(ys), max(xs), max(ys)


def wire_points(net):
    """Every point of the net's routed wire, vias included."""
    points = []
    wire = net.getWire()
    if wire is None:
        return points
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            points.append(tuple(decoder.getPoint()[:2]))
        opcode = decoder.next()
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("stepping_b")
    args = parser.parse_args()

    base = read_block(args.base)
    eco = read_block(args.stepping_b)
    dbu = base.getDbUnitsPerMicron()
    problems = []

    # Flops, clock cells and macros
    counts = {}
    fixed = {inst.getName() for inst in base.getInsts()
             if inst.getMaster().isSequential() or inst.getMaster().isBlock()}
    fixed |= clock_cells(base)
    flops = sum(1 for name in fixed if base.findInst(name).getMaster().isSequential()
                and not base.findInst(name).getMaster().isBlock() and "dlclkp" not in base.findInst(name).getMaster().getName())
    for name in sorted(fixed):
        before = base.findInst(name)
        after = eco.findInst(name)
        if after is None:
            problems.append(f"{name} is gone")
        elif place_of(before) != place_of(after):
            problems.append(f"{name} moved or changed: {place_of(before)} -> {place_of(after)}")

    counts["flops, clock cells and macros"] = len(problems)

    # Every port but the sample bus
    ports = 0
    for bterm in base.getBTerms():
        name = bterm.getName()
        if is_sample_port(name) or bterm.getSigType() in ("POWER", "GROUND"):
            continue
        ports += 1
        other = eco.findBTerm(name)
        if other is None or pin_shapes(bterm) != pin_shapes(other):
            problems.append(f"port {name} moved")

    counts["other ports"] = len(problems) - sum(counts.values())

    # Sample bus: north edge, west half, routed from the registers along the
    # band, up the gap over them and along the corridor
    die = eco.getDieArea()
    middle = (die.yMin() + die.yMax()) // 2
    # Macros count by their obstructions, since the router may run wires in
    # the strip that these leave inside an outline (0.62 um on the SRAMs).
    north = sorted(blocked_extent(inst) for inst in eco.getInsts()
                   if inst.getMaster().isBlock() and inst.getBBox().yMin() > middle)
    corridor_floor = min(y1 for x0, y0, x1, y1 in north)
    band_ceiling = max(y0 for x0, y0, x1, y1 in north)
    gaps = [(left[2], right[0]) for left, right in zip(north, north[1:]) if right[0] > left[2]]
    registers = []
    paths = []
    for bterm in eco.getBTerms():
        if not is_sample_port(bterm.getName()):
            continue
        for layer, x0, y0, x1, y1 in pin_shapes(bterm):
            if y1 != die.yMax() or x1 > (die.xMin() + die.xMax()) // 2:
                problems.append(f"port {bterm.getName()} is not on the west half of the north edge")
        net = bterm.getNet()
        path_nets = [net]
        while True:
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1:
                problems.append(f"port {bterm.getName()}: net {net.getName()} has {len(drivers)} drivers")
                break
            inst = drivers[0].getInst()
            if inst.getMaster().isSequential():
                registers.append(inst.getBBox())
                break
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            net = inputs[0].getNet()
            path_nets.append(net)
        paths.append((bterm.getName(), path_nets[:-1]))
    expected = sum(1 for bterm in base.getBTerms() if is_sample_port(bterm.getName()))
    if len(paths) != expected or not paths:
        problems.append(f"{len(paths)} sample bus ports, the base has {expected}")

    # The band strip reaches 30 um below the lowest register, and the bus
    # climbs the gap over the registers. Axis-parallel segments between
    # points in the corridor, that gap or the strip stay in them.
    band_floor = min(box.yMin() for box in registers) - 30 * dbu if registers else band_ceiling
    if registers:
        x_registers = sum((box.xMin() + box.xMax()) // 2 for box in registers) // len(registers)
        gaps = [(x0, x1) for x0, x1 in gaps if x0 <= x_registers <= x1]
        if not gaps:
            problems.append(f"the sample registers (x {x_registers / dbu:.2f} um) stand under no gap between north macros")
    for port, path_nets in paths:
        for path_net in path_nets:
            points = wire_points(path_net)
            if not points:
                problems.append(f"net {path_net.getName()} of {port} is not routed")
            for x, y in points:
                in_corridor = y >= corridor_floor
                in_band = band_floor <= y <= band_ceiling
                in_gap = y >= band_floor and any(x0 <= x <= x1 for x0, x1 in gaps)
                if not (in_corridor or in_band or in_gap):
                    problems.append(f"net {path_net.getName()} of {port} leaves the corridor, gaps and band "
                                    f"at ({x / dbu:.2f}, {y / dbu:.2f})")
                    break

    counts["sample bus"] = len(problems) - sum(counts.values())

    print(f"{flops} flops, {len(fixed) - flops} clock cells and macros, {ports} other ports compared")
    print(f"sample bus: corridor above y {corridor_floor / dbu:.2f} um, band {band_floor / dbu:.2f}-{band_ceiling / dbu:.2f} um, "
          f"gap {', '.join(f'{x0 / dbu:.1f}-{x1 / dbu:.1f}' for x0, x1 in gaps)} um")
    for problem in problems[:50]:
        print(problem)
    for part, count in counts.items():
        print(f"{part:32s} {'FAIL' if count else 'PASS'} ({count} problems)")
    if problems:
        print(f"check_places.py: FAIL, {len(problems)} problems")
        sys.exit(1)
    print("check_places.py: PASS")


main()
