# Reset and register crossings

# Every crossing is bounded by one core_clk period: 941 ps in release 1.0, 833 ps in the 1.2 GHz grade,
# whose build and sign-off give it as CORE_PERIOD. Both modes read this file.
set crossing_bound [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 941}]

# Resets
# Both resets are asserted asynchronously at the pins and enter only through two-stage synchronizers,
# so they get no outside delay and a bound on the wire to the first stages.
set resets [get_ports {core_rst_n reg_rst_n}]
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
# Bound each reset's wire to its first stages to one core_clk period
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
# An asynchronous reset has no hold relation to either clock
set_false_path -hold -from $resets

# Request, reg_clk to core_clk
set request_first_stage [get_pins {u_reg_cdc/u_request_sync/first_stage*/D}]
# Bound the request level's path to the core synchronizer's first stage to one core_clk period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to $request_first_stage
# A first stage that may go metastable has no hold to meet
set_false_path -hold -from [get_clocks reg_clk] -to $request_first_stage

# Held access, reg_clk to core_clk
set held_access [get_cells {u_regs/core_write* u_regs/core_address*}]
# Write flag, address and data settle before the request rises and hold until the acknowledge returns,
# and the core samples them two edges after the synchronized request. Bound their skew to one period.
set_max_delay $crossing_bound -ignore_clock_latency -from $held_access -to [get_clocks core_clk]
# Held data do not change while the core samples them, so there is no hold to meet
set_false_path -hold -from $held_access -to [get_clocks core_clk]

# Acknowledge and busy, core_clk to reg_clk
set return_first_stages [get_pins {u_regs/u_acknowledge_sync/first_stage*/D u_regs/u_busy_sync/first_stage*/D}]
# Bound the acknowledge and busy levels' paths to the register block's first stages to one core_clk period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $return_first_stages
# A first stage that may go metastable has no hold to meet
set_false_path -hold -from [get_clocks core_clk] -to $return_first_stages

# Held read data, core_clk to reg_clk
set held_read_data [get_cells {u_reg_cdc/core_read_data*}]
# Read data settle before the acknowledge rises and hold until the request falls, and the register block
# samples them two edges after the synchronized acknowledge. Bound their skew to one core_clk period.
set_max_delay $crossing_bound -ignore_clock_latency -from $held_read_data -to [get_clocks reg_clk]
# Held data do not change while the register block samples them, so there is no hold to meet
set_false_path -hold -from $held_read_data -to [get_clocks reg_clk]
