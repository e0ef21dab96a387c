# ==== echo_synth_b.toml : sign-off configuration of stepping B ====

# The stepping B limits come first, so that their port entries bind ahead
# of the base stepping's.
include = ["signoff/echo_synth_b.limits.toml", "signoff/echo_synth.limits.toml"]
design  = "design.json"
patience = 4

# ---- Built files ------------------------------------------------------------
# Stepping B is an ECO on the base stepping's signed database: make
# stepping-b writes the flow variant "b" from the post-route ECO stage's
# variant "base_eco" of the flow variant "base", which holds the netlist.
[vars]
base    = "base"
signed  = "base_eco"
variant = "b"

[files]
synth = "build/flow/results/sky130hd/echo_synth/$base/1_2_yosys.v"
odb   = "build/flow/results/sky130hd/echo_synth/$variant/6_final.odb"
gds   = "build/flow/results/sky130hd/echo_synth/$variant/6_final.gds"

# ---- Frozen design ----------------------------------------------------------
# Only the sample bus pins move. Flops, clock gates, clock buffers and
# macros keep their places, which eco/check_places.py compares, since
# placement here also counts the cells that the ECO may move.
[frozen]
start  = "build/flow/results/sky130hd/echo_synth/$signed/6_final.odb"
keep   = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
except = ["sample_*"]
reason = "stepping B moves the sample bus to the north edge"

# ---- Modes ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/sdc/echo_synth_b_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/echo_synth_b_shift.sdc"]

# ---- Macros -----------------------------------------------------------------
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# The kit's SRAM views limit every input's slew to 0.04 ns, which no
# sky130hd driver meets at the slow corner. The pins are held to the SDC's
# 1.0 ns instead.
[[timing.macro_pin]]
name   = ["*/u_macro/addr*", "*/u_macro/din*", "*/u_macro/wmask*", "*/u_macro/csb*",
          "*/u_macro/web*", "*/u_macro/clk*"]
reason = "SRAM input slew limit of 0.04 ns, below any driver at ss"

# ---- Scan -------------------------------------------------------------------
# The RTL declares the scan ports and ties scan_out low; the layout stitches
# the chains between them after placement.
[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0 }
stage  = "layout"
reason = "scan chains are stitched by placement after synthesis"

# ---- Crossings --------------------------------------------------------------
# The register ring's mailbox and the two resets, as the echo_synth
# specification gives them in sections 5.2 (Resets) and 5.3 (Mailbox
# crossing).
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_cdc.request_toggle", "u_ring_cdc.acknowledge_toggle"]
stages = 3
reason = "mailbox request and acknowledge toggles, three stages with a synchronous clear"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_cdc.xfer_addr", "u_ring_cdc.xfer_read", "u_ring_cdc.xfer_wdata"]
reason = "mailbox payload, loaded only while no transfer is in flight and taken by the core after its synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_cdc.read_data"]
reason = "held read data, taken by the ring node after its synchronized acknowledge toggle"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_ring_cdc.u_core_reset_sync.stage"]
reason = "the core reset reaches the ring domain only through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_cdc.u_ring_reset_sync.stage"]
reason = "the ring reset reaches the core domain only through a two-stage synchronizer"

# ---- Power ------------------------------------------------------------------
# The block's supply pins are the met5 strap ends at the west and east
# edges, where the parent grid joins them, so the grid is fed there.
[power]
mode     = "func"
workload = "test=workload"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"

# ---- Faults -----------------------------------------------------------------
# Stepping B constraints left at the base stepping's port budgets
[[fault]]
patch = "eco/faults/base_budgets.patch"
fails = "sdc"
