# CLOCKS
create_clock -name clk -period 938 [get_ports clk]
create_clock -name axi_clk -period 1876 [get_ports axi_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# SCAN ENABLE
# Functional mode holds scan_en low, so the scan muxes and the clock gates' test
# pins are timed in shift mode only. Hold on the scan paths is repaired there.
set_case_analysis 0 [get_ports scan_en]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The RAM has only a typical view, so it carries twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
# A cell-delay derate does not reach a timing check, so the RAM's setup and
# hold checks take the 10% of their own: 55 ps for the view's 50 ps.
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

# REQUEST
set_input_delay {*}$core_clock -max 420 [get_ports {req_valid req_data*}]
set_input_delay {*}$core_clock -min 0 [get_ports {req_valid req_data*}]
set_output_delay {*}$core_clock -max 469 [get_ports req_ready]
set_output_delay {*}$core_clock -min 0 [get_ports req_ready]

# WRITEBACK
set_input_delay {*}$core_clock -max 470 [get_ports {wb_valid wb_addr* wb_data*}]
set_input_delay {*}$core_clock -min 0 [get_ports {wb_valid wb_addr* wb_data*}]

# TILE
set_output_delay {*}$core_clock -max 375 [get_ports {tile_valid tile_data* tile_last tile_tag* tile_error}]
set_output_delay {*}$core_clock -min 0 [get_ports {tile_valid tile_data* tile_last tile_tag* tile_error}]
set_input_delay {*}$core_clock -max 469 [get_ports tile_credit]
set_input_delay {*}$core_clock -min 0 [get_ports tile_credit]

# CORE RESET AND SCAN
set_input_delay {*}$core_clock -max 469 [get_ports [list rst_n scan_en {*}$core_scan_in]]
set_input_delay {*}$core_clock -min 0 [get_ports [list rst_n scan_en {*}$core_scan_in]]
set_output_delay {*}$core_clock -max 469 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]

# AXI
# axi_rst_n is an axi_ port, so it takes the 940 ps AXI budget rather than half the period.
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready
    axi_arvalid axi_araddr* axi_rready axi_rst_n}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready
    axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$axi_clock -max 940 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 940 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# Chain 15 holds the axi_clk flops.
set_input_delay {*}$axi_clock -max 938 [get_ports {scan_in[15]}]
set_input_delay {*}$axi_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi_clock -max 938 [get_ports {scan_out[15]}]
set_output_delay {*}$axi_clock -min 0 [get_ports {scan_out[15]}]
