# Scan shift mode at 100 MHz from the tester, for sign-off
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

# Shift is on in this mode: scan_en is 1. The constant goes on the SE pins of the scan flops on
# scan_en (the unused spares' SE pins are tied low); the Liberty views put no condition on the D
# and SI checks, so both stay timed. The clock gates' SE pins stay on the scan_en port, since with
# SE held at 1 the timer passes no clock through a gate and would leave every register behind one
# unclocked; scan_en's paths to them are timed as data.
set scan_enables {}
foreach flop [get_cells -filter "ref_name =~ SDFH*" *] {
    set pin [get_pins -of_objects $flop -filter "name == SE"]
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] && [string match TIE* [get_property [get_cells -of_objects [lindex $drivers 0]] ref_name]]} continue
    lappend scan_enables $pin
}
set_case_analysis 1 $scan_enables

source [file join [file dirname [info script]] dmm_common.sdc]

# ports, 40% of the shift period each way
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival axi_clk]
set register_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready axi_rst_n}]
set register_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set core_inputs [get_ports {req_valid req_data[*] resp_ready rst_n scan_en scan_in[*]}]
set core_outputs [get_ports {req_ready resp_valid resp_slot_valid[*] resp_data[*] scan_out[*]}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_input_delay {*}$register_clock -max 4000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 4000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs
