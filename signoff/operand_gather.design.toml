design = "$design"
related_clocks = [["clk", "axi_clk"]]

[limits]
# The planned cells figure is a ceiling at twice the estimate of 48,000,
# because synthesis settings alone move the count by about half. The bar on
# synthesized cells is kept tighter, at 1.5 x 48,000.
size_ratio = 0.75

[files]
odb = "$layout.odb"
gds = "$layout.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[[allow]]
what = "unread_input"
names = ["req_data[14]", "req_data[15]", "req_data[24]", "req_data[25]", "req_data[26]",
  "req_data[27]", "req_data[28]", "req_data[29]", "req_data[30]", "req_data[31]", "req_data[32]",
  "req_data[33]", "req_data[34]", "req_data[35]", "req_data[36]", "req_data[37]", "req_data[38]",
  "req_data[39]", "req_data[40]", "req_data[41]", "req_data[42]", "req_data[43]", "req_data[44]",
  "req_data[45]", "req_data[46]", "req_data[47]", "req_data[48]", "req_data[49]", "req_data[50]",
  "req_data[51]", "req_data[52]", "req_data[53]", "req_data[54]", "req_data[55]", "req_data[56]",
  "req_data[57]", "req_data[58]", "req_data[59]", "req_data[60]", "req_data[61]", "req_data[62]",
  "req_data[63]", "axi_wdata[3]", "axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]",
  "axi_wdata[7]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]",
  "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]",
  "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]",
  "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]",
  "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]",
  "axi_wstrb[3]"]
reason = "reserved request fields and AXI write bits that no register defines, which the interface note says are ignored"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the unit answers only OKAY (0) and SLVERR (2), so bit 0 of each response is always 0"
