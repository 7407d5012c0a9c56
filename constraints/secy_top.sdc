# ----------------------------------------------------------------------------
# secy_top.sdc : secy_top timing constraints for every mode
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF.

# ============================================================================
# Mode
# ============================================================================

set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
}
if {$sdc_mode ni {func shift capture mbist}} {
    error "secy_top.sdc: unknown mode $sdc_mode"
}

# The implementation flow sets FREE_TEST_PINS so that placement and repair see
# the scan, capture and MBIST paths at the core period as well.
set free_test_pins [expr {[info exists ::env(FREE_TEST_PINS)] && $::env(FREE_TEST_PINS)}]

# ============================================================================
# Clocks
# ============================================================================

set core_period  909.09
set apb_period   5000.0
set tap_period   40000.0
set shift_period 10000.0

set clk_period  [expr {$sdc_mode eq "shift" ? $shift_period : $core_period}]
set pclk_period [expr {$sdc_mode eq "shift" ? $shift_period : $apb_period}]

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
create_clock -name tck  -period $tap_period  [get_ports tck]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# fakeregfile_128x64 has a typical view only, so its arcs carry a 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# ============================================================================
# Case analysis by mode
# ============================================================================

# The MBIST select register drives the bank multiplexers and, as bist_start,
# the partitions' SRAM multiplexers. Synthesis merges the two copies, so the
# select is found by its net.
set bist_select [get_pins -of_objects [get_nets bank_bist_select] -filter "direction == output"]

if {!$free_test_pins} {
    switch $sdc_mode {
        func {
            # Functional mode: no scan
            set_case_analysis 0 [get_ports test_mode]
            # Functional mode: no scan shift
            set_case_analysis 0 [get_ports scan_en]
            # Functional mode: every SRAM takes its own pipeline's inputs
            set_case_analysis 0 $bist_select
        }
        shift {
            # Shift mode: reset synchronizers bypassed for the tester
            set_case_analysis 1 [get_ports test_mode]
            # Shift mode: every scan flip-flop takes its scan input
            set_case_analysis 1 [get_ports scan_en]
        }
        capture {
            # Capture mode: reset synchronizers bypassed for the tester
            set_case_analysis 1 [get_ports test_mode]
            # Capture mode: scan flip-flops take their functional input
            set_case_analysis 0 [get_ports scan_en]
        }
        mbist {
            # MBIST mode: no scan
            set_case_analysis 0 [get_ports test_mode]
            # MBIST mode: no scan shift
            set_case_analysis 0 [get_ports scan_en]
            # MBIST mode: the March engines drive every SRAM
            set_case_analysis 1 $bist_select
        }
    }
}

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ============================================================================
# Port budgets against the mean clock arrival
# ============================================================================

source /opt/signoff/sdc.tcl
set at_clk  [at_mean_arrival clk]
set at_pclk [at_mean_arrival pclk]
set at_tck  [at_mean_arrival tck]

# Shift mode gives every port 40% of its clock's period.
proc port_budget {functional period} {
    global sdc_mode
    if {$sdc_mode eq "shift"} {
        return [expr {0.4 * $period}]
    }
    return $functional
}

proc input_budget {clock budget ports} {
    set_input_delay {*}$clock -max $budget $ports
    set_input_delay {*}$clock -min 0 $ports
}

proc output_budget {clock budget ports} {
    set_output_delay {*}$clock -max $budget $ports
    set_output_delay {*}$clock -min 0 $ports
}

# ----------------------------------------------------------------------------
# Clock clk: packet input, west edge
# ----------------------------------------------------------------------------

set packet_budget [port_budget 410 $clk_period]
input_budget $at_clk $packet_budget [get_ports {p*_in_valid p*_in_sop p*_in_eop p*_in_data[*] p*_in_bytes[*]}]
output_budget $at_clk $packet_budget [get_ports p*_in_ready]

# ----------------------------------------------------------------------------
# Clock clk: cipher output, east edge
# ----------------------------------------------------------------------------

set cipher_budget [port_budget 590 $clk_period]
output_budget $at_clk $cipher_budget [get_ports {p*_out_valid p*_out_sop p*_out_eop p*_out_bypass p*_out_data[*] p*_out_bytes[*] p*_out_sa[*] p*_out_pn[*] p*_out_offset[*]}]
input_budget $at_clk $cipher_budget [get_ports p*_out_ready]

# ----------------------------------------------------------------------------
# Clock clk: scan and test, east edge
# ----------------------------------------------------------------------------

set test_budget [port_budget [expr {0.4 * $core_period}] $clk_period]
input_budget $at_clk $test_budget [get_ports {scan_en test_mode scan_in[*]}]
output_budget $at_clk $test_budget [get_ports scan_out[*]]

