# Functional mode constraints

# Clocks. core_clk runs at 941 ps in release 1.0 and at 833 ps in the 1.2 GHz grade, whose build and
# sign-off give the period as CORE_PERIOD.
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 941}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]

# On-chip variation, wider on the macros, whose views are typical only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Widen the macros' setup and hold times by the same 10%
# The cell-delay lines leave a timing check as the view gives it, and -early 0.90 would shrink the hold time.
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram*]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram*]

# Boundary cells
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# MAC stream, west edge
set mac_inputs [get_ports {mac_tdata[*] mac_tkeep[*] mac_tlast mac_tuser mac_tvalid}]
set_input_delay {*}$core_outside -max 380 $mac_inputs
set_input_delay {*}$core_outside -min 0 $mac_inputs
set_output_delay {*}$core_outside -max 380 [get_ports mac_tready]
set_output_delay {*}$core_outside -min 0 [get_ports mac_tready]

# Classifier stream, east edge
set cls_outputs [get_ports {cls_tdata[*] cls_tkeep[*] cls_tlast cls_tuser[*] cls_tvalid}]
set_output_delay {*}$core_outside -max 425 $cls_outputs
set_output_delay {*}$core_outside -min 0 $cls_outputs
set_input_delay {*}$core_outside -max 425 [get_ports cls_tready]
set_input_delay {*}$core_outside -min 0 [get_ports cls_tready]

# Register port, north edge
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 5000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 5000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# Scan ports: chains 0 to 14 and the enable on core_clk, chain 15 on reg_clk
set scan_delay [expr {0.4 * $core_period}]
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max $scan_delay $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_delay $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$reg_outside -max [expr {0.4 * 10000}] [get_ports {scan_in[15]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_outside -max [expr {0.4 * 10000}] [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[15]}]

# Reset and register crossings
source constraints/crossings.sdc
