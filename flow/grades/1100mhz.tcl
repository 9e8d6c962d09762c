# 1.1 GHz grade: layout settings by stage

# place, clock tree, route: the crossings are repaired to the window of axi_clk against clk
# that the top keeps from release 1.1 (40 ps lead, 78 ps lag at the pins), with 2 ps in hand.
# The first trial, repaired to the constraints alone, left 62.7 ps of lag (hold from clk into
# the register unit at FF). Repaired to 45 and 85, the sign-off's parasitics gave 67.3 and
# 107.8 for 668 hold buffers at the tree stage.
set crossing_window {lead 42 lag 80 setup 30 hold 8}

# clock tree: the buffers that bring axi_clk's mean arrival to clk's step by about 22 ps, and
# the first trial overshot to 11.2 ps, so the last one is sized to the closest arrival
set balance_trim_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L}

# route: hold repair on the global routes mends only the ends that miss. In the trial with
# the window at 42 and 80 ps, two ends missed (-1.1 ps) and padding every end under 10 ps took
# 560 buffers, which put the block 10.3 % over its 50,000 cells; the eco stage repairs hold on
# the sign-off's parasitics afterwards
set route_hold_options {-hold_missed_only}
