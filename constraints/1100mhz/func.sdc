# times in ps, loads in fF

# clocks
create_clock -name clk -period 909 [get_ports clk]
# axi_clk is clk divided by two outside the block, so its edges are timed against clk
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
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
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival axi_clk]

# west: buffer write side
set_input_delay {*}$core -max 364 [get_ports -filter "direction == input" enq_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" enq_*]
set_output_delay {*}$core -max 364 [get_ports -filter "direction == output" enq_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" enq_*]

# east: egress scheduler
set_input_delay {*}$core -max 454 [get_ports -filter "direction == input" deq_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" deq_*]
set_output_delay {*}$core -max 454 [get_ports -filter "direction == output" deq_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" deq_*]

# south: buffer read side
set_input_delay {*}$core -max 409 [get_ports -filter "direction == input" free_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" free_*]
set_output_delay {*}$core -max 409 [get_ports -filter "direction == output" free_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" free_*]

# north: register interface
set axi_ports {axi_aw* axi_w* axi_b* axi_ar* axi_rvalid axi_rready axi_rdata* axi_rresp*}
set_input_delay {*}$register -max 900 [get_ports -filter "direction == input" $axi_ports]
set_input_delay {*}$register -min 0 [get_ports -filter "direction == input" $axi_ports]
set_output_delay {*}$register -max 900 [get_ports -filter "direction == output" $axi_ports]
set_output_delay {*}$register -min 0 [get_ports -filter "direction == output" $axi_ports]

# north: scan, idle in this mode
set_input_delay {*}$core -max 455 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 455 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# resets
# rst_n and axi_rst_n assert asynchronously and are released by a synchronizer in their own domain,
# so they are bounded to one core cycle from the pin and carry no hold check
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
