# Rameswaram-RTG echo synthesis block, stepping B: limits that differ from the base stepping

kind = "block"
kit = "sky130hd"

# Listed ahead of the base limits, so that these port entries bind.
[[timing.port]]
name = ["pulse_*"]
modes = ["func"]
input_ns = [0.0, 5.4]

[[timing.port]]
name = ["sample_*"]
modes = ["func"]
output_ns = [0.0, 6.6]

# Instances added, resized or moved by the ECO, as a share of the base's
# placed instances (those of the stepping B layout less the added, plus the
# removed)
[[goal]]
figure = "changed_instances_pct"
value = "100.0 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3.0
