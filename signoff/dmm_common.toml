# Modes, macros, scan, structure, outline and power, shared by the base and the ECO of release 1.2
[[mode]]
name = "func"
sdc = ["constraints/dmm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmm_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the eight chains stitched after global placement"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches where a scan chain crosses between clk and axi_clk"

[[allow]]
what = "constant_output"
names = ["resp_data[0]", "resp_data[1]", "resp_data[2]", "resp_data[3]", "resp_data[4]", "resp_data[5]", "resp_data[6]", "resp_data[7]", "resp_data[8]", "resp_data[9]", "resp_data[32]", "resp_data[33]", "resp_data[34]", "resp_data[35]", "resp_data[36]", "resp_data[37]", "resp_data[38]", "resp_data[39]", "resp_data[40]", "resp_data[41]", "resp_data[64]", "resp_data[65]", "resp_data[66]", "resp_data[67]", "resp_data[68]", "resp_data[69]", "resp_data[70]", "resp_data[71]", "resp_data[72]", "resp_data[73]", "resp_data[96]", "resp_data[97]", "resp_data[98]", "resp_data[99]", "resp_data[100]", "resp_data[101]", "resp_data[102]", "resp_data[103]", "resp_data[104]", "resp_data[105]", "resp_data[128]", "resp_data[129]", "resp_data[130]", "resp_data[131]", "resp_data[132]", "resp_data[133]", "resp_data[134]", "resp_data[135]", "resp_data[136]", "resp_data[137]", "resp_data[160]", "resp_data[161]", "resp_data[162]", "resp_data[163]", "resp_data[164]", "resp_data[165]", "resp_data[166]", "resp_data[167]", "resp_data[168]", "resp_data[169]", "resp_data[192]", "resp_data[193]", "resp_data[194]", "resp_data[195]", "resp_data[196]", "resp_data[197]", "resp_data[198]", "resp_data[199]", "resp_data[200]", "resp_data[201]", "resp_data[224]", "resp_data[225]", "resp_data[226]", "resp_data[227]", "resp_data[228]", "resp_data[229]", "resp_data[230]", "resp_data[231]", "resp_data[232]", "resp_data[233]"]
reason = "bits 9:0 of every response record are zero by the record format (Specification, Candidate record)"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are word aligned and the low two address bits are ignored (Interface, Registers)"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "the writable fields are LEVEL_LIMIT bits 2:0 and, from the ECO of release 1.2, the clear bits 3:2 of STATUS, all in byte 0; bits 31:4 are ignored on a write (Interface, Registers)"

[[allow]]
what = "unread_input"
names = ["req_data[160]", "req_data[161]", "req_data[162]", "req_data[163]", "req_data[164]", "req_data[165]", "req_data[166]", "req_data[167]", "req_data[168]", "req_data[169]", "req_data[170]", "req_data[171]", "req_data[172]", "req_data[173]", "req_data[174]", "req_data[175]", "req_data[176]", "req_data[177]", "req_data[178]", "req_data[179]", "req_data[180]", "req_data[181]", "req_data[182]", "req_data[191]"]
reason = "d_h is carried for the traversal unit: the culling uses the inverse height direction, and reads only the exponent of d_h for the non-finite check (Specification, Request fields and Ingest)"

[[allow]]
what = "unread_input"
names = ["req_data[358]", "req_data[359]", "req_data[360]", "req_data[361]", "req_data[362]", "req_data[363]", "req_data[364]", "req_data[365]", "req_data[366]", "req_data[367]", "req_data[368]", "req_data[369]", "req_data[370]", "req_data[371]", "req_data[372]", "req_data[373]", "req_data[374]", "req_data[375]", "req_data[376]", "req_data[377]", "req_data[378]", "req_data[379]", "req_data[380]", "req_data[381]", "req_data[382]", "req_data[383]"]
reason = "request bits 383:358 are reserved and zero (Specification, Request fields)"


[[allow]]
what = "constant_output"
names = ["resp_data[42]", "resp_data[74]", "resp_data[106]", "resp_data[170]", "resp_data[202]", "resp_data[234]"]
reason = "only slots 0 and 4 can carry a coarse record, so the kind's low bit is zero in the other six slots (Specification, Compaction)"


[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register port answers only OKAY (0) or SLVERR (2), so the low bit of each response code is zero (Interface, Ports)"

# The outline, fixed at RTL freeze: 56% utilization of the synthesized cell and macro area at an
# aspect of 1.4:1 (Killarney-DMM specification, RTL freeze).
[[goal]]
figure = "die_width_um"
min = 209.95
max = 209.96

[[goal]]
figure = "die_height_um"
min = 151.19
max = 151.21

[[goal]]
figure = "core_area_um2"
min = 30200
max = 30210

# Each supply is fed at its bumps alone (generated by scripts/check_bumps.tcl with DMM_SOURCES=1). The bump map
# is in the physical design document, Power grid.
[power]
sources.VDD = [["M9", 4.976, 13.100], ["M9", 4.976, 63.100], ["M9", 4.976, 113.100], ["M9", 54.976, 13.100], ["M9", 54.976, 63.100], ["M9", 54.976, 113.100], ["M9", 104.976, 13.100], ["M9", 104.976, 63.100], ["M9", 104.976, 113.100], ["M9", 154.976, 13.100], ["M9", 154.976, 63.100], ["M9", 154.976, 113.100], ["M9", 204.976, 13.100], ["M9", 204.976, 63.100], ["M9", 204.976, 113.100]]
sources.VSS = [["M9", 29.976, 38.100], ["M9", 29.976, 88.100], ["M9", 29.976, 138.100], ["M9", 79.976, 38.100], ["M9", 79.976, 88.100], ["M9", 79.976, 138.100], ["M9", 129.976, 38.100], ["M9", 129.976, 88.100], ["M9", 129.976, 138.100], ["M9", 179.976, 38.100], ["M9", 179.976, 88.100], ["M9", 179.976, 138.100]]
