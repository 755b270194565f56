set ::clock_tree_built 0
source [file join [file dirname [info script]] load_corners.tcl]

set reports $::env(PNR_REPORTS)
set route_setup_margin 25.0 ;# ps, sign-off read 22 ps below global route in run full-3
set route_hold_margin 25.0  ;# ps, a 15 ps repair left 2.5 ps at FF in sign-off of clean-3391a2d,
                            ;# and a flat top reads hold inside a block 4 to 6 ps worse
set route_slew_margin 20    ;# percent, detailed routes run longer than their guides
set_routing_layers -signal $signal_layers -clock $clock_layers

switch $::env(PNR_STEP) {
  global {
    # GLOBAL ROUTE
    # M8 and M9 carry the power mesh, so signals stay on M2 to M7.
    set_global_routing_layer_adjustment $signal_layers $layer_adjustment
    global_route -congestion_report_file $reports/5_congestion.rpt -verbose
    estimate_parasitics -global_routing
    reread_constraints
    report_corners $reports/5_groute_before_repair.rpt

    # REPAIR WITH ROUTE ESTIMATES
    # scan_en is released for the electrical repair, since sign-off judges the
    # slew of its tree (held constant, its BUFx2 fanout buffers went
    # unrepaired and reached 345 ps at SS in run 2cadb20), and for hold
    # repair, as in the tree stage.
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $route_slew_margin
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100

    # Hold buffers may not take a path's setup slack under the setup margin.
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $route_hold_margin -setup_margin $route_setup_margin
    set_case_analysis 0 [get_ports scan_en]
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/5_congestion_repair.rpt
    check_placement -verbose

    # SECOND HOLD ROUND
    # Legalizing the first round's buffers took the worst hold slack at FF
    # from 15.0 to 7.4 ps in run clean-3391a2d, so the paths left under the
    # margin are repaired again.
    estimate_parasitics -global_routing
    report_corners $reports/5_groute_first_round.rpt
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $route_hold_margin -setup_margin $route_setup_margin
    set_case_analysis 0 [get_ports scan_en]
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/5_congestion_repair2.rpt
    check_placement -verbose

    estimate_parasitics -global_routing
    report_corners $reports/5_groute.rpt
    report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $reports/5_groute_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $reports/5_groute_hold.rpt
  }
  detail {
    # DETAILED ROUTE
    # The kit's technology LEF has no antenna rules, so there is no antenna repair.
    detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
    check_antennas
  }
}

write_db $::env(PNR_OUTPUT)
