# =============================================================================
# tse_slice.sdc : slice clock, port budgets and test modes
# =============================================================================

# Times are in ps and loads in fF, the units of the ASAP7 libraries. Each port
# budget is the top's share of a register-to-register path across the slice
# pin: clock to output 75, buffered wire 0.9 per um, capture setup 25 and 30
# for the port register's offset from the mean arrival. Slice port budgets,
# section 2, gives the derivation.

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Sign-off names the mode (func or shift). The flow runs without one, with the
# test inputs left free, so that shift paths get hold repair as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# -----------------------------------------------------------------------------
# Clock clk_core
# -----------------------------------------------------------------------------
set period 1000
if {$mode eq "shift"} {
    set period 10000
}
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

if {$mode eq "func"} {
    # Functional mode: scan shift and test mode are held off.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: reset synchronizer bypass and test muxes are off.
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift mode: every scan flop takes its scan input and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: test mode stays high for the whole scan session.
    set_case_analysis 1 [get_ports test_mode]
}

# -----------------------------------------------------------------------------
# Environment
# -----------------------------------------------------------------------------
# Views for the top are written without the driver, because it would be counted
# into every arc of the slice's timing model.
if {![info exists ::env(SDC_FOR_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# On-chip variation: 5% on cells and nets, 10% on the typical-only SRAM view.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram

# Budgets count from the mean clock arrival at the slice registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# -----------------------------------------------------------------------------
# Line interface
# -----------------------------------------------------------------------------
# 400 at the top's line port, 34 for its port buffer and the 5 um line strip:
# 434, set to 450. The minimum is the top's own, 0.
set line_in [get_ports {line_data[*] line_valid}]
set_input_delay {*}$outside -max 450 $line_in
set_input_delay {*}$outside -min 0 $line_in

# -----------------------------------------------------------------------------
# Deskew interface
# -----------------------------------------------------------------------------
# Strobes broadcast by the deskew controller in the spine to all eight slices,
# the farthest 250 um away: 75 + 225 + 30 = 330.
set deskew_in [get_ports {dsk_align dsk_read dsk_flush}]
set_input_delay {*}$outside -max 600 $deskew_in
set_input_delay {*}$outside -min 20 $deskew_in

# Status captured by the deskew controller up to 250 um away: 225 + 25 + 30 = 280.
set deskew_out [get_ports {dsk_mf_start dsk_in_frame dsk_mf_lock dsk_avail dsk_overrun}]
set_output_delay {*}$outside -max 500 $deskew_out
set_output_delay {*}$outside -min 0 $deskew_out

# -----------------------------------------------------------------------------
# Read port
# -----------------------------------------------------------------------------
# Requests from the scheduler's request register, at most 150 um from the pin:
# 75 + 135 + 30 = 240.
set read_in [get_ports {rd_req rd_addr[*]}]
set_input_delay {*}$outside -max 550 $read_in
set_input_delay {*}$outside -min 20 $read_in

# Words captured by the spine input register beside the slice's column, 70 um
# away: 63 + 25 + 30 = 118.
set read_out [get_ports {rd_data[*] rd_valid}]
set_output_delay {*}$outside -max 500 $read_out
set_output_delay {*}$outside -min 0 $read_out

# -----------------------------------------------------------------------------
# Overhead reports and map switch
# -----------------------------------------------------------------------------
# Reports captured by the resize controller and the demappers in the spine,
# up to 250 um away: 225 + 25 + 30 = 280.
set report_out [get_ports {oh_*}]
set_output_delay {*}$outside -max 500 $report_out
set_output_delay {*}$outside -min 0 $report_out

# The strobe and its channel mask leave registers in the top and reach every
# slice in one cycle, the farthest 250 um away: 75 + 225 + 30 = 330.
set switch_in [get_ports {map_switch map_mask[*]}]
set_input_delay {*}$outside -max 600 $switch_in
set_input_delay {*}$outside -min 20 $switch_in

# -----------------------------------------------------------------------------
# Register bus
# -----------------------------------------------------------------------------
# Strobes and data from the bridge in the west strip, broadcast to all slices,
# the eastern ones 350 um away: 75 + 315 + 30 = 420.
set bus_in [get_ports {cfg_sel cfg_wr cfg_rd cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max 600 $bus_in
set_input_delay {*}$outside -min 20 $bus_in

# Read data back to the bridge, 350 um and an eight-way select of 40 away:
# 315 + 40 + 25 + 30 = 410.
set bus_out [get_ports {cfg_rdata[*] cfg_rvalid}]
set_output_delay {*}$outside -max 550 $bus_out
set_output_delay {*}$outside -min 0 $bus_out

# -----------------------------------------------------------------------------
# Control and test
# -----------------------------------------------------------------------------
# Reset pipeline register and enable register in the spine, at most 150 um
# from the pin: 75 + 135 + 30 = 240.
set control_in [get_ports {rst_n slice_enable}]
set_input_delay {*}$outside -max 500 $control_in
set_input_delay {*}$outside -min 20 $control_in

# Test pins are static in each mode, and scan shifts at 10 ns. They take the
# control budget.
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 500 $test_in
set_input_delay {*}$outside -min 20 $test_in

set test_out [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 500 $test_out
set_output_delay {*}$outside -min 0 $test_out
