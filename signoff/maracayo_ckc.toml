# -----------------------------------------------------------------------------
# maracayo_ckc.toml
# Sign-off configuration of the flat block
# -----------------------------------------------------------------------------

include = "signoff/maracayo_ckc.limits.toml"
design  = "design.json"

[vars]
results = "build/flow/results/asap7/maracayo_ckc/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["flow/constraints/maracayo_ckc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/maracayo_ckc_shift.sdc"]

# =============================================================================
# Scan ports in functional mode
# =============================================================================

# The specification budgets the scan ports in shift only. In functional mode
# they keep half a core period each way, which the SDC also gives them.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# =============================================================================
# Power
# =============================================================================

# The SRAM estimates of the specification stand in the limits.
[power]
mode     = "func"
workload = "test=workload"

# =============================================================================
# Crossings
# =============================================================================

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n", "ring_rst_n"]
reason = "test_mode bypasses the reset synchronizers, so during shift both resets reach the scan muxes directly and are held inactive by the tester"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "ring_rst_n"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer in clk and in ring_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["*cfg_req", "*snap_req", "*cfg_ack", "*snap_ack", "*cfg_fetch"]
reason = "four-phase request and acknowledge levels of the configuration and snapshot handshakes, each through ckc_sync"

# cfg_bus is {clear, enable, threshold, hint, key1, key0} of ckc_ring. In the
# final netlist most of its bits go by those registers' names.
[[crossing]]
scheme = "qualified"
from   = ["*cfg_bus", "u_ring.clear", "u_ring.enable", "u_ring.threshold", "u_ring.key1", "u_ring.key0"]
reason = "the ring holds cfg_bus while cfg_req or the synchronized acknowledge is high, and ckc_config loads its copies only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["*snap_bus", "*cfg_refused"]
reason = "the core holds snap_bus and cfg_refused while its acknowledge is high, and ckc_ring copies them only on the synchronized acknowledge"

# =============================================================================
# Registers that synthesis re-creates
# =============================================================================

# Each PRINCE round starts with S-box lookups, which Yosys turns into ROMs
# (proc_rom). memory_dff then merges the stage registers of rounds 0 to 2 into
# the ROMs' read ports as address registers, and memory_map builds them again
# as flip-flops with no names. The stages of rounds 3 to 5 keep the flattened
# names of the array (state[192] for the RTL's state[3][0]). No register of the
# final netlist is paired with these, so what they feed rests on the random runs.
[[retimed]]
registers = ["u_mac_engine.gen_lane*.u_lane.state*"]
reason    = "Yosys merges the MAC lanes' stage registers into the S-box ROMs' read ports and rebuilds them without names, and flattens the names of the others"

# =============================================================================
# Test logic added by the flow
# =============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains are stitched during placement, and test_mode only bypasses test-time logic"
