set ::clock_tree_built 0
# The swap session times both corners. make hands the route session's
# PNR_CORNERS (slow) down to this step, its prerequisite, and run
# rel-491bb15 then repaired hold at SS alone and left -4.1 ps at FF.
if {$::env(PNR_STEP) eq "swap"} {
  set ::env(PNR_CORNERS) "slow fast"
}
source [file join [file dirname [info script]] load_corners.tcl]

set reports $::env(PNR_REPORTS)
set output [file rootname $::env(PNR_OUTPUT)]

# ECO ON THE ROUTED DATABASE
# The last misses are closed by threshold-voltage swaps: each cell that
# changes takes its twin of another flavour, which has the same outline and
# pins, so placement and wires stay as they are and only the GDS is written
# again. An incremental detailed route was tried for inserted buffers, and
# the router took up every net of the die again (trial on final-3: 30% of
# its first pass in 7 minutes and 21 GB), which is no ECO.
set eco_setup_margin 14.0   ;# ps at SS, 4 ps over the goal of +10 ps for the step to sign-off
set eco_hold_margin 8.0     ;# ps at SS and FF, over the 6 ps kept for flat timing at the top
set eco_slew_margin 1.0     ;# ps under Liberty's limit
set eco_setup_guard 40.0    ;# ps of setup a cell keeps before it is slowed for hold
set eco_rounds 20
set flavours {R L SL}       ;# slow to fast

# PARASITICS
# The finish stage's SPEF (ECO_SPEF) is read at each corner: the kit has one
# extraction rule set, and sign-off's own SPEF of final-3 differed from it
# only in its date line. ECO_SPEF_DIR may name a sign-off run's parasitics
# folder instead.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
foreach corner $corner_names {
  set file [expr {$spef_dir ne "" ? "$spef_dir/[dict get {slow SS fast FF} $corner].spef" : $::env(ECO_SPEF)}]
  if {![file exists $file]} {
    utl::error FLW 310 "No parasitics for the $corner corner: $file."
  }
  read_spef -corner $corner $file
}
reread_constraints
set step $::env(PNR_STEP)
report_corners $reports/7_eco_${step}_before.rpt

# FLAVOUR TWINS
# The cell's twin one step slower (-1) or faster (+1), or "" where there is
# none of the same size
proc twin {inst step} {
  global flavours
  if {[string match spare_* [$inst getName]]} {
    return ""
  }
  set master [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] - base flavour]} {
    return ""
  }
  set index [expr {[lsearch $flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $flavours]} {
    return ""
  }
  set other [[ord::get_db] findMaster ${base}_ASAP7_75t_[lindex $flavours $index]]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth]
      || [$other getHeight] != [$master getHeight]} {
    return ""
  }
  return $other
}

set swaps {}
proc swap {inst master reason} {
  global swaps
  set from [[$inst getMaster] getName]
  if {![$inst swapMaster $master]} {
    utl::error FLW 311 "[$inst getName] could not take [$master getName]."
  }
  lappend swaps [list [$inst getName] $from [$master getName] $reason]
}

# Cells on a path's data side with the delay of each, worst first, as
# {database instance, delay, timing instance}. A path's
# first point is the launching register's output, whose delay counts from its
# clock pin.
proc path_cells {path} {
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      if {$previous eq ""} {
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        set previous [expr {[llength $clock_pin] ? [get_property $clock_pin arrival_max_rise] : $arrival}]
      }
      lappend cells [list [sta::sta_to_db_inst $cell] [expr {$arrival - $previous}] $cell]
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 1 $cells]
}

