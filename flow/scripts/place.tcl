source [file join [file dirname [info script]] load.tcl]

set_dont_use $dont_use_cells

switch $::env(PNR_STEP) {
  scan {
    # SCAN FLOPS
    source [file join [file dirname [info script]] scan_swap.tcl]
  }
  global {
    # NETLIST PREPARATION
    remove_buffers
    foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
      repair_tie_fanout -separation 0 [get_lib_pins */$cell/$port]
    }
    buffer_ports

    # SPARE CELLS
    # Inserted after the clean-up above, which would take the spare buffers
    # out and give every tied input a tie cell of its own.
    source [file join [file dirname [info script]] spares.tcl]

    # GLOBAL PLACEMENT
    global_placement -density $place_density -timing_driven -routability_driven
    estimate_parasitics -placement
    report_worst_slack -max -digits 1
  }
  repair {
    # ELECTRICAL REPAIR
    # The functional constraints hold scan_en constant, and a constant net is
    # never buffered, so scan_en is released for this repair alone.
    # A fanout limit of 30 splits the swizzle select nets into trees. Left to
    # the slew limit alone, one select buffer drove 55 loads and another 86,
    # and the routed wires of those nets read 26 ps slower than their global
    # route estimates (runs final-3 and full-3). The limit is the flow's, not
    # the constraints'.
    estimate_parasitics -placement
    unset_case_analysis [get_ports scan_en]
    set_max_fanout 30 [current_design]
    repair_design -verbose
    set_case_analysis 0 [get_ports scan_en]
  }
  detail {
    # LEGALIZATION AND SETUP REPAIR
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup -repair_tns 100 -verbose
    detailed_placement
    optimize_mirroring
    check_placement -verbose
    estimate_parasitics -placement
    report_worst_slack -max -digits 1
    report_tns -digits 1
  }
}

write_db $::env(PNR_OUTPUT)
