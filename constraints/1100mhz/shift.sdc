# times in ps, loads in fF

# clocks
create_clock -name clk -period 10000 [get_ports clk]
# the divider outside passes clk through during shift, so axi_clk runs at the same rate and phase
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAM views are typical only, so their delays take 10% either way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_128x64}]

# sign-off modes hold scan_en; the flow leaves it free so that shift paths behind the clock gates get hold repair
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# every port against the shift clock
set data_inputs [get_ports -filter "direction == input" {enq_* deq_* free_* axi_aw* axi_w* axi_b* axi_ar* axi_rready scan_*}]
set_input_delay {*}$core -max 4000 $data_inputs
set_input_delay {*}$core -min 0 $data_inputs
set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# resets
# rst_n and axi_rst_n assert asynchronously and are released by a synchronizer in their own domain,
# so they are bounded to one core cycle of the functional clock and carry no hold check
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