proc worst {side corner} {
  set slack Inf
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

# The first session (PNR_STEP hold_slow) loads SS alone and repairs hold
# there, with the port budgets that sign-off sees at SS. The second loads both
# corners for setup, slew and hold, and writes the layout.
if {$step ne "hold_slow"} {
  # SETUP
  # On each failing path the slowest cell that has a faster twin takes it.
  for {set round 0} {$round < $eco_rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -corner slow -slack_max $eco_setup_margin \
      -group_path_count 200 -endpoint_path_count 1]
    # Paths are read in full before any swap, which rebuilds their arcs.
    set cells [lmap path $paths {path_cells $path}]
    set chosen {}
    foreach path_entries $cells {
      foreach entry $path_entries {
        set faster [twin [lindex $entry 0] 1]
        if {$faster ne ""} {
          dict set chosen [lindex $entry 0] $faster
          break
        }
      }
    }
    dict for {inst master} $chosen {
      swap $inst $master setup
    }
    set changed [dict size $chosen]
    puts [format "eco setup round %d: %d paths under %.1f ps, %d swaps, worst now %.1f ps" \
      $round [llength $paths] $eco_setup_margin $changed [worst max slow]]
    if {!$changed} {
      break
    }
  }

  # SLEW
  # The drivers of pins within eco_slew_margin of Liberty's 320 ps limit are
  # made faster. The tighter limit holds in this session only, and the report
  # is read back for the pin names. Sign-off judges the scan_en tree too, so
  # scan_en is released for the report.
  set_max_transition [expr {320.0 - $eco_slew_margin}] [current_design]
  set slew_report $reports/7_eco_slew.rpt
  unset_case_analysis [get_ports scan_en]
  report_check_types -max_slew -violators -digits 1 > $slew_report
  set_case_analysis 0 [get_ports scan_en]
  set slow_pins {}
  set source [open $slew_report]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line - name]} {
      lappend slow_pins $name
    }
  }
  close $source
  set slew_drivers {}
  foreach name $slow_pins {
    set net [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $name]]]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set faster [twin $inst 1]
      if {$faster ne "" && ![dict exists $slew_drivers [$inst getName]]} {
        dict set slew_drivers [$inst getName] 1
        swap $inst $faster slew
      }
    }
  }
  puts "eco slew: [llength $slow_pins] pins within $eco_slew_margin ps of the limit"
}

# HOLD
# On each failing path the slowest cell that can be slowed without taking
# the setup slack at any of its pins under the guard takes its slower twin.
# A register's own setup check counts: a write data register slowed from L
# to R for the RAM input that it feeds took 20 ps more setup time at its D
# pin, which stood at +18 ps (run rel-107f7d5).
for {set round 0} {$round < $eco_rounds} {incr round} {
  set changed 0
  set count 0
  foreach corner $corner_names {
    set paths [find_timing_paths -path_delay min -corner $corner -slack_max $eco_hold_margin \
      -group_path_count 200 -endpoint_path_count 1]
    incr count [llength $paths]
    set cells [lmap path $paths {path_cells $path}]
    set chosen {}
    foreach path_entries $cells {
      foreach entry $path_entries {
        set inst [lindex $entry 0]
        set slower [twin $inst -1]
        if {$slower eq ""} {
          continue
        }
        set setup Inf
        foreach pin [get_pins -of_objects [lindex $entry 2]] {
          set slack [get_property $pin slack_max]
          if {[string is double -strict $slack]} {
            set setup [expr {min($setup, $slack)}]
          }
        }
        if {$setup > $eco_setup_guard} {
          dict set chosen $inst $slower
          break
        }
        puts [format "eco hold: %s (%s) kept, %.1f ps of setup" [$inst getName] \
          [[$inst getMaster] getName] $setup]
      }
    }
    dict for {inst master} $chosen {
      swap $inst $master hold
    }
    incr changed [dict size $chosen]
  }
  puts [format "eco hold round %d (%s): %d paths under %.1f ps, %d swaps, worst now %s ps" \
    $round $corner_names $count $eco_hold_margin $changed \
    [join [lmap corner $corner_names {format %.1f [worst min $corner]}] /]]
  if {!$changed} {
    break
  }
}

