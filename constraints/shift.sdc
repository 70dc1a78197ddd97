# Scan shift mode constraints

# Clocks, both at the tester's 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan shift on
set_case_analysis 1 [get_ports scan_en]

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
set port_delay [expr {0.4 * 10000}]

# Ports on core_clk: both streams, scan chains 0 to 14 and the scan enable
set core_inputs [get_ports {mac_tdata[*] mac_tkeep[*] mac_tlast mac_tuser mac_tvalid cls_tready scan_en}]
set core_outputs [get_ports {mac_tready cls_tdata[*] cls_tkeep[*] cls_tlast cls_tuser[*] cls_tvalid}]
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max $port_delay $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $port_delay $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ports on reg_clk: the register port and scan chain 15
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[15]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[15]}]
set_input_delay {*}$reg_outside -max $port_delay $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max $port_delay $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# Reset and register crossings
source constraints/crossings.sdc
