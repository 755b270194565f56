# CLOCKS
# No driving cell on the clock ports: the block's timing model was written
# with ideal clock edges at its pins, so the stand-in gives it the same.
create_clock -name clk -period 938 [get_ports clk]
create_clock -name axi_clk -period 1876 [get_ports axi_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock clk 0 [get_ports launch_d]
set_load 3 [all_outputs]

# PORT BUDGETS
# The block's budgets count from the mean clock arrival at its registers
# ($insertion(clk) and $insertion(axi_clk), set by the caller). The stand-in's
# registers are clocked at the ports with no tree, so the remaining time is
# moved onto the wire cells and the port delays. A capture wire can't be
# negative, so its early delay is 0.
proc budget_in {clock budget wires ports} {
  set early $::insertion($clock)
  set late [expr {$early + $budget}]
  foreach wire $wires {
    set_assigned_delay -cell -max -from [get_pins $wire/A] -to [get_pins $wire/Y] $late
    set_assigned_delay -cell -min -from [get_pins $wire/A] -to [get_pins $wire/Y] $early
  }
  if {[llength $ports]} {
    set_input_delay -clock $clock -max $late [get_ports $ports]
    set_input_delay -clock $clock -min $early [get_ports $ports]
  }
}

proc budget_out {clock budget wires ports} {
  set late [expr {$budget - $::insertion($clock)}]
  foreach wire $wires {
    set_assigned_delay -cell -max -from [get_pins $wire/A] -to [get_pins $wire/Y] [expr {max($late, 0)}]
    set_assigned_delay -cell -min -from [get_pins $wire/A] -to [get_pins $wire/Y] 0
  }
  if {[llength $ports]} {
    set_output_delay -clock $clock -max $late [get_ports $ports]
    set_output_delay -clock $clock -min [expr {-$::insertion($clock)}] [get_ports $ports]
  }
}

# REQUEST
budget_in clk 420 w_req_valid {req_data*}
budget_out clk 469 w_req_ready {}

# WRITEBACK
budget_in clk 470 w_wb_valid {wb_addr* wb_data*}

# TILE
budget_out clk 375 w_tile_valid {tile_data* tile_last tile_tag* tile_error}
budget_in clk 469 w_tile_credit {}

# CORE RESET AND SCAN
set core_scan_in {}
set core_scan_out {}
for {set chain 1} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
budget_in clk 469 {w_rst_n w_scan_in} $core_scan_in
budget_out clk 469 w_scan_out $core_scan_out

# AXI
budget_in axi_clk 940 {w_axi_arvalid w_axi_rst_n} {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb*
  axi_bready axi_araddr* axi_rready}
budget_out axi_clk 940 w_axi_rvalid {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rdata* axi_rresp*}
budget_in axi_clk 938 {} {scan_in[15]}
budget_out axi_clk 938 {} {scan_out[15]}
