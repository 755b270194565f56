set ::clock_tree_built 0
source [file join [file dirname [info script]] load_corners.tcl]

set reports $::env(PNR_REPORTS)
set route_setup_margin 25.0 ;# ps, sign-off read 22 ps below global route in run full-3
# Hold margins follow what each class of endpoint lost from global route to
# sign-off at FF on the release 1.0 layout, plus the 6 ps kept for flat
# timing at the top (derived in the plan).
set route_hold_margin_hop 22.0   ;# ps, scan inputs fed from a flop on another clock leaf
set route_hold_margin_data 18.0  ;# ps, register and macro inputs
set route_hold_margin_leaf 12.0  ;# ps, scan inputs on one leaf, and endpoints whose worst
                                 ;# hold path starts at a port
set route_hold_margin_writeback 8.0  ;# ps, endpoints held from wb_data, which gained 6.4 ps on
                                     ;# average from global route to sign-off at FF (rel-960e34c)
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

    # HOLD CLASSES
    # Scan hops across clock leaves are repaired first, to their higher
    # margin, with every other endpoint masked by a hold false path that
    # lives only in this session. A hop across leaves also loses the change
    # in its two clock paths, which a hop on one leaf does not. Hold buffers
    # may not take a path's setup slack under the setup margin.
    unset_case_analysis [get_ports scan_en]
    proc clock_leaf {inst} {
      foreach term [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$term isOutputSignal]} {
          return [[$term getInst] getName]
        }
      }
      return ""
    }
    proc feeding_flop {net} {
      for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach term [$net getITerms] {
          if {[$term isOutputSignal]} {
            set driver [$term getInst]
          }
        }
        if {$driver eq ""} {
          return ""
        }
        if {[string match SDFH* [[$driver getMaster] getName]]} {
          return $driver
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
          return ""
        }
        set net [$input getNet]
      }
      return ""
    }
    set scan_pins {}
    set hop_pins {}
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      set serial_in [$inst findITerm SI]
      set source [feeding_flop [$serial_in getNet]]
      if {$source ne "" && [clock_leaf $source] eq [clock_leaf $inst]} {
        lappend scan_pins [get_pins [$serial_in getName]]
      } else {
        lappend hop_pins [get_pins [$serial_in getName]]
      }
    }
    set port_pins {}
    set writeback_pins {}
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $route_hold_margin_data] {
      set end [get_property $path endpoint]
      set start [get_property $path startpoint]
      if {[get_property $start direction] eq "input" && [get_property $end lib_pin_name] ne "SI"} {
        if {[string match wb_data* [get_full_name $start]]} {
          dict set writeback_pins [get_full_name $end] $end
        } else {
          dict set port_pins [get_full_name $end] $end
        }
      }
    }
    set data_pins {}
    foreach pin [concat [get_pins -of_objects [get_cells -filter "ref_name=~SDFH*"] -filter "lib_pin_name==D"] \
        [get_pins -of_objects [get_cells -filter "ref_name==$macro_master"] -filter "direction==input"]] {
      if {[get_property $pin lib_pin_name] ne "clk" && ![dict exists $port_pins [get_full_name $pin]]
          && ![dict exists $writeback_pins [get_full_name $pin]]} {
        lappend data_pins $pin
      }
    }
    set port_pins [dict values $port_pins]
    set writeback_pins [dict values $writeback_pins]
    set_case_analysis 0 [get_ports scan_en]
    puts "hold classes: [llength $hop_pins] scan inputs across leaves, [llength $scan_pins] on one leaf,\
      [llength $port_pins] endpoints held from a port, [llength $writeback_pins] from wb_data,\
      [llength $data_pins] register and macro inputs"

    # The classes' pin lists are disjoint, and each false path is removed
    # with the list that set it.
    proc repair_hold_by_class {} {
      global scan_pins port_pins writeback_pins data_pins route_setup_margin
      unset_case_analysis [get_ports scan_en]
      foreach pins [list $scan_pins $port_pins $writeback_pins $data_pins] {
        set_false_path -hold -to $pins
      }
      repair_timing -hold -hold_margin $::route_hold_margin_hop -setup_margin $route_setup_margin
      unset_path_exceptions -hold -to $data_pins
      repair_timing -hold -hold_margin $::route_hold_margin_data -setup_margin $route_setup_margin
      unset_path_exceptions -hold -to $port_pins
      unset_path_exceptions -hold -to $scan_pins
      repair_timing -hold -hold_margin $::route_hold_margin_leaf -setup_margin $route_setup_margin
      unset_path_exceptions -hold -to $writeback_pins
      repair_writeback_hold $::route_hold_margin_writeback -setup_margin $route_setup_margin
      set_case_analysis 0 [get_ports scan_en]
    }

    repair_hold_by_class
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/5_congestion_repair.rpt
    check_placement -verbose

    # SECOND HOLD ROUND
    # Legalizing the first round's buffers took the worst hold slack at FF
    # from 15.0 to 7.4 ps in run clean-3391a2d, so the paths left under their
    # margins are repaired again.
    estimate_parasitics -global_routing
    report_corners $reports/5_groute_first_round.rpt
    repair_hold_by_class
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
