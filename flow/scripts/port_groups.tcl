# PORT GROUPS
# Sign-off holds every register on a port path within its port skew limit of
# the clock's mean arrival at the registers (5% of the period for clk: 46.9
# ps), at SS, TT and FF, on both sides of the mean. These procedures sort
# the port registers by the group of ports that they serve and time each
# group's earliest and latest register against the mean, in a session that
# has the tree, its parasitics and the SDC loaded.

# Group, clock, input ports, output ports. A register that serves two groups
# counts in both.
set port_group_ports {
  writeback   clk     {wb_valid wb_addr* wb_data*}       {}
  request     clk     {req_valid req_data*}              {req_ready}
  tile_output clk     {}                                 {tile_valid tile_data* tile_last tile_tag* tile_error}
  credit      clk     {tile_credit}                      {}
  reset_scan  clk     {rst_n scan_en scan_in*}           {scan_out*}
  axi         axi_clk {axi_* scan_in*}                   {axi_* scan_out*}
}

# Registers of a clock, by instance name, with their clock pins; macros are
# left out, as sign-off's mean leaves them out.
proc clock_register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $::macro_master} {
      continue
    }
    dict set pins [get_full_name $cell] $pin
  }
  return $pins
}

# Group name -> list of register instance names on that group's port paths
proc port_group_members {} {
  set members {}
  set registers {}
  foreach clock {clk axi_clk} {
    dict set registers $clock [clock_register_pins $clock]
  }
  foreach {group clock inputs outputs} $::port_group_ports {
    set names {}
    set clock_pins [dict get $registers $clock]
    foreach pattern $inputs {
      foreach port [get_ports -quiet $pattern] {
        if {[get_property $port direction] ne "input"} {
          continue
        }
        foreach pin [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled] {
          set cell [get_full_name [get_cells -of_objects $pin]]
          if {[dict exists $clock_pins $cell]} {
            dict set names $cell 1
          }
        }
      }
    }
    foreach pattern $outputs {
      foreach port [get_ports -quiet $pattern] {
        if {[get_property $port direction] ne "output"} {
          continue
        }
        foreach pin [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled] {
          if {[get_property $pin is_port]} {
            continue
          }
          set cell [get_full_name [get_cells -of_objects $pin]]
          if {[dict exists $clock_pins $cell]} {
            dict set names $cell 1
          }
        }
      }
    }
    dict set members $group [dict keys $names]
  }
  return $members
}