# DELAY CELLS
# Hold paths that no swap can slow any further get a delay cell in front of
# their endpoint, placed beside it. Most start at a port whose minimum delay
# counts from the clock's mean arrival, and they lose hold from global route
# to extraction where the capturing branch's delay is mostly in cells and the
# mean falls faster. Only the nets that the cells split are routed again, in
# the next session, with every other wire held.
set eco_delay_cell BUFx2_ASAP7_75t_R
# An endpoint that took a cell is held to the target plus an allowance,
# since the cell's wires are only estimated here: in run rel-454eb28 a bank 6
# write data input fell from +8.0 ps here to +4.9 ps on the routed extraction.
set eco_delay_target 8.0          ;# ps at SS and FF in this session
set eco_delay_allowance 4.0       ;# ps more for an endpoint with a delay cell
set eco_delay_setup_guard 60.0    ;# ps of setup an endpoint keeps before it takes a cell
set delay_cells {}
set delayed_ends {}
set touched_nets {}
if {$step ne "hold_slow"} {
  for {set round 0} {$round < 3} {incr round} {
    set ends {}
    foreach corner $corner_names {
      foreach path [find_timing_paths -path_delay min -corner $corner \
          -slack_max [expr {$eco_delay_target + $eco_delay_allowance}] \
          -group_path_count 1000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        if {[get_property $path slack] < $eco_delay_target || [dict exists $delayed_ends $name]} {
          dict set ends $name 1
        }
      }
    }
    set added 0
    foreach name [dict keys $ends] {
      set pin [get_pins $name]
      set setup [get_property $pin slack_max]
      if {$setup < $eco_delay_setup_guard} {
        puts [format "eco delay: %s kept, %.1f ps of setup" $name $setup]
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net [[$iterm getNet] getName]
      lassign [$iterm getAvgXY] - x y
      set cell eco_delay_[llength $delay_cells]
      insert_buffer -load_pins $pin -buffer_cell $eco_delay_cell -buffer_name $cell \
        -net_name ${cell}_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      set new_net [$iterm getNet]
      foreach term [$new_net getITerms] {
        if {[$term isOutputSignal]} {
          lappend delay_cells [[$term getInst] getName]
        }
      }
      dict set touched_nets $net 1
      dict set touched_nets [$new_net getName] 1
      dict set delayed_ends $name 1
      incr added
    }
    puts [format "eco delay round %d: %d endpoints under %.1f ps, %d cells, worst now %s ps" \
      $round [dict size $ends] $eco_delay_target $added \
      [join [lmap corner $corner_names {format %.1f [worst min $corner]}] /]]
    if {!$added} {
      break
    }
  }

  # Fill makes way for the cells, and every other cell stays where it is.
  if {[llength $delay_cells]} {
    set fill_cells {}
    foreach vt {L R SL} {
      lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
    }
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_delay_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    filler_placement $fill_cells
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    check_placement -verbose
  }
}

# RECORD
set log [open $reports/7_eco_swaps.rpt [expr {$step eq "hold_slow" ? "w" : "a"}]]
if {$step eq "hold_slow"} {
  puts $log "# Flavour swaps of the ECO stage: instance, from, to, reason"
}
foreach entry $swaps {
  puts $log [join $entry " "]
}
close $log
puts "eco: [llength $swaps] swaps in step $step"
if {$step eq "hold_slow"} {
  write_db $output.odb
  exit
}
set log [open $reports/7_eco_delay.rpt w]
puts $log "# Delay cells of the ECO stage and the nets to route again"
foreach cell $delay_cells {
  set pins [lmap term [[[[$block findInst $cell] findITerm Y] getNet] getITerms] {
    if {[$term isInputSignal]} {format %s/%s [[$term getInst] getName] [[$term getMTerm] getName]} else continue
  }]
  puts $log "cell $cell $eco_delay_cell [join $pins " "]"
}
foreach net [dict keys $touched_nets] {
  puts $log "net $net"
}
close $log
puts "eco: [llength $delay_cells] delay cells, [dict size $touched_nets] nets to route"
report_corners $reports/7_eco_estimate.rpt
write_db $output.odb
