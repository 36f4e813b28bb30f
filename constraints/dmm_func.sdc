# Functional mode, for sign-off
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name axi_clk -period 2000 [get_ports axi_clk]

# Scan is off in this mode. The Liberty views put no condition on the scan flops' D and SI checks,
# so both stay timed.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] dmm_common.sdc]
source [file join [file dirname [info script]] dmm_func_ports.sdc]