# Mean arrival of a clock's registers, side max (late) or min (early)
proc register_mean {clock side} {
  set times [lmap pin [dict values [clock_register_pins $clock]] {get_property $pin arrival_${side}_rise}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Group -> {count earliest latest mean} offsets against the clock's mean, in
# ps, on one side. With two corners loaded, max is the slow corner's late
# arrival and min the fast corner's early one.
proc port_group_offsets {members side} {
  set offsets {}
  set means [dict create clk [register_mean clk $side] axi_clk [register_mean axi_clk $side]]
  foreach {group clock inputs outputs} $::port_group_ports {
    set names [dict get $members $group]
    if {![llength $names]} {
      dict set offsets $group {0 0 0 0}
      continue
    }
    set mean [dict get $means $clock]
    set times [lmap name $names {expr {[get_property [get_pins $name/CLK] arrival_${side}_rise] - $mean}}]
    set times [lsort -real $times]
    dict set offsets $group [list [llength $times] [lindex $times 0] [lindex $times end] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
  return $offsets
}

proc print_port_groups {label members side} {
  dict for {group entry} [port_group_offsets $members $side] {
    lassign $entry count earliest latest mean
    puts [format "port group: %s %s %s %d registers, earliest %.1f latest %.1f mean %.1f ps from the mean" \
      $label $side $group $count $earliest $latest $mean]
  }
}

# PORT UNITS
# A port group's registers hang on several clock branches: each clock gate's
# subtree, the ungated tree, or the spare flops' branch. A branch moves as a
# whole when its gate takes another tap, so the windows are kept per unit, a
# unit being one branch's registers in one port group.

# The clock gate above a register, walked up the tree, by its name without
# escapes; "ungated" when the walk reaches the clock port, "spare" for the
# spare flops' branch.
proc register_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ungated
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [string map {\\ {}} [$driver getName]]
    }
    if {[$driver getName] eq "clkbuf_spare_flops"} {
      return spare
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ungated
    }
    set net [$input getNet]
  }
  return ungated
}

# Unit name (group/branch) -> register names, clk port groups only
proc port_units {members} {
  set block [ord::get_db_block]
  set units {}
  foreach {group clock inputs outputs} $::port_group_ports {
    if {$clock ne "clk"} {
      continue
    }
    foreach name [dict get $members $group] {
      dict lappend units "$group/[register_branch [sta::sta_to_db_inst [get_cells $name]]]" $name
    }
  }
  return $units
}

# Unit -> {count earliest latest} against the clk mean on one side
proc port_unit_offsets {units side} {
  set mean [register_mean clk $side]
  set offsets {}
  dict for {unit names} $units {
    set times [lsort -real [lmap name $names {
      expr {[get_property [get_pins $name/CLK] arrival_${side}_rise] - $mean}
    }]]
    dict set offsets $unit [list [llength $times] [lindex $times 0] [lindex $times end]]
  }
  return $offsets
}

proc print_port_units {label units side} {
  dict for {unit entry} [port_unit_offsets $units $side] {
    lassign $entry count earliest latest
    puts [format "port unit: %s %s %s %d registers, earliest %.1f latest %.1f ps from the mean" \
      $label $side $unit $count $earliest $latest]
  }
}

# WINDOWS
# Sign-off times the clock without its 5% derates, so offsets here are taken
# back to nominal: the slow corner's late arrivals over 1.05 and the fast
# corner's early ones over 0.95 in a session with both, and the middle of
# late and early in a session with one corner. A unit's window at a corner
# takes the limit less port_window_margin, less the drift that its earliest
# and latest register showed from this stage to sign-off in the drift table.
set port_skew_limit 46.9      ;# ps, 5% of the clk period
set port_window_margin 5.0    ;# ps

# Views: name, how to time it. "SS" and "FF" in a session with both corners,
# "single" in a session with one.
proc unit_nominal_offsets {units view} {
  switch $view {
    SS { set mean [register_mean clk max] }
    FF { set mean [register_mean clk min] }
    single { set mean [expr {([register_mean clk max] + [register_mean clk min]) / 2.0}] }
  }
  set offsets {}
  dict for {unit names} $units {
    set times {}
    foreach name $names {
      set pin [get_pins $name/CLK]
      switch $view {
        SS { lappend times [expr {([get_property $pin arrival_max_rise] - $mean) / 1.05}] }
        FF { lappend times [expr {([get_property $pin arrival_min_rise] - $mean) / 0.95}] }
        single { lappend times [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0 - $mean}] }
      }
    }
    set times [lsort -real $times]
    dict set offsets $unit [list [llength $times] [lindex $times 0] [lindex $times end]]
  }
  return $offsets
}

# Drift table: lines "stage corner unit drift_earliest drift_latest", ps
proc read_port_drift {file stage} {
  set drift {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 5} {
      error "port drift: unparsed line '$line' in $file"
    }
    lassign $line line_stage corner unit early late
    if {$line_stage eq $stage} {
      dict set drift "$unit $corner" [list $early $late]
    }
  }
  close $in
  if {![dict size $drift]} {
    error "port drift: no $stage rows in $file"
  }
  return $drift
}

# The window of a unit at a corner: {low high}, the bounds for its earliest
# and latest nominal offset at this stage. A unit without a row takes the
# widest drift of its group at that corner, or none.
proc unit_window {drift unit corner} {
  set limit [expr {$::port_skew_limit - $::port_window_margin}]
  if {[dict exists $drift "$unit $corner"]} {
    lassign [dict get $drift "$unit $corner"] early late
  } else {
    set early 0.0
    set late 0.0
    set group [lindex [split $unit /] 0]
    dict for {key value} $drift {
      lassign $key other other_corner
      if {$other_corner eq $corner && [lindex [split $other /] 0] eq $group} {
        set early [expr {min($early, [lindex $value 0])}]
        set late [expr {max($late, [lindex $value 1])}]
      }
    }
  }
  return [list [expr {-$limit - $early}] [expr {$limit - $late}]]
}

# Prints every unit against its window at the given corner, and returns the
# units outside: {unit corner earliest latest low high}
proc check_port_windows {label units drift corner view} {
  set outside {}
  dict for {unit entry} [unit_nominal_offsets $units $view] {
    lassign $entry count earliest latest
    lassign [unit_window $drift $unit $corner] low high
    set inside [expr {$earliest >= $low && $latest <= $high}]
    puts [format "port window: %s %s %s %d registers, earliest %.1f latest %.1f, window %.1f to %.1f, %s" \
      $label $corner $unit $count $earliest $latest $low $high [expr {$inside ? "inside" : "OUTSIDE"}]]
    if {!$inside} {
      lappend outside [list $unit $corner $earliest $latest $low $high]
    }
  }
  return $outside
}
