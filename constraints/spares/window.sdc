# times in ps

# The top may place axi_clk's edge from 60 ps before clk's to 80 ps after it at the pins, so
# each side of that window adds to the uncertainty of the clock pairs whose paths it shortens.
# These figures are the ones that the integration notes give the top for release 2.1.
set lead 60
set lag 80
set_clock_uncertainty -setup [expr {30 + $lag}] -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold [expr {8 + $lag}] -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup [expr {30 + $lead}] -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold [expr {8 + $lead}] -from [get_clocks axi_clk] -to [get_clocks clk]
