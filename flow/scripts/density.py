# =============================================================================
# density.py : standard-cell utilization, overall and by region
# =============================================================================
#
# Run inside OpenROAD:  openroad -python -exit flow/scripts/density.py DB [options]

import argparse
import json
import os
import sys

import odb


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def overlap(a, b):
    """Area in dbu^2 shared by two (x0, y0, x1, y1) boxes."""
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def free_area(block):
    """Core area and the part of it that no macro covers, in dbu^2."""
    core = box_of(block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(overlap(core, box_of(inst.getBBox())) for inst in block.getInsts() if inst.getMaster().isBlock())
    return core_area, core_area - macro_area


def netlist_area(block):
    """Master area in um2 and count of the standard cells, placed or not."""
    area, count = 0, 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() == "CORE_SPACER":
            continue
        area += master.getWidth() * master.getHeight()
        count += 1
    scale = block.getDbUnitsPerMicron()
    return area / scale / scale, count


def measure(block, bin_um):
    core = box_of(block.getCoreArea())
    scale = block.getDbUnitsPerMicron()

    # Fill cells (CORE_SPACER) carry no logic and are left out.
    cells, unplaced = [], 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() == "CORE_SPACER":
            continue
        if inst.isPlaced():
            cells.append((master.getType(), box_of(inst.getBBox())))
        else:
            unplaced += 1

    rows = [box_of(row.getBBox()) for row in block.getRows()]

    core_area, free_area_dbu = free_area(block)
    macro_area = core_area - free_area_dbu
    cell_area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, box in cells)
    tap_area = sum((box[2] - box[0]) * (box[3] - box[1]) for kind, box in cells if kind == "CORE_WELLTAP")

    # Regions: square bins, each set against the row area it holds, which is
    # where cells can stand once macros and their halos are cut out. A cell
    # counts in the bin of its centre, since cells are far smaller than bins.
    step = int(bin_um * scale)
    columns = (core[2] - core[0] + step - 1) // step
    used = {}
    for _, box in cells:
        column = ((box[0] + box[2]) // 2 - core[0]) // step
        row = ((box[1] + box[3]) // 2 - core[1]) // step
        used[row, column] = used.get((row, column), 0) + (box[2] - box[0]) * (box[3] - box[1])
    bins = []
    for row_index, y in enumerate(range(core[1], core[3], step)):
        for column, x in enumerate(range(core[0], core[2], step)):
            region = (x, y, min(x + step, core[2]), min(y + step, core[3]))
            placeable = sum(overlap(region, row) for row in rows)
            if placeable < 0.25 * (region[2] - region[0]) * (region[3] - region[1]):
                continue
            bins.append({
                "x_um": microns(block, region[0]),
                "y_um": microns(block, region[1]),
                "density": used.get((row_index, column), 0) / placeable,
            })

    to_um2 = 1.0 / scale / scale
    return {
        "core_area_um2": core_area * to_um2,
        "macro_area_um2": macro_area * to_um2,
        "free_area_um2": free_area_dbu * to_um2,
        "cell_area_um2": cell_area * to_um2,
        "tap_area_um2": tap_area * to_um2,
        "cells": len(cells),
        "unplaced_cells": unplaced,
        "utilization": cell_area / free_area_dbu,
        "bin_um": bin_um,
        "bins": bins,
    }


def load(path):
    db = odb.dbDatabase.create()
    if os.path.isfile(path):
        db = odb.read_db(db, path)
    else:
        db = None
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"density.py: cannot read {path}")
    return db.getChip().getBlock()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--bin", type=float, default=100.0, help="region size, um")
    parser.add_argument("--limit", type=float, default=0.65, help="region density to report against")
    parser.add_argument("--synthesized", help="synthesized database, whose cell area is also set against the free area")
    parser.add_argument("--floorplan", help="database that gives the free area for the synthesized cells (default: DATABASE)")
    parser.add_argument("--json", help="write the figures here")
    args = parser.parse_args()

    # A database without rows or with cells left unplaced would show too
    # little area, so it stops here.
    block = load(args.database)
    if free_area(block)[1] <= 0 or not block.getRows():
        sys.exit(f"density.py: {args.database} has no core rows to place in")
    figures = measure(block, args.bin)
    if figures["unplaced_cells"]:
        sys.exit(f"density.py: {args.database} has {figures['unplaced_cells']} standard cells unplaced")

    densities = sorted(entry["density"] for entry in figures["bins"])
    over = [entry for entry in figures["bins"] if entry["density"] > args.limit]
    figures["regions"] = len(densities)
    figures["regions_over_limit"] = len(over)
    figures["max_region_density"] = densities[-1] if densities else 0.0
    figures["median_region_density"] = densities[len(densities) // 2] if densities else 0.0

    # Synthesized netlist: every instance unplaced, so master areas are summed.
    # The free area comes from the floorplan, which must match the database.
    if args.synthesized:
        synthesized_area, synthesized_cells = netlist_area(load(args.synthesized))
        if not synthesized_cells:
            sys.exit(f"density.py: {args.synthesized} has no standard cells")
        free_um2 = figures["free_area_um2"]
        if args.floorplan:
            floorplan = load(args.floorplan)
            scale = floorplan.getDbUnitsPerMicron()
            free_um2 = free_area(floorplan)[1] / scale / scale
            if free_um2 <= 0:
                sys.exit(f"density.py: {args.floorplan} has no free core area")
            if abs(free_um2 - figures["free_area_um2"]) > 1e-6 * free_um2:
                sys.exit(f"density.py: free area {free_um2:,.0f} um2 of {args.floorplan} differs from "
                         f"{figures['free_area_um2']:,.0f} um2 of {args.database}")
        figures["synthesized"] = {
            "database": args.synthesized,
            "floorplan": args.floorplan or args.database,
            "cells": synthesized_cells,
            "cell_area_um2": synthesized_area,
            "free_area_um2": free_um2,
            "utilization": synthesized_area / free_um2,
            "growth": figures["cell_area_um2"] / synthesized_area,
        }

    print(f"{'core area':<24}{figures['core_area_um2']:>14,.0f} um2")
    print(f"{'macro area':<24}{figures['macro_area_um2']:>14,.0f} um2")
    print(f"{'free area':<24}{figures['free_area_um2']:>14,.0f} um2")
    if args.synthesized:
        synthesized = figures["synthesized"]
        print(f"{'synthesized cells':<24}{synthesized['cells']:>14,d}")
        print(f"{'synthesized cell area':<24}{synthesized['cell_area_um2']:>14,.0f} um2")
        print(f"{'synthesized utilization':<24}{100 * synthesized['utilization']:>13.1f} %")
    print(f"{'cells':<24}{figures['cells']:>14,d}")
    print(f"{'cell area':<24}{figures['cell_area_um2']:>14,.0f} um2")
    print(f"{'  of which taps':<24}{figures['tap_area_um2']:>14,.0f} um2")
    print(f"{'utilization as placed':<24}{100 * figures['utilization']:>13.1f} %")
    if args.synthesized:
        print(f"{'growth over synthesis':<24}{figures['synthesized']['growth']:>14.3f}")
    print(f"{'regions':<24}{figures['regions']:>14d} of {args.bin:g} um")
    print(f"{'median region':<24}{100 * figures['median_region_density']:>13.1f} %")
    print(f"{'densest region':<24}{100 * figures['max_region_density']:>13.1f} %")
    print(f"{'regions over limit':<24}{len(over):>14d} (limit {100 * args.limit:.0f} %)")
    for entry in sorted(over, key=lambda entry: -entry["density"])[:20]:
        print(f"  {entry['x_um']:8.0f} {entry['y_um']:8.0f}  {100 * entry['density']:5.1f} %")

    if args.json:
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=1)


if __name__ == "__main__":
    main()
