# ==============================================================================
# tse_top.sdc : clocks and port budgets of the top level
# ==============================================================================
# Times in ps, loads in fF.

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Sign-off names the mode. The flow reads this file without one and times the
# functional clocks.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {flow func shift}} {
    error "tse_top.sdc: unknown mode $mode"
}

if {$mode eq "shift"} {
    set core_period 10000
    set cfg_period  10000
} else {
    set core_period 1000
    set cfg_period  2000
}

# ------------------------------------------------------------------------------
# clk_core
# ------------------------------------------------------------------------------
create_clock -name clk_core -period $core_period [get_ports clk_core]

# ------------------------------------------------------------------------------
# clk_cfg
# ------------------------------------------------------------------------------
# clk_cfg is clk_core divided by two outside the block, with rising edges on
# every second clk_core edge. It is declared on its own port with no clock
# group, so the crossings between the two clocks are timed as synchronous paths.
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]

# ------------------------------------------------------------------------------
# Margins and derates
# ------------------------------------------------------------------------------
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------------------
# Test inputs
# ------------------------------------------------------------------------------
if {$mode eq "func"} {
    # Functional mode holds scan shift and the reset bypass off.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
    # Shift mode holds every scan mux on its scan input, every clock gate open
    # and the reset synchronizers bypassed.
    set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
    # The flow leaves scan_en free, so that shift paths are repaired for hold
    # too, and holds test_mode low, because it only selects the reset bypass.
    set_case_analysis 0 [get_ports test_mode]
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers once the tree is
# built, and from the ideal clock before. A port carries a delay only in the
# modes for which the specification gives it a budget. The flow times every
# port, because its stage check refuses an untimed one.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set cfg_arrival  [at_mean_arrival clk_cfg]

if {$mode ne "shift"} {
    # Line inputs
    set line_ports [get_ports {line*_data[*] line*_valid}]
    set_input_delay {*}$core_arrival -max 400 $line_ports
    set_input_delay {*}$core_arrival -min 0   $line_ports

    # Client lanes
    set lane_ports [get_ports {lane*_data[*] lane*_valid lane*_channel[*] lane*_first lane*_map}]
    set_output_delay {*}$core_arrival -max 500 $lane_ports
    set_output_delay {*}$core_arrival -min 0   $lane_ports

    # AXI4-Lite
    set axi_inputs  [get_ports s_axi_* -filter "direction == input"]
    set axi_outputs [get_ports s_axi_* -filter "direction == output"]
    set_input_delay  {*}$cfg_arrival -max 1000 $axi_inputs
    set_input_delay  {*}$cfg_arrival -min 0    $axi_inputs
    set_output_delay {*}$cfg_arrival -max 1000 $axi_outputs
    set_output_delay {*}$cfg_arrival -min 0    $axi_outputs
}

# Scan ports, at 40% of the shift period
if {$mode eq "shift"} {
    set scan_inputs [get_ports {scan_en scan_in[*]}]
    set_input_delay  {*}$core_arrival -max [expr {0.4 * $core_period}] $scan_inputs
    set_input_delay  {*}$core_arrival -min 0 $scan_inputs
    set_output_delay {*}$core_arrival -max [expr {0.4 * $core_period}] [get_ports {scan_out[*]}]
    set_output_delay {*}$core_arrival -min 0 [get_ports {scan_out[*]}]
}

# The flow also times the ports that have no budget in the functional mode.
# The scan ports take 20% of the period, which leaves the 350 um from the west
# edge to u_slice3 and u_slice7 within the slices' own port budgets. The
# resets carry no outside delay, because synthesis merges the synchronizers'
# test bypass into the reset logic and the timer follows the port into the
# whole reset tree.
if {$mode eq "flow"} {
    set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
    set_input_delay  {*}$core_arrival -max 200 $test_inputs
    set_input_delay  {*}$core_arrival -min 0   $test_inputs
    set_output_delay {*}$core_arrival -max 200 [get_ports {scan_out[*]}]
    set_output_delay {*}$core_arrival -min 0   [get_ports {scan_out[*]}]
    set_output_delay {*}$cfg_arrival  -max 1000 [get_ports cfg_irq]
    set_output_delay {*}$cfg_arrival  -min 0    [get_ports cfg_irq]
    set_input_delay  {*}$core_arrival -max 0 [get_ports rst_core_n]
    set_input_delay  {*}$core_arrival -min 0 [get_ports rst_core_n]
    set_input_delay  {*}$cfg_arrival  -max 0 [get_ports rst_cfg_n]
    set_input_delay  {*}$cfg_arrival  -min 0 [get_ports rst_cfg_n]
}

# ------------------------------------------------------------------------------
# Ports without a budget
# ------------------------------------------------------------------------------
# Sign-off wants every port timed, and a port delay only where the
# specification gives a budget. The other ports of each sign-off mode are
# bounded by a maximum delay instead.
if {$mode ne "flow"} {
    # cfg_irq has no budget of its own. Its wire from the interrupt register
    # is held to the AXI4-Lite output budget of 1,000 ps. The bound counts
    # from the register's clock pin, because the clock tree's insertion of
    # about 500 ps is not part of the wire that it bounds.
    set_max_delay 1000 -ignore_clock_latency -to [get_ports cfg_irq]

    # The resets are asserted asynchronously and enter through two-stage
    # synchronizers, or in shift mode straight into the reset tree. Their wires
    # are bounded to one clk_core period.
    set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]

    # An unclocked input has no launching edge, so the resets have no hold check.
    set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
}

if {$mode eq "func"} {
    # The scan ports carry no data in functional mode. The wires from
    # scan_in to the slices are held to 800 ps, the period less the 20% that
    # the flow gives the outside, leaving out the clock tree's insertion as
    # for cfg_irq.
    set_max_delay 800 -ignore_clock_latency -from [get_ports {scan_in[*]}]

    # The scan stitch drives each scan_out through an AND gate with test_mode
    # (scan_out_gate_N), which this mode holds low, so in the placed and
    # routed netlists the port is constant, no path reaches it, and it takes
    # no constraint. In the synthesized netlist, which the early run reads,
    # the port is still the last slice's chain output, and its wire is held to
    # 800 ps as for scan_in.
    if {[llength [get_cells -quiet scan_out_gate_*]] == 0} {
        # Bound on the unstitched scan_out wire, as for scan_in above.
        set_max_delay 800 -ignore_clock_latency -to [get_ports {scan_out[*]}]
    }
}

if {$mode eq "shift"} {
    # The functional ports carry no data while the chains shift. Their wires
    # are held to one shift period.
    set_max_delay $core_period -ignore_clock_latency \
        -from [get_ports {line*_data[*] line*_valid s_axi_*} -filter "direction == input"]
    set_max_delay $core_period \
        -to [get_ports {lane*_data[*] lane*_valid lane*_channel[*] lane*_first lane*_map s_axi_*} -filter "direction == output"]
}
