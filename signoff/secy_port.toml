# ----------------------------------------------------------------------------
# secy_port.toml : sign-off configuration of partition secy_port
# ----------------------------------------------------------------------------

# The supply feed points lie where the top's M7 straps cross the partition's
# M6 straps, in a file that scripts/power_sources.tcl writes from the
# partition's grid (make power-sources).
include = ["signoff/secy_port.limits.toml", "signoff/secy_port.power.toml"]
design  = "designs/secy_port.json"

[files]
synth = "build/secy_port/results/asap7/secy_port/base/1_2_yosys.v"
odb   = "build/secy_port/results/asap7/secy_port/base/6_final.odb"
gds   = "build/secy_port/results/asap7/secy_port/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/secy_port.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/secy_port.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/secy_port.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/secy_port.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram7_128x64"
model = ["model/sram/fakeram7_128x64.sv"]

# The bench tests the partition in place at the top, whose PN banks use the
# register file.
[[macro]]
name  = "fakeregfile_128x64"
model = ["model/sram/fakeregfile_128x64.sv"]

# ============================================================================
# Partition bench
# ============================================================================
# The top's MBIST controller reads bist_idle only after a drain that outlasts
# every lookup and PN request, so the handshake is tested at the partition's
# own ports as well. Reads of an SC table that no output uses are seen only
# in the SRAM model's access count, which sc_reads compares per frame and
# per configuration access.

[[extra_bench]]
top      = "secy_port_tb"
files    = ["tb/secy_port_tb.sv"]
# A stuck-at bit in each SC table in turn
plusargs = [
    "+test=handshake",
    "+test=stuck_bit +sram_fault=u_sc_lookup.u_sci_table +sram_fault_bit=17 +sram_fault_value=1",
    "+test=stuck_bit +sram_fault=u_sc_lookup.u_sa_table +sram_fault_bit=50 +sram_fault_value=0",
    "+test=sc_reads",
    "+test=back_to_back",
    "+test=stall_reset",
]

# ============================================================================
# Port budgets
# ============================================================================
# The top's budgets at its own ports, less 40 ps of the top's port buffer and
# wire. The PN, configuration and MBIST ports join registers of the top's PN
# band, which takes 60% of the period.

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name     = ["rst_n"]
input_ns = [0.0, 0.0]

[[timing.port]]
name      = ["in_ready"]
modes     = ["func", "capture", "mbist"]
output_ns = [0.0, 0.450]

[[timing.port]]
name     = ["in_*"]
modes    = ["func", "capture", "mbist"]
input_ns = [0.0, 0.450]

[[timing.port]]
name     = ["out_ready"]
modes    = ["func", "capture", "mbist"]
input_ns = [0.0, 0.630]

[[timing.port]]
name      = ["out_*"]
modes     = ["func", "capture", "mbist"]
output_ns = [0.0, 0.630]

[[timing.port]]
name      = ["pn_req_*", "bist_*"]
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 0.545]
output_ns = [0.0, 0.545]

[[timing.port]]
name      = ["cfg_ready", "cfg_rvalid", "cfg_rdata"]
modes     = ["func", "capture", "mbist"]
output_ns = [0.0, 0.545]

# The PN responses come from the top's bank data registers through the
# forward select, the zero detect and the response crossbar, and the
# configuration inputs from the bridge's registers over up to 90 um of
# wire, so they carry a minimum delay of 40 ps (Specification, section
# 9.2). The top's sign-off holds the top to it through the hold arcs of
# the partition's timing view.
[[timing.port]]
name      = ["pn_rsp_*", "cfg_valid", "cfg_write", "cfg_addr", "cfg_wdata"]
modes     = ["func", "capture", "mbist"]
input_ns  = [0.040, 0.545]

[[timing.port]]
name      = ["pn_rsp_*", "cfg_valid", "cfg_write", "cfg_addr", "cfg_wdata"]
modes     = ["shift"]
input_ns  = [0.040, 4.040]

[[timing.port]]
name      = ["scan_in", "scan_out", "scan_en", "test_mode"]
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 0.403]
output_ns = [0.0, 0.403]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.040]
output_ns = [0.0, 4.040]

# The beat FIFO's read-select copies capture out_ready, whose budget leaves
# the least time of any input (630 ps of the period). The clock-tree stage
# (register_balance.tcl) clocks each copy through a buffer of its own
# after its leaf, so that they capture later than the port registers' mean.
# With two such buffers they came up to 67.5 ps after it at SS in run
# port-route-14, against the 45.5 ps that the skew check allows. The partition's timing views carry that clock arrival into
# the top's timing, and flat timing reads it from the routed clock tree,
# so the top's budget for out_ready is timed against the real capture edge.
[[timing.offset]]
name   = ["u_beat_fifo/g_select*"]
reason = "read-select copies clocked late on purpose, so that out_ready (630 ps budget) has time to reach them"

# ============================================================================
# Test insertion and crossings
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after floorplan and chains are stitched in placement order"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizer, so the tester drives the reset logic directly"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "asynchronous reset input, taken as data by the two-stage reset synchronizer"
