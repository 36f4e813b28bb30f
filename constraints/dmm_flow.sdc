# Placement, clock tree and repair: functional clocks with scan_en free
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name axi_clk -period 2000 [get_ports axi_clk]

# scan_en is left free so that both the functional D paths and the Q-to-SI shift paths
# get hold repair. Either constant hides one of them from OpenSTA.
source [file join [file dirname [info script]] dmm_common.sdc]
source [file join [file dirname [info script]] dmm_func_ports.sdc]

# scan_en changes only between shift and capture, at the tester's 10,000 ps period, so its paths
# get that period for setup, counted in cycles of the capturing clock. Hold stays on the launching edge.
set_multicycle_path 10 -setup -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path 9 -hold -end -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path 5 -setup -from [get_ports scan_en] -to [get_clocks axi_clk]
set_multicycle_path 4 -hold -end -from [get_ports scan_en] -to [get_clocks axi_clk]
