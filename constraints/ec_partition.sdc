# Gangkhar-EC partition. The mode file sets $mode (func, shift, capture, flow
# or views) and sources this one.

if {![info exists drivers]} {
    set drivers 1
}
if {![info exists derates]} {
    set derates 1
}

# Clock
# The speed grade's configuration, or make for the flow, passes the
# functional core period in CORE_PERIOD_NS. Shift runs at 25 MHz at every
# grade.
set func_period $::env(CORE_PERIOD_NS)
if {$mode eq "shift"} {
    set core_period 40.0
} else {
    set core_period $func_period
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
# The timing views leave it out, because the top derates the partition's
# arcs as it does its own cells.
if {$derates} {
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
}

# Test mode pins
# The flow and the timing views hold neither pin, so that scan and test arcs
# stay timed.
switch $mode {
    func {
        # Functional mode: the top ties test_mode and scan_en low.
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        # Scan shift: test_mode and scan_en are held high.
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 1 [get_ports scan_en]
    }
    capture {
        # Scan capture: test_mode stays high while scan_en drops for the capture edge.
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
}

# Drivers and loads, the same cell and load as at the top's ports
if {$drivers} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]

# Every input is registered at the pin and every output comes from a
# register, so both sides leave the top 4.0 ns of the cycle for its wire
set inputs [get_ports {core_rst_n test_mode scan_en status_clear ref_* upd_* rx_*}]
set_input_delay {*}$core_clock -max 4.0 $inputs
set_input_delay {*}$core_clock -min 0.0 $inputs

set outputs [get_ports {win_* status_init_done status_ref_error status_rx_error status_late_step can_*}]
set_output_delay {*}$core_clock -max 4.0 $outputs
set_output_delay {*}$core_clock -min 0.0 $outputs

# Scan chains get half the period in shift (20 ns) and the same 4.0 ns as
# the other ports in the remaining modes
if {$mode eq "shift"} {
    set scan_delay [expr {$core_period / 2}]
} else {
    set scan_delay 4.0
}
set_input_delay {*}$core_clock -max $scan_delay [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max $scan_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]
