# ----------------------------------------------------------------------------
# secy_top.toml : sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = ["signoff/secy_top.limits.toml", "signoff/secy_top.power.toml"]
design  = "designs/secy_top.json"

# The PN band, the partitions and their channels make a large top: every
# tool gets three times its usual time.
patience = 3

[vars]
top   = "build/secy_top/results/asap7/secy_top/base"
views = "build/secy_top/views"
port  = "build/secy_port/results/asap7/secy_port/base"

[files]
synth = "$top/1_2_yosys.v"
odb   = "$top/6_final.odb"
gds   = "$top/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/secy_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/secy_top.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/secy_top.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/secy_top.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/sram/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["model/sram/fakeram7_128x64.sv"]

# The partition's abstract and timing views are written from its placed or
# routed database, one session for each corner.
[[macro]]
name = "secy_port"
lef  = "$views/secy_port.lef"
gds  = "$port/6_final.gds"
lib  = { slow = "$views/secy_port_SS.lib", typical = "$views/secy_port_TT.lib", fast = "$views/secy_port_FF.lib" }

# ============================================================================
# Power
# ============================================================================
# The bumps' feed points are in a file that scripts/bump_sources.py writes
# from the die (make power-sources).

[power]
mode = "func"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what   = "unread_input"
names  = ["penable"]
reason = "the APB slave starts each transfer on psel alone and ends it with pready, so that a setup phase in the last cycles of presetn is still answered"

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]"]
reason = "registers are decoded by word, and the interface ignores the byte offset of paddr"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches at each partition join and at the pclk-to-clk change, transparent while the launching clock is low"

# ============================================================================
# Clock-domain crossings and asynchronous inputs
# ============================================================================

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_port*.rst_n"]
reason = "each partition takes rst_n into a two-stage synchronizer of its own, which the partition's sign-off checks"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func", "mbist"]
reason = "asserted and released asynchronously, each enters two-stage synchronizers as data in the top and in every partition"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets inactive while it shifts and captures"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "IEEE 1149.1 test reset, which clears the TAP state, instruction and MBIST command registers asynchronously while tck is stopped"

# Configuration bridge, pclk to clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.request*", "u_bridge.error"]
reason = "request level of the configuration bridge, and its echo of a core reset that clears the core's reset flag (the register reset_seen, which synthesis names after the error output that it drives)"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.hold_write*", "u_bridge.hold_address*", "u_bridge.hold_data*"]
reason = "held from the request's rise to its acknowledge, and taken in clk only when the synchronized request is seen in the idle state"

# Configuration bridge and interrupt, clk to pclk
[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.core_busy*", "u_bridge.core_acknowledge*", "u_bridge.core_reset*"]
reason = "busy and acknowledge levels of the bridge, and its core reset flag, held from rst_n until pclk echoes it"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.core_read_data*"]
reason = "held while the acknowledge is high, and passed to the APB side only with the synchronized acknowledge, as zero once a core reset is seen"

[[crossing]]
scheme = "synchroniser"
from   = ["u_event.pending*"]
reason = "interrupt pending level of each bank, cleared only by software"

# MBIST command and status, tck and clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.mbist_command*"]
reason = "MBIST start command level from the TAP"

# Synthesis merges the busy flag with bist_hold, which has the same value.
[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.status_done*", "u_mbist.bist_hold*"]
reason = "MBIST done and busy levels into tck"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.status_fail*"]
reason = "rst_n clears done but not the fail bits, which change only from the end of a drain to the end of its run, after the TAP has seen done low; the TAP captures them only with the synchronized done"
