# ----------------------------------------------------------------------------
# secy_port.toml : sign-off configuration of partition secy_port
# ----------------------------------------------------------------------------

include = "signoff/secy_port.limits.toml"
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
name      = ["pn_*", "cfg_*", "bist_*"]
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 0.545]
output_ns = [0.0, 0.545]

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

# ============================================================================
# Power
# ============================================================================
# The top's M7 straps cross the partition every 10.8 um for each rail and
# drop vias onto its M6 supply pins. With the partition's west edge at
# x = 6.048 um in the top, VDD straps lie at x = 2.052 + 10.8 k and VSS
# straps at x = 7.452 + 10.8 k in the partition, and each rail is fed where
# they cross its M6 straps.

[power]
sources.VDD = [
    ["M6", 2.052, 1.977], ["M6", 12.852, 1.977], ["M6", 23.652, 1.977], ["M6", 34.452, 1.977], ["M6", 45.252, 1.977], ["M6", 56.052, 1.977], ["M6", 66.852, 1.977], ["M6", 77.652, 1.977], ["M6", 88.452, 1.977], ["M6", 99.252, 1.977], ["M6", 110.052, 1.977], ["M6", 120.852, 1.977], ["M6", 131.652, 1.977], ["M6", 142.452, 1.977], ["M6", 153.252, 1.977], ["M6", 164.052, 1.977], ["M6", 174.852, 1.977],
    ["M6", 2.052, 7.377], ["M6", 12.852, 7.377], ["M6", 23.652, 7.377], ["M6", 34.452, 7.377], ["M6", 45.252, 7.377], ["M6", 56.052, 7.377], ["M6", 66.852, 7.377], ["M6", 77.652, 7.377], ["M6", 88.452, 7.377], ["M6", 99.252, 7.377], ["M6", 110.052, 7.377], ["M6", 120.852, 7.377], ["M6", 131.652, 7.377], ["M6", 142.452, 7.377], ["M6", 153.252, 7.377], ["M6", 164.052, 7.377], ["M6", 174.852, 7.377],
    ["M6", 2.052, 12.777], ["M6", 12.852, 12.777], ["M6", 23.652, 12.777], ["M6", 34.452, 12.777], ["M6", 45.252, 12.777], ["M6", 56.052, 12.777], ["M6", 66.852, 12.777], ["M6", 77.652, 12.777], ["M6", 88.452, 12.777], ["M6", 99.252, 12.777], ["M6", 110.052, 12.777], ["M6", 120.852, 12.777], ["M6", 131.652, 12.777], ["M6", 142.452, 12.777], ["M6", 153.252, 12.777], ["M6", 164.052, 12.777], ["M6", 174.852, 12.777],
    ["M6", 2.052, 18.177], ["M6", 12.852, 18.177], ["M6", 23.652, 18.177], ["M6", 34.452, 18.177], ["M6", 45.252, 18.177], ["M6", 56.052, 18.177], ["M6", 66.852, 18.177], ["M6", 77.652, 18.177], ["M6", 88.452, 18.177], ["M6", 99.252, 18.177], ["M6", 110.052, 18.177], ["M6", 120.852, 18.177], ["M6", 131.652, 18.177], ["M6", 142.452, 18.177], ["M6", 153.252, 18.177], ["M6", 164.052, 18.177], ["M6", 174.852, 18.177],
    ["M6", 2.052, 23.577], ["M6", 12.852, 23.577], ["M6", 23.652, 23.577], ["M6", 34.452, 23.577], ["M6", 45.252, 23.577], ["M6", 56.052, 23.577], ["M6", 66.852, 23.577], ["M6", 77.652, 23.577], ["M6", 88.452, 23.577], ["M6", 99.252, 23.577], ["M6", 110.052, 23.577], ["M6", 120.852, 23.577], ["M6", 131.652, 23.577], ["M6", 142.452, 23.577], ["M6", 153.252, 23.577], ["M6", 164.052, 23.577], ["M6", 174.852, 23.577],
    ["M6", 2.052, 28.977], ["M6", 12.852, 28.977], ["M6", 23.652, 28.977], ["M6", 34.452, 28.977], ["M6", 45.252, 28.977], ["M6", 56.052, 28.977], ["M6", 66.852, 28.977], ["M6", 77.652, 28.977], ["M6", 88.452, 28.977], ["M6", 99.252, 28.977], ["M6", 110.052, 28.977], ["M6", 120.852, 28.977], ["M6", 131.652, 28.977], ["M6", 142.452, 28.977], ["M6", 153.252, 28.977], ["M6", 164.052, 28.977], ["M6", 174.852, 28.977],
    ["M6", 2.052, 34.377], ["M6", 12.852, 34.377], ["M6", 23.652, 34.377], ["M6", 34.452, 34.377], ["M6", 45.252, 34.377], ["M6", 56.052, 34.377], ["M6", 66.852, 34.377], ["M6", 77.652, 34.377], ["M6", 88.452, 34.377], ["M6", 99.252, 34.377], ["M6", 110.052, 34.377], ["M6", 120.852, 34.377], ["M6", 131.652, 34.377], ["M6", 142.452, 34.377], ["M6", 153.252, 34.377], ["M6", 164.052, 34.377], ["M6", 174.852, 34.377],
    ["M6", 2.052, 39.777], ["M6", 12.852, 39.777], ["M6", 23.652, 39.777], ["M6", 34.452, 39.777], ["M6", 45.252, 39.777], ["M6", 56.052, 39.777], ["M6", 66.852, 39.777], ["M6", 77.652, 39.777], ["M6", 88.452, 39.777], ["M6", 99.252, 39.777], ["M6", 110.052, 39.777], ["M6", 120.852, 39.777], ["M6", 131.652, 39.777], ["M6", 142.452, 39.777], ["M6", 153.252, 39.777], ["M6", 164.052, 39.777], ["M6", 174.852, 39.777],
    ["M6", 2.052, 45.177], ["M6", 12.852, 45.177], ["M6", 23.652, 45.177], ["M6", 34.452, 45.177], ["M6", 45.252, 45.177], ["M6", 56.052, 45.177], ["M6", 66.852, 45.177], ["M6", 77.652, 45.177], ["M6", 88.452, 45.177], ["M6", 99.252, 45.177], ["M6", 110.052, 45.177], ["M6", 120.852, 45.177], ["M6", 131.652, 45.177], ["M6", 142.452, 45.177], ["M6", 153.252, 45.177], ["M6", 164.052, 45.177], ["M6", 174.852, 45.177],
    ["M6", 2.052, 50.577], ["M6", 12.852, 50.577], ["M6", 23.652, 50.577], ["M6", 34.452, 50.577], ["M6", 45.252, 50.577], ["M6", 56.052, 50.577], ["M6", 66.852, 50.577], ["M6", 77.652, 50.577], ["M6", 88.452, 50.577], ["M6", 99.252, 50.577], ["M6", 110.052, 50.577], ["M6", 120.852, 50.577], ["M6", 131.652, 50.577], ["M6", 142.452, 50.577], ["M6", 153.252, 50.577], ["M6", 164.052, 50.577], ["M6", 174.852, 50.577],
    ["M6", 2.052, 55.977], ["M6", 12.852, 55.977], ["M6", 23.652, 55.977], ["M6", 34.452, 55.977], ["M6", 45.252, 55.977], ["M6", 56.052, 55.977], ["M6", 66.852, 55.977], ["M6", 77.652, 55.977], ["M6", 88.452, 55.977], ["M6", 99.252, 55.977], ["M6", 110.052, 55.977], ["M6", 120.852, 55.977], ["M6", 131.652, 55.977], ["M6", 142.452, 55.977], ["M6", 153.252, 55.977], ["M6", 164.052, 55.977], ["M6", 174.852, 55.977],
    ["M6", 2.052, 61.377], ["M6", 12.852, 61.377], ["M6", 23.652, 61.377], ["M6", 34.452, 61.377], ["M6", 45.252, 61.377], ["M6", 56.052, 61.377], ["M6", 66.852, 61.377], ["M6", 77.652, 61.377], ["M6", 88.452, 61.377], ["M6", 99.252, 61.377], ["M6", 110.052, 61.377], ["M6", 120.852, 61.377], ["M6", 131.652, 61.377], ["M6", 142.452, 61.377], ["M6", 153.252, 61.377], ["M6", 164.052, 61.377], ["M6", 174.852, 61.377],
    ["M6", 2.052, 66.777], ["M6", 12.852, 66.777], ["M6", 23.652, 66.777], ["M6", 34.452, 66.777], ["M6", 45.252, 66.777], ["M6", 56.052, 66.777], ["M6", 66.852, 66.777], ["M6", 77.652, 66.777], ["M6", 88.452, 66.777], ["M6", 99.252, 66.777], ["M6", 110.052, 66.777], ["M6", 120.852, 66.777], ["M6", 131.652, 66.777], ["M6", 142.452, 66.777], ["M6", 153.252, 66.777], ["M6", 164.052, 66.777], ["M6", 174.852, 66.777],
    ["M6", 2.052, 72.177], ["M6", 12.852, 72.177], ["M6", 23.652, 72.177], ["M6", 34.452, 72.177], ["M6", 45.252, 72.177], ["M6", 56.052, 72.177], ["M6", 66.852, 72.177], ["M6", 77.652, 72.177], ["M6", 88.452, 72.177], ["M6", 99.252, 72.177], ["M6", 110.052, 72.177], ["M6", 120.852, 72.177], ["M6", 131.652, 72.177], ["M6", 142.452, 72.177], ["M6", 153.252, 72.177], ["M6", 164.052, 72.177], ["M6", 174.852, 72.177],
    ["M6", 2.052, 77.577], ["M6", 12.852, 77.577], ["M6", 23.652, 77.577], ["M6", 34.452, 77.577], ["M6", 45.252, 77.577], ["M6", 56.052, 77.577], ["M6", 66.852, 77.577], ["M6", 77.652, 77.577], ["M6", 88.452, 77.577], ["M6", 99.252, 77.577], ["M6", 110.052, 77.577], ["M6", 120.852, 77.577], ["M6", 131.652, 77.577], ["M6", 142.452, 77.577], ["M6", 153.252, 77.577], ["M6", 164.052, 77.577], ["M6", 174.852, 77.577],
    ["M6", 2.052, 82.977], ["M6", 12.852, 82.977], ["M6", 23.652, 82.977], ["M6", 34.452, 82.977], ["M6", 45.252, 82.977], ["M6", 56.052, 82.977], ["M6", 66.852, 82.977], ["M6", 77.652, 82.977], ["M6", 88.452, 82.977], ["M6", 99.252, 82.977], ["M6", 110.052, 82.977], ["M6", 120.852, 82.977], ["M6", 131.652, 82.977], ["M6", 142.452, 82.977], ["M6", 153.252, 82.977], ["M6", 164.052, 82.977], ["M6", 174.852, 82.977],
    ["M6", 2.052, 88.377], ["M6", 12.852, 88.377], ["M6", 23.652, 88.377], ["M6", 34.452, 88.377], ["M6", 45.252, 88.377], ["M6", 56.052, 88.377], ["M6", 66.852, 88.377], ["M6", 77.652, 88.377], ["M6", 88.452, 88.377], ["M6", 99.252, 88.377], ["M6", 110.052, 88.377], ["M6", 120.852, 88.377], ["M6", 131.652, 88.377], ["M6", 142.452, 88.377], ["M6", 153.252, 88.377], ["M6", 164.052, 88.377], ["M6", 174.852, 88.377],
]
sources.VSS = [
    ["M6", 7.452, 1.593], ["M6", 18.252, 1.593], ["M6", 29.052, 1.593], ["M6", 39.852, 1.593], ["M6", 50.652, 1.593], ["M6", 61.452, 1.593], ["M6", 72.252, 1.593], ["M6", 83.052, 1.593], ["M6", 93.852, 1.593], ["M6", 104.652, 1.593], ["M6", 115.452, 1.593], ["M6", 126.252, 1.593], ["M6", 137.052, 1.593], ["M6", 147.852, 1.593], ["M6", 158.652, 1.593], ["M6", 169.452, 1.593],
    ["M6", 7.452, 6.993], ["M6", 18.252, 6.993], ["M6", 29.052, 6.993], ["M6", 39.852, 6.993], ["M6", 50.652, 6.993], ["M6", 61.452, 6.993], ["M6", 72.252, 6.993], ["M6", 83.052, 6.993], ["M6", 93.852, 6.993], ["M6", 104.652, 6.993], ["M6", 115.452, 6.993], ["M6", 126.252, 6.993], ["M6", 137.052, 6.993], ["M6", 147.852, 6.993], ["M6", 158.652, 6.993], ["M6", 169.452, 6.993],
    ["M6", 7.452, 12.393], ["M6", 18.252, 12.393], ["M6", 29.052, 12.393], ["M6", 39.852, 12.393], ["M6", 50.652, 12.393], ["M6", 61.452, 12.393], ["M6", 72.252, 12.393], ["M6", 83.052, 12.393], ["M6", 93.852, 12.393], ["M6", 104.652, 12.393], ["M6", 115.452, 12.393], ["M6", 126.252, 12.393], ["M6", 137.052, 12.393], ["M6", 147.852, 12.393], ["M6", 158.652, 12.393], ["M6", 169.452, 12.393],
    ["M6", 7.452, 17.793], ["M6", 18.252, 17.793], ["M6", 29.052, 17.793], ["M6", 39.852, 17.793], ["M6", 50.652, 17.793], ["M6", 61.452, 17.793], ["M6", 72.252, 17.793], ["M6", 83.052, 17.793], ["M6", 93.852, 17.793], ["M6", 104.652, 17.793], ["M6", 115.452, 17.793], ["M6", 126.252, 17.793], ["M6", 137.052, 17.793], ["M6", 147.852, 17.793], ["M6", 158.652, 17.793], ["M6", 169.452, 17.793],
    ["M6", 7.452, 23.193], ["M6", 18.252, 23.193], ["M6", 29.052, 23.193], ["M6", 39.852, 23.193], ["M6", 50.652, 23.193], ["M6", 61.452, 23.193], ["M6", 72.252, 23.193], ["M6", 83.052, 23.193], ["M6", 93.852, 23.193], ["M6", 104.652, 23.193], ["M6", 115.452, 23.193], ["M6", 126.252, 23.193], ["M6", 137.052, 23.193], ["M6", 147.852, 23.193], ["M6", 158.652, 23.193], ["M6", 169.452, 23.193],
    ["M6", 7.452, 28.593], ["M6", 18.252, 28.593], ["M6", 29.052, 28.593], ["M6", 39.852, 28.593], ["M6", 50.652, 28.593], ["M6", 61.452, 28.593], ["M6", 72.252, 28.593], ["M6", 83.052, 28.593], ["M6", 93.852, 28.593], ["M6", 104.652, 28.593], ["M6", 115.452, 28.593], ["M6", 126.252, 28.593], ["M6", 137.052, 28.593], ["M6", 147.852, 28.593], ["M6", 158.652, 28.593], ["M6", 169.452, 28.593],
    ["M6", 7.452, 33.993], ["M6", 18.252, 33.993], ["M6", 29.052, 33.993], ["M6", 39.852, 33.993], ["M6", 50.652, 33.993], ["M6", 61.452, 33.993], ["M6", 72.252, 33.993], ["M6", 83.052, 33.993], ["M6", 93.852, 33.993], ["M6", 104.652, 33.993], ["M6", 115.452, 33.993], ["M6", 126.252, 33.993], ["M6", 137.052, 33.993], ["M6", 147.852, 33.993], ["M6", 158.652, 33.993], ["M6", 169.452, 33.993],
    ["M6", 7.452, 39.393], ["M6", 18.252, 39.393], ["M6", 29.052, 39.393], ["M6", 39.852, 39.393], ["M6", 50.652, 39.393], ["M6", 61.452, 39.393], ["M6", 72.252, 39.393], ["M6", 83.052, 39.393], ["M6", 93.852, 39.393], ["M6", 104.652, 39.393], ["M6", 115.452, 39.393], ["M6", 126.252, 39.393], ["M6", 137.052, 39.393], ["M6", 147.852, 39.393], ["M6", 158.652, 39.393], ["M6", 169.452, 39.393],
    ["M6", 7.452, 44.793], ["M6", 18.252, 44.793], ["M6", 29.052, 44.793], ["M6", 39.852, 44.793], ["M6", 50.652, 44.793], ["M6", 61.452, 44.793], ["M6", 72.252, 44.793], ["M6", 83.052, 44.793], ["M6", 93.852, 44.793], ["M6", 104.652, 44.793], ["M6", 115.452, 44.793], ["M6", 126.252, 44.793], ["M6", 137.052, 44.793], ["M6", 147.852, 44.793], ["M6", 158.652, 44.793], ["M6", 169.452, 44.793],
    ["M6", 7.452, 50.193], ["M6", 18.252, 50.193], ["M6", 29.052, 50.193], ["M6", 39.852, 50.193], ["M6", 50.652, 50.193], ["M6", 61.452, 50.193], ["M6", 72.252, 50.193], ["M6", 83.052, 50.193], ["M6", 93.852, 50.193], ["M6", 104.652, 50.193], ["M6", 115.452, 50.193], ["M6", 126.252, 50.193], ["M6", 137.052, 50.193], ["M6", 147.852, 50.193], ["M6", 158.652, 50.193], ["M6", 169.452, 50.193],
    ["M6", 7.452, 55.593], ["M6", 18.252, 55.593], ["M6", 29.052, 55.593], ["M6", 39.852, 55.593], ["M6", 50.652, 55.593], ["M6", 61.452, 55.593], ["M6", 72.252, 55.593], ["M6", 83.052, 55.593], ["M6", 93.852, 55.593], ["M6", 104.652, 55.593], ["M6", 115.452, 55.593], ["M6", 126.252, 55.593], ["M6", 137.052, 55.593], ["M6", 147.852, 55.593], ["M6", 158.652, 55.593], ["M6", 169.452, 55.593],
    ["M6", 7.452, 60.993], ["M6", 18.252, 60.993], ["M6", 29.052, 60.993], ["M6", 39.852, 60.993], ["M6", 50.652, 60.993], ["M6", 61.452, 60.993], ["M6", 72.252, 60.993], ["M6", 83.052, 60.993], ["M6", 93.852, 60.993], ["M6", 104.652, 60.993], ["M6", 115.452, 60.993], ["M6", 126.252, 60.993], ["M6", 137.052, 60.993], ["M6", 147.852, 60.993], ["M6", 158.652, 60.993], ["M6", 169.452, 60.993],
    ["M6", 7.452, 66.393], ["M6", 18.252, 66.393], ["M6", 29.052, 66.393], ["M6", 39.852, 66.393], ["M6", 50.652, 66.393], ["M6", 61.452, 66.393], ["M6", 72.252, 66.393], ["M6", 83.052, 66.393], ["M6", 93.852, 66.393], ["M6", 104.652, 66.393], ["M6", 115.452, 66.393], ["M6", 126.252, 66.393], ["M6", 137.052, 66.393], ["M6", 147.852, 66.393], ["M6", 158.652, 66.393], ["M6", 169.452, 66.393],
    ["M6", 7.452, 71.793], ["M6", 18.252, 71.793], ["M6", 29.052, 71.793], ["M6", 39.852, 71.793], ["M6", 50.652, 71.793], ["M6", 61.452, 71.793], ["M6", 72.252, 71.793], ["M6", 83.052, 71.793], ["M6", 93.852, 71.793], ["M6", 104.652, 71.793], ["M6", 115.452, 71.793], ["M6", 126.252, 71.793], ["M6", 137.052, 71.793], ["M6", 147.852, 71.793], ["M6", 158.652, 71.793], ["M6", 169.452, 71.793],
    ["M6", 7.452, 77.193], ["M6", 18.252, 77.193], ["M6", 29.052, 77.193], ["M6", 39.852, 77.193], ["M6", 50.652, 77.193], ["M6", 61.452, 77.193], ["M6", 72.252, 77.193], ["M6", 83.052, 77.193], ["M6", 93.852, 77.193], ["M6", 104.652, 77.193], ["M6", 115.452, 77.193], ["M6", 126.252, 77.193], ["M6", 137.052, 77.193], ["M6", 147.852, 77.193], ["M6", 158.652, 77.193], ["M6", 169.452, 77.193],
    ["M6", 7.452, 82.593], ["M6", 18.252, 82.593], ["M6", 29.052, 82.593], ["M6", 39.852, 82.593], ["M6", 50.652, 82.593], ["M6", 61.452, 82.593], ["M6", 72.252, 82.593], ["M6", 83.052, 82.593], ["M6", 93.852, 82.593], ["M6", 104.652, 82.593], ["M6", 115.452, 82.593], ["M6", 126.252, 82.593], ["M6", 137.052, 82.593], ["M6", 147.852, 82.593], ["M6", 158.652, 82.593], ["M6", 169.452, 82.593],
    ["M6", 7.452, 87.993], ["M6", 18.252, 87.993], ["M6", 29.052, 87.993], ["M6", 39.852, 87.993], ["M6", 50.652, 87.993], ["M6", 61.452, 87.993], ["M6", 72.252, 87.993], ["M6", 83.052, 87.993], ["M6", 93.852, 87.993], ["M6", 104.652, 87.993], ["M6", 115.452, 87.993], ["M6", 126.252, 87.993], ["M6", 137.052, 87.993], ["M6", 147.852, 87.993], ["M6", 158.652, 87.993], ["M6", 169.452, 87.993],
]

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
