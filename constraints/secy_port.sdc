# ----------------------------------------------------------------------------
# secy_port.sdc : secy_port timing constraints for every mode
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
    error "secy_port.sdc: unknown mode $sdc_mode"
}

# The implementation flow sets FREE_TEST_PINS so that placement and repair see
# the scan shift and capture paths at the core period as well.
set free_test_pins [expr {[info exists ::env(FREE_TEST_PINS)] && $::env(FREE_TEST_PINS)}]

# ============================================================================
# Clock clk
# ============================================================================

set core_period 909.09
set shift_period 10000.0
set clock_period [expr {$sdc_mode eq "shift" ? $shift_period : $core_period}]

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# fakeram7_128x64 has a typical view only, so its arcs carry a 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

# ============================================================================
# Case analysis by mode
# ============================================================================
# The MBIST select is a register behind bist_start, so func and mbist both
# time the functional and the March engine's legs of the SRAM input muxes.

if {$free_test_pins} {
    # test_mode is static in every mode, and sign-off holds it by case
    # analysis. Left free here, its own arrival is no path to repair.
    # Proof: all four sign-off modes set test_mode by case analysis, so no
    # path from it exists there, and this exception shapes only the flow.
    set_false_path -from [get_ports test_mode]

    # scan_en changes during shift and is held through capture, so its
    # paths are bounded to the shift period, as in shift mode. Proof: every
    # sign-off mode holds scan_en by case analysis, so a scan_en transition
    # is never timed at the core period there. At the core period it was the
    # flow's worst path after global routing (-99.2 ps into the rule
    # registers' scan enables, run port-route-05).
    set_max_delay -from [get_ports scan_en] $shift_period
} else {
    switch $sdc_mode {
        func {
            # Functional mode: no scan
            set_case_analysis 0 [get_ports test_mode]
            # Functional mode: no scan shift
            set_case_analysis 0 [get_ports scan_en]
        }
        shift {
            # Shift mode: reset synchronizer bypassed for the tester
            set_case_analysis 1 [get_ports test_mode]
            # Shift mode: every scan flip-flop takes its scan input
            set_case_analysis 1 [get_ports scan_en]
        }
        capture {
            # Capture mode: reset synchronizer bypassed for the tester
            set_case_analysis 1 [get_ports test_mode]
            # Capture mode: scan flip-flops take their functional input
            set_case_analysis 0 [get_ports scan_en]
        }
        mbist {
            # MBIST mode: no scan
            set_case_analysis 0 [get_ports test_mode]
            # MBIST mode: no scan shift
            set_case_analysis 0 [get_ports scan_en]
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
set outside [at_mean_arrival clk]

# The top's port buffer and wire to each partition pin take 40 ps.
set top_wire 40

# Shift mode gives every port 40% of the shift period at the top.
proc port_budget {functional} {
    global sdc_mode shift_period top_wire
    if {$sdc_mode eq "shift"} {
        return [expr {0.4 * $shift_period + $top_wire}]
    }
    return $functional
}

proc input_budget {budget ports} {
    global outside
    set_input_delay {*}$outside -max $budget $ports
    set_input_delay {*}$outside -min 0 $ports
}

proc output_budget {budget ports} {
    global outside
    set_output_delay {*}$outside -max $budget $ports
    set_output_delay {*}$outside -min 0 $ports
}

# Packet input, west edge
set packet_budget [port_budget [expr {410 + $top_wire}]]
input_budget $packet_budget [get_ports {in_valid in_sop in_eop in_data[*] in_bytes[*]}]
output_budget $packet_budget [get_ports in_ready]

# Cipher output, east edge
set cipher_budget [port_budget [expr {590 + $top_wire}]]
output_budget $cipher_budget [get_ports {out_valid out_sop out_eop out_bypass out_data[*] out_bytes[*] out_sa[*] out_pn[*] out_offset[*]}]
input_budget $cipher_budget [get_ports out_ready]

# PN store, configuration and MBIST, north edge. These ports join registers
# of the partition and of the top's PN band in one cycle. The top takes 60%
# of the period for its crossbar, bridge and wires over the neighbouring
# partition, and the partition keeps the remaining 364 ps.
set band_budget [port_budget [expr {0.6 * $core_period}]]
input_budget $band_budget [get_ports {pn_req_ready pn_rsp_valid pn_rsp_exhausted pn_rsp_pn[*]}]
output_budget $band_budget [get_ports {pn_req_valid pn_req_sa[*]}]
input_budget $band_budget [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
# The PN responses leave the top's bank data registers through the forward
# select, the zero detect and the response crossbar, and the configuration
# inputs leave the bridge's registers over up to 90 um of wire, so neither
# reaches the pin right after the clock. With a minimum delay of 0 the flow
# put a hold buffer (HB4xp67) on 65 PN response and 44 configuration pins,
# which took up to 124 ps of these paths at SS: flat timing of run
# top-route-08 missed setup by 12.4 ps at u_port3's response_exhausted and
# by 5.9 ps at u_port0's rule_write_data, while hold through these pins met
# by 57 ps and more at FF. The top's sign-off holds the top to this
# minimum through the hold arcs of the partition's timing view. It holds in
# shift mode too, where the same top logic drives these pins: with 0 there,
# the first sign-off without those hold buffers (make-signoff-03) missed
# shift-mode hold at the flip-flops' data pins by 28.7 ps.
set_input_delay {*}$outside -min 40 \
    [get_ports {pn_rsp_valid pn_rsp_exhausted pn_rsp_pn[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
output_budget $band_budget [get_ports {cfg_ready cfg_rvalid cfg_rdata[*]}]
input_budget $band_budget [get_ports {bist_hold bist_start}]
output_budget $band_budget [get_ports {bist_idle bist_done bist_fail[*]}]

# Scan and test, north edge
set test_budget [port_budget [expr {0.4 * $core_period + $top_wire}]]
input_budget $test_budget [get_ports {scan_en test_mode scan_in[*]}]
output_budget $test_budget [get_ports {scan_out[*]}]

# ============================================================================
# Reset
# ============================================================================

# rst_n is asynchronous and enters a two-stage synchronizer as data. A zero
# input delay keeps it clocked for check_setup, and the bound of one core
# period replaces the setup check in every mode.
input_budget 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
# A hold check on an asynchronous input has no meaning.
set_false_path -hold -from [get_ports rst_n]
