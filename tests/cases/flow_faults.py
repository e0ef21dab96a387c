# =============================================================================
# flow_faults.py : bad floorplans and constraints for the flow checks
# =============================================================================
#
# Run inside OpenROAD:
#   openroad -python -exit tests/cases/flow_faults.py PLACED_DB SDC CONFIG OUT_DIR
#
# Each fault is written beside the others in OUT_DIR, as a database, an SDC
# or a settings file, and faults.txt lists which check must fail on it.

import os
import re
import sys

import odb


def load(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    return db, db.getChip().getBlock()


def macro(block, unit):
    return next(inst for inst in block.getInsts() if inst.getMaster().isBlock() and unit in inst.getName())


def um(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def pin_on_wrong_edge(block):
    """A sample bus pin on the west edge."""
    bpin = block.findBTerm("sample_i[0]").getBPins()[0]
    box = bpin.getBoxes()[0]
    width = box.xMax() - box.xMin()
    layer = box.getTechLayer()
    y0, y1 = box.yMin(), box.yMax()
    odb.dbBox_destroy(box)
    odb.dbBox_create(bpin, layer, 0, y0, width, y1)


def sample_register_by_the_pins(block):
    """One sample bus flop moved back to the east pins."""
    flop = next(iterm.getInst() for iterm in block.findBTerm("sample_q[5]").getNet().getITerms() if iterm.isOutputSignal())
    while flop.findITerm("A") is not None:
        flop = next(iterm.getInst() for iterm in flop.findITerm("A").getNet().getITerms() if iterm.isOutputSignal())
    core = block.getCoreArea()
    flop.setPlacementStatus("PLACED")
    flop.setLocation(core.xMax() - um(block, 30.0), flop.getLocation()[1] - um(block, 300.0))
    flop.setPlacementStatus("FIRM")


def far_port_flop_in_the_band(block):
    """One capture flop of template A's port 1 moved down into the band."""
    template = macro(block, "u_template_a")
    pin = next(iterm for iterm in template.getITerms() if iterm.getMTerm().getName() == "dout1[3]")
    flop = next(load.getInst() for load in pin.getNet().getITerms()
                if load.isInputSignal() and load.getInst().getMaster().isSequential())
    flop.setPlacementStatus("PLACED")
    flop.setLocation(template.getBBox().xMin() + um(block, 100.0), template.getBBox().yMin() - um(block, 100.0))
    flop.setPlacementStatus("FIRM")


def turned_queue(block):
    """The due-time queue mirrored, so its port-0 face points away from the merge."""
    inst = macro(block, "u_queue_due")
    inst.setPlacementStatus("PLACED")
    box = inst.getBBox()
    inst.setOrient("R0" if inst.getOrient() != "R0" else "MX")
    inst.setLocation(box.xMin(), box.yMin())
    inst.setPlacementStatus("FIRM")


def cell_in_halo(block):
    """A flip-flop moved against the target table's edge."""
    table = macro(block, "u_target_table").getBBox()
    cell = next(inst for inst in block.getInsts()
                if not inst.getMaster().isBlock() and inst.getMaster().getName().startswith(("sky130_fd_sc_hd__dfxtp", "sky130_fd_sc_hd__sdfxtp")))
    cell.setLocation(table.xMin() + um(block, 20.0), table.yMax() + um(block, 2.72))


def narrow_channel(block):
    """The target table moved up, into the channel before the due-time queue."""
    inst = macro(block, "u_target_table")
    inst.setPlacementStatus("PLACED")
    x, y = inst.getLocation()
    inst.setLocation(x, y + um(block, 55.2))
    inst.setPlacementStatus("FIRM")


def overlapping_macros(block):
    """The info queue pushed onto the due-time queue."""
    info = macro(block, "u_queue_info")
    due = macro(block, "u_queue_due").getBBox()
    info.setPlacementStatus("PLACED")
    info.setLocation(due.xMin(), due.yMin() - um(block, 100.0))
    info.setPlacementStatus("FIRM")


def sram_off_the_straps(block):
    """The target table shifted east by 12 sites, so that its ring misses the grid's vias."""
    inst = macro(block, "u_target_table")
    inst.setPlacementStatus("PLACED")
    x, y = inst.getLocation()
    inst.setLocation(x + um(block, 5.52), y)
    inst.setPlacementStatus("FIRM")


def grown_outline(block):
    """The die one row taller, as an outline derived again from synthesis would be."""
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMax() + um(block, 2.72)))


def broken_chain(block):
    """One scan flop's data input taken back to its own output."""
    flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None]
    flop = flops[len(flops) // 2]
    data_pin = flop.findITerm("SCD")
    data_pin.disconnect()
    data_pin.connect(flop.findITerm("Q").getNet())


DATABASE_FAULTS = [
    ("pin_on_wrong_edge", pin_on_wrong_edge, "floorplan", "pin sides by interface"),
    ("sample_register_by_the_pins", sample_register_by_the_pins, "floorplan", "sample register at the north gap"),
    ("far_port_flop_in_the_band", far_port_flop_in_the_band, "floorplan", "far-port registers at the north faces"),
    ("turned_queue", turned_queue, "floorplan", "macro orientations"),
    ("cell_in_halo", cell_in_halo, "floorplan", "macro halos"),
    ("narrow_channel", narrow_channel, "floorplan", "channel depth by face"),
    ("overlapping_macros", overlapping_macros, "placed", "overlap"),
    ("sram_off_the_straps", sram_off_the_straps, "placed", "grid vccd1"),
    ("broken_chain", broken_chain, "floorplan", "scan chains"),
    ("grown_outline", grown_outline, "floorplan", "outline frozen"),
]


def write_text_faults(sdc, config, out):
    text = open(sdc).read()
    rows = []

    # The sample bus left without its output budget
    dropped, count = re.subn(r"^set_output_delay .*\$sample_ports\n", "", text, flags=re.M)
    assert count == 2, "sample output delays not found"
    open(os.path.join(out, "unconstrained_outputs.sdc"), "w").write(dropped)
    rows.append(("unconstrained_outputs", "placed_sdc", "unconstrained"))

    # A port pattern that names no port
    renamed, count = re.subn(r"pulse_time_load\}", "pulse_timestamp_load}", text)
    assert count == 1, "pulse_time_load not found"
    open(os.path.join(out, "unmatched_port.sdc"), "w").write(renamed)
    rows.append(("unmatched_port", "placed_sdc", "not found"))

    # Signals allowed onto met5
    settings, count = re.subn(r"^(export MAX_ROUTING_LAYER\s*=\s*)met4", r"\1met5", open(config).read(), flags=re.M)
    assert count == 1, "MAX_ROUTING_LAYER not found"
    open(os.path.join(out, "signals_on_met5.mk"), "w").write(settings)
    rows.append(("signals_on_met5", "floorplan_config", "routing layers"))
    return rows


def main():
    database, sdc, config, out = sys.argv[1:5]
    os.makedirs(out, exist_ok=True)
    rows = []
    for name, fault, check, says in DATABASE_FAULTS:
        db, block = load(database)
        fault(block)
        odb.write_db(db, os.path.join(out, f"{name}.odb"))
        rows.append((name, check, says))
    rows += write_text_faults(sdc, config, out)
    with open(os.path.join(out, "faults.txt"), "w") as handle:
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"flow_faults.py: {len(rows)} faults in {out}")


if __name__ == "__main__":
    main()
