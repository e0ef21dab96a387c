# Rameswaram-RTG echo synthesis block: limits from the implementation specification

kind = "block"
kit = "sky130hd"
cells = 72000                  # twice the planned 36,000 cells

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
corner = "ss_100C_1v60"        # the specification's targets stand at the slow corner

[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0
sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

[[timing.port]]
name = ["pulse_*"]
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = ["sample_*"]
modes = ["func"]
output_ns = [0.0, 4.8]

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_max_update_cycles"
max = 96

[[goal]]
figure = "bench_max_echo_latency"
max = 12

[[goal]]
figure = "echo_latency_spread"
value = "bench_max_echo_latency - bench_min_echo_latency"
max = 0

[[goal]]
figure = "bench_echo_spacing"
max = 2

# Outline frozen at RTL freeze: 46% of the cell area as placed, 1.4:1,
# a die of 2075.06 x 1482.40 um
[[goal]]
figure = "die_area_um2"
max = 3076100
