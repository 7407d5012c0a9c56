# ----------------------------------------------------------------------------
# config.mk : secy_top settings for OpenROAD-flow-scripts
# ----------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW     := $(PROJECT_ROOT)/flow/secy_top
export FLOW_COMMON := $(PROJECT_ROOT)/flow/common

# Views of the placed partition, written by port_views.tcl
PORT_VIEWS ?= $(PROJECT_ROOT)/build/secy_top/views

# ============================================================================
# Design
# ============================================================================

export DESIGN_NAME     = secy_top
export DESIGN_NICKNAME = secy_top
export PLATFORM        = asap7

# Sources in the order of the design description, without the partition's
# own files: secy_port is a hardened block, read from its Liberty view.
PORT_ONLY_FILES = rtl/port/% rtl/common/secy_sram_sp.sv
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(filter-out $(PORT_ONLY_FILES),$(shell \
    $(or $(PYTHON_EXE),python3) -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(PROJECT_ROOT)/designs/secy_top.json)))
export SDC_FILE       = $(PROJECT_ROOT)/constraints/secy_top.sdc
export FREE_TEST_PINS = 1

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PORT_VIEWS)/secy_port.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PORT_VIEWS)/secy_port_SS.lib
export GDS_ALLOW_EMPTY = fake.*

export NUM_CORES ?= 4

# ============================================================================
# Synthesis
# ============================================================================

# LVT first, so flip-flops and clock buffers are LVT. DFFHQx4 has no scan
# twin and is barred by DONT_USE_CELLS on make's command line, because the
# platform file overwrites the setting here.
export ASAP7_USE_VT           = LVT RVT SLVT
export CORNER                 = WC
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export SYNTH_BLACKBOXES       = secy_port
export ABC_CLOCK_PERIOD_IN_PS = 909
export ABC_AREA               = 0
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# ============================================================================
# Corners
# ============================================================================

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                        $(PORT_VIEWS)/secy_port_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                        $(PORT_VIEWS)/secy_port_FF.lib

# ============================================================================
# Floorplan
# ============================================================================

# Die of 3,642 sites by 1,640 rows (196.668 um by 442.8 um). The four
# partitions of 184.572 um by 93.42 um leave 6.048 um at the west and east
# edges, 2.16 um at the south and north edges, 5.4 um between the two
# copies on each side and 54 um for the PN band. The core stops one row
# short of the south and north edges, because pdngen drops the rail vias of
# a row that lies on the die edge.
export DIE_AREA  = 0 0 196.668 442.8
export CORE_AREA = 0 0.27 196.668 442.53

export TOP_EDGE_MARGIN = 2.16
export TOP_CHANNEL     = 5.4

export FOOTPRINT_TCL      = $(TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export TAPCELL_TCL        = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL            = $(TOP_FLOW)/pdn.tcl

# Every macro is placed by floorplan.tcl, so the macro placer only finds
# them fixed and needs no halo.
export MACRO_PLACE_HALO = 0 0

# Rows stop 1.08 um short of each macro's side and 0.54 um short of its
# top and bottom, which keeps cells off the SRAM pins and leaves 16 rows in
# each channel.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# ============================================================================
# Placement and routing layers
# ============================================================================

# Wire RC fitted to the extracted partition (runs/rc-calibration.rst). Every
# stage reads it in place of the platform's estimates.
export LAYER_PARASITICS_FILE = $(FLOW_COMMON)/wire_rc.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY     = 0.55

# The TAP's tck domain stays off the chains. The placed partition's chain
# description gives the length of its short segment.
PORT_SCAN_CHAINS ?= $(PROJECT_ROOT)/build/secy_port/results/asap7/secy_port/base/scan_chains.txt
export SCAN_CLOCKS           = clk pclk
export SCAN_PARTITION_CHAINS = $(PORT_SCAN_CHAINS)
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/scan_stitch.tcl

# Timing-driven global placement rebuffers every net and stops on the
# scan_en tree of 3,351 flip-flops (RSZ-2008, wire step options empty).
# Placement is wirelength- and routability-driven, and the resize step
# buffers that tree.
export GPL_TIMING_DRIVEN = 0

export POST_RESIZE_TCL = $(FLOW_COMMON)/place_repair.tcl

# ============================================================================
# Clock tree
# ============================================================================

# The register files' clock pins come off before the tree and join the
# nearest ungated leaf after it, as in the partition. The partitions stay on
# the clock net as macro sinks, and the tree builder starts each one early by
# the clock tree path of its timing view, so that the registers on both
# sides of every partition boundary are clocked together.
export PRE_CTS_TCL            = $(FLOW_COMMON)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_COMMON)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE          = $(SDC_FILE)
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
# Each register file's two clock pins share one buffer, placed at the pins
# (cts_repair.tcl).
export SRAM_CLOCK_BUFFERS     = macro
# The buffer stands 4.5 um west of the file's first clock pin, beside the
# first M5 strap pair west of the halo, as in the partition. The pair 0.24 um
# west of each file's edge lies in the rows' halo and drops no vias to the
# rails, so a buffer at the pins drew its current along the rails from the
# next pair and carried sign-off's worst drop (VSS 2.057% at sram_clkbuf_4,
# VDD 1.897% at sram_clkbuf_3, run top-route-07).
export SRAM_CLOCK_BUFFER_WEST = 4.5

# partition_clocks.tcl reads the balance on a global route with the
# routing stage's settings. The flow drops the routing layers from the
# tree's stage, so they are passed under names of the project's own.
export BALANCE_GRT_TCL    = $(TOP_FLOW)/grt_adjust.tcl
export BALANCE_GRT_LAYERS = $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

# ============================================================================
# Global routing
# ============================================================================

# Less capacity is held back than on the platform's default (run
# top-route-02), and M7 is kept open over the partitions (run top-grt-04).
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/grt_adjust.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_restore.tcl

# Repair drives every net to 65% of its slew limit. In run top-route-04 the
# routed wires in the PN band came out up to 25 fF on x1 drivers, and
# sign-off read 199 pins over the 320 ps limit at SS, worst 384 ps, where
# the global route's estimate had read them within it. With a margin of 20%,
# three partition input pins still came out over the views' 80 ps on the
# routed top (run top-route-07: u_port1/in_valid 83.1 ps and
# u_port2/in_valid 82.1 ps behind their port buffers, where the repair had
# aimed at 64 ps, and u_port3/scan_in[1] at 139.3 ps). At 35% the repair
# aims at 52 ps, which leaves room for the 30% by which the port buffers'
# routed wires came out slower than their estimate.
export SLEW_MARGIN = 35

# ============================================================================
# Route ECO
# ============================================================================

# The partition's threshold-swap stage runs on the routed top as well: pins
# near their slew limit get a faster driver, then setup and hold misses are
# swapped by flavour, with no net routed again. It skips the partitions,
# whose masters have no flavours.
export PRE_FILLCELL_TCL = $(PROJECT_ROOT)/flow/secy_port/route_eco.tcl

# ============================================================================
# Final report and GDS
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the final report's
# power grid analysis. The values are the extraction rules' sheet
# resistances.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_rc.tcl

# The partition's layout is merged into the top's GDS
PORT_GDS ?= $(PROJECT_ROOT)/build/secy_port/results/asap7/secy_port/base/6_final.gds
export ADDITIONAL_GDS = $(PORT_GDS)
