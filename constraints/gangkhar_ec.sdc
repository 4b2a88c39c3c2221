# Gangkhar-EC top level. The mode file sets $mode (func, shift, capture,
# flow or views) and sources this one.

if {![info exists drivers]} {
    set drivers 1
}
if {![info exists derates]} {
    set derates 1
}

# Clocks
# The speed grade's configuration, or make for the flow, passes the
# functional core period in CORE_PERIOD_NS. Shift runs at 25 MHz at every
# grade.
set func_period $::env(CORE_PERIOD_NS)
if {$mode eq "shift"} {
    set core_period 40.0
} else {
    set core_period $func_period
}
set reg_period 40.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
# The timing views leave it out, because the chip derates the strip's arcs
# as it does its own cells.
if {$derates} {
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
}

# Test mode pins
switch $mode {
    func {
        # Functional mode: test_mode and scan_en are tied low on the board.
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        # Scan shift: the tester holds test_mode and scan_en high.
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 1 [get_ports scan_en]
    }
    capture {
        # Scan capture: test_mode stays high while scan_en drops for the capture edge.
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
}

# Drivers and loads
# The timing views carry no driver, or the clock ports' driver would be
# counted into every arc.
if {$drivers} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set reg_clock [at_mean_arrival reg_clk]

# Reference samples, north side
set ref_ports [get_ports {ref_valid ref_line[*] ref_data[*]}]
set_input_delay {*}$core_clock -max 3.0 $ref_ports
set_input_delay {*}$core_clock -min 0.0 $ref_ports

# Received and cancelled samples, south side
set rx_ports [get_ports {rx_valid rx_line[*] rx_data[*]}]
set_input_delay {*}$core_clock -max 3.4 $rx_ports
set_input_delay {*}$core_clock -min 0.0 $rx_ports

set can_ports [get_ports {can_valid can_line[*] can_data[*] can_update}]
set_output_delay {*}$core_clock -max 3.0 $can_ports
set_output_delay {*}$core_clock -min 0.0 $can_ports

# Register port, west end
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_clock -max 20.0 $reg_inputs
set_input_delay {*}$reg_clock -min 0.0 $reg_inputs

set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_clock -max 20.0 $reg_outputs
set_output_delay {*}$reg_clock -min 0.0 $reg_outputs

# Scan and test controls, west end. Chain 19 runs on reg_clk and the other
# chains on core_clk. Every scan port gets half the period of its clock, which
# is the 20 ns budget in shift.
set core_scan_inputs {test_mode scan_en}
set core_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}

set_input_delay {*}$core_clock -max [expr {$core_period / 2}] [get_ports $core_scan_inputs]
set_input_delay {*}$core_clock -min 0.0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max [expr {$core_period / 2}] [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0.0 [get_ports $core_scan_outputs]

set_input_delay {*}$reg_clock -max [expr {$reg_period / 2}] [get_ports {scan_in[19]}]
set_input_delay {*}$reg_clock -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$reg_clock -max [expr {$reg_period / 2}] [get_ports {scan_out[19]}]
set_output_delay {*}$reg_clock -min 0.0 [get_ports {scan_out[19]}]

# Scan data moves only while scan_en is high, in shift mode, where the ports
# keep the budget above. In the other modes the tester neither drives scan_in
# nor strobes scan_out, and the chains to the far partitions run 7.6 mm, so
# these port paths are false there.
if {$mode eq "flow"} {
    # The layout drops only their setup, so that hold repair sees the scan
    # ports as shift mode times them.
    set_false_path -setup -from [get_ports {scan_in[*]}]
    set_false_path -setup -to [get_ports {scan_out[*]}]
} elseif {$mode ne "shift"} {
    set_false_path -from [get_ports {scan_in[*]}]
    set_false_path -to [get_ports {scan_out[*]}]
}

# Asynchronous resets
# The raw reg_rst_n clears only the two flops of its ec_reset_sync. The raw
# core_rst_n clears the two flops of its ec_reset_sync and also every
# distribution stage behind it. A release that comes close to a clock edge
# can only upset the first flop of a synchronizer, because the second flop
# and every distribution stage still have a 0 at their data inputs then. We
# bound the assertion to one functional core_clk period, in every mode, and
# drop the removal check.
set_max_delay $func_period -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# Register port crossings
# The request and acknowledge levels of the four-phase handshake each pass a
# two-flop ec_sync. The held address, data and read data stay still while
# the level that announces them is up, and are read only after it has passed
# the synchronizer. We bound every such path to one functional core_clk
# period, in every mode, so that the held words settle before they are used,
# and drop hold, which has no meaning between unrelated clocks.
set reg_to_core [get_cells {u_reg_port.request_level* u_reg_port.hold_write* u_reg_port.hold_address* u_reg_port.hold_wdata*}]
set core_to_reg [get_cells {u_reg_core.ack_level* u_reg_core.read_hold*}]
set_max_delay $func_period -ignore_clock_latency -from $reg_to_core -to [get_clocks core_clk]
set_false_path -hold -from $reg_to_core -to [get_clocks core_clk]
set_max_delay $func_period -ignore_clock_latency -from $core_to_reg -to [get_clocks reg_clk]
set_false_path -hold -from $core_to_reg -to [get_clocks reg_clk]

if {$mode eq "flow"} {
    # The layout leaves test_mode and scan_en free, so that both arms of the
    # scan muxes are timed and shift paths get hold repair. Both are static
    # in every mode that sign-off times, and both run the length of the
    # strip, so we give them the 20 ns that they have in shift into either
    # clock rather than half a core_clk period.
    set_max_delay 20.0 -from [get_ports {test_mode scan_en}] -to [get_clocks {core_clk reg_clk}]

    # The library allows 2.5 ns edges, which let repair hang a 2 mm bus wire
    # on a drive-1 cell, whose delay then moves by a tenth with the wire's
    # capacitance. The layout keeps data edges within 0.6 ns instead.
    set_max_transition 0.6 [current_design]
}