if {$free_test_pins} {
    # Implementation only: scan_en changes during shift and is held through
    # capture, so its paths are bounded to the shift period, as in shift
    # mode, and not to the core period. Proof: every sign-off mode holds
    # scan_en by case analysis (0 in func, capture and mbist, 1 in shift), so
    # a scan_en transition is never timed at the core period there, and this
    # bound shapes only the flow's repair.
    set_max_delay -from [get_ports scan_en] $shift_period

    # Implementation only: test_mode is static in every mode, and sign-off
    # holds it by case analysis. Proof: all four sign-off modes set test_mode
    # by case analysis, so no test_mode transition is timed there; free, it
    # reached the pclk reset bypass as a clk-launched input (-182.6 ps after
    # the top's clock tree).
    set_false_path -from [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Clock pclk: APB and interrupt, west edge
# ----------------------------------------------------------------------------

set apb_budget [port_budget 2500 $pclk_period]
input_budget $at_pclk $apb_budget [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
output_budget $at_pclk $apb_budget [get_ports {prdata[*] pready pslverr}]

set irq_budget [port_budget [expr {0.4 * $apb_period}] $pclk_period]
output_budget $at_pclk $irq_budget [get_ports irq]

# ----------------------------------------------------------------------------
# Clock tck: TAP, east edge
# ----------------------------------------------------------------------------

# tdo is launched on the falling edge of tck and taken by the next device on
# the rising edge, so its output delay counts from the rising edge.
set tap_budget [expr {0.4 * $tap_period}]
input_budget $at_tck $tap_budget [get_ports {tms tdi}]
output_budget $at_tck $tap_budget [get_ports tdo]

# ============================================================================
# Resets
# ============================================================================

# Each reset gets the test ports' budget of its clock, so that its paths
# start from a known arrival. The bounds below then hold every path. The
# budget counts from the clock's edge, not from a register's clock pin:
# -ignore_clock_latency on the bounds takes out clock latency but not the
# reference pin's arrival in an input delay, and counted from the mean
# register (603 ps at SS behind the partition balance), rst_n missed its
# one-period bound by 455 ps in the sign-off run of top-route-04.
input_budget [list -clock clk] [expr {0.4 * $clk_period}] [get_ports rst_n]
input_budget [list -clock pclk] [expr {0.4 * $pclk_period}] [get_ports presetn]
input_budget [list -clock tck] [expr {0.4 * $tap_period}] [get_ports trst_n]

# In shift and capture mode the resets reach the reset logic through the
# test_mode bypass, and the tester changes them only at the shift rate. The
# flow, with test_mode free, sees those bypass paths too, and gets the same
# bound: in functional mode a reset ends at its synchronizer's first stage,
# which sign-off times with the core period.
set test_reset [expr {$sdc_mode in {shift capture} || $free_test_pins}]

# rst_n is asynchronous and enters two-stage synchronizers as data, in the top
# and in each partition, so its paths are bounded to one core period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [expr {$test_reset ? $shift_period : $clk_period}]
# A hold check on an asynchronous input has no meaning.
set_false_path -hold -from [get_ports rst_n]

# presetn enters the pclk reset synchronizer as data and is bounded to one
# pclk period.
set_max_delay -ignore_clock_latency -from [get_ports presetn] [expr {$test_reset ? $shift_period : $pclk_period}]
# A hold check on an asynchronous input has no meaning.
set_false_path -hold -from [get_ports presetn]

# trst_n clears the TAP registers asynchronously while tck is stopped, so its
# release is bounded to one tck period.
set_max_delay -ignore_clock_latency -from [get_ports trst_n] $tap_period
# Removal is not checked on an asynchronous clear applied with tck stopped.
set_false_path -hold -from [get_ports trst_n]

# ============================================================================
# Clock-domain crossings
# ============================================================================

# clk, pclk and tck are asynchronous. No clock group is declared, because
# every crossing keeps a bound of one core period. Each crossing is a
# two-stage synchronizer or held data qualified by one, so a path only needs
# to settle within the synchronizer's first cycle.

if {$sdc_mode ne "shift"} {
    # Configuration bridge request, reset echo, address and data into the core
    set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period
    # Synchronized and qualified crossings are not hold checked.
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

    # Bridge acknowledge, read data, core reset state and interrupt pending bits
    set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $clk_period
    # Synchronized and qualified crossings are not hold checked.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
}

if {$sdc_mode eq "shift"} {
    # Shift mode keeps the crossings' paths for the scan chains, which join
    # pclk and clk flip-flops. A clk flip-flop's D pin captures nothing from
    # pclk in shift: a stitched flip-flop takes its scan input (scan_en = 1
    # by case analysis), and the unstitched ones are the synchronizers'
    # first stages and held-data registers qualified by them, as in func.
    # Timed, these D pins read a hold miss of up to 472 ps at SS (50
    # endpoints, the clk tree 540 ps longer than pclk's) in the sign-off run
    # of top-route-04.
    set_false_path -hold -from [get_clocks pclk] \
        -to [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "lib_pin_name == D"]
}

# MBIST start command level into the core
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $clk_period
# Synchronized crossings are not hold checked.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# MBIST done flag and the status that it qualifies
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $clk_period
# Synchronized and qualified crossings are not hold checked.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
