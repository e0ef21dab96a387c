# ==== echo_synth.toml : sign-off configuration of the base stepping ====

include = "signoff/echo_synth.limits.toml"
design  = "design.json"
patience = 4

# ---- Built files ------------------------------------------------------------
# The flow variant whose results are judged: make VARIANT=NAME builds it,
# and signoff run ... -D variant=NAME reads it.
[vars]
variant = "base"

[files]
synth = "build/flow/results/sky130hd/echo_synth/$variant/1_2_yosys.v"
odb   = "build/flow/results/sky130hd/echo_synth/$variant/6_final.odb"
gds   = "build/flow/results/sky130hd/echo_synth/$variant/6_final.gds"

# ---- Modes ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/sdc/echo_synth_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/echo_synth_shift.sdc"]

# ---- Macros -----------------------------------------------------------------
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# ---- Scan -------------------------------------------------------------------
# The RTL declares the scan ports and ties scan_out low; the layout stitches
# the chains between them after placement.
[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0 }
stage  = "layout"
reason = "scan chains are stitched by placement after synthesis"

# ---- Power ------------------------------------------------------------------
# The block's supply pins are the met5 strap ends at the west and east
# edges, where the parent grid joins them, so the grid is fed there.
[power]
mode     = "func"
workload = "test=workload"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"
