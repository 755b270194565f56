set ::clock_tree_built 0
source [file join [file dirname [info script]] .. flow scripts load_corners.tcl]

if {[llength $corner_names] != 1} {
  error "spare_arrivals: PNR_CORNERS must name one corner, not '$corner_names'"
}
set corner [lindex $corner_names 0]
set process [dict get {slow SS fast FF} $corner]
set side [dict get {slow max fast min} $corner]   ;# late at SS, early at FF
set reach 20.0   ;# um, Manhattan, register centre to island centre

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# ISLANDS
set islands {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(i\d+)_} [$inst getName] - island]} {
    dict lappend islands $island $inst
  }
}
if {[dict size $islands] == 0} {
  error "spare_arrivals: no spare_iNN_* cells in $::env(PNR_INPUT)"
}
set island_centre {}
dict for {island members} $islands {
  set x 0.0
  set y 0.0
  foreach inst $members {
    lassign [inst_centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  dict set island_centre $island [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

# PARASITICS
read_spef -corner $corner $::env(SPARE_SPEF)
reread_constraints

# REGISTER CLOCKS AND ARRIVALS
set register_clock {}
set arrival {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [[[sta::sta_to_db_pin $pin] getInst] getName]
    if {[dict exists $register_clock $inst] && [dict get $register_clock $inst] ne $name} {
      error "spare_arrivals: $inst is clocked by both [dict get $register_clock $inst] and $name"
    }
    dict set register_clock $inst $name
    dict set arrival $inst [get_property $pin arrival_${side}_rise]
  }
}

set functional {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* $name]
      || ![dict exists $register_clock $name]} {
    continue
  }
  lappend functional [list $name [dict get $register_clock $name] {*}[inst_centre $inst]]
}

# REPORT
set report [open $::env(SPARE_REPORT) w]
puts $report "# spare flop clock arrival against functional registers within $reach um of the island centre"
puts $report "# corner $process ($corner), rising edge at CLK, [expr {$side eq "max" ? "late" : "early"}] arrival, ps"
puts $report "# design [file normalize $::env(PNR_INPUT)]"
puts $report "# parasitics [file normalize $::env(SPARE_SPEF)]"
puts $report [format "%-6s %-24s %-8s %8s %6s %8s %8s %8s %8s" \
  island flop clock arrival count min mean max outside]

set flops 0
set outside_count 0
set worst 0.0
set lonely 0
set unclocked 0
set misnamed {}
foreach island [lsort [dict keys $islands]] {
  set members [dict get $islands $island]
  lassign [dict get $island_centre $island] island_x island_y
  foreach name [lsort [lmap inst $members {$inst getName}]] {
    set inst [$block findInst $name]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    incr flops
    if {![dict exists $register_clock $name]} {
      incr unclocked
      puts $report [format "%-6s %-24s %-8s %8s %6s %8s %8s %8s %8s" $island $name none - - - - - -]
      continue
    }
    set clock [dict get $register_clock $name]
    set expected [expr {[string match spare_*_axiflop_* $name] ? "axi_clk" : "clk"}]
    if {$clock ne $expected} {
      lappend misnamed "$name $clock"
    }
    set own [dict get $arrival $name]

    set times {}
    foreach register $functional {
      lassign $register other other_clock x y
      if {$other_clock eq $clock && abs($x - $island_x) + abs($y - $island_y) <= $reach} {
        lappend times [dict get $arrival $other]
      }
    }
    if {[llength $times] == 0} {
      incr lonely
      puts $report [format "%-6s %-24s %-8s %8.1f %6d %8s %8s %8s %8s" $island $name $clock $own 0 - - - -]
      continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set offset [expr {$own < $low ? $low - $own : ($own > $high ? $own - $high : 0.0)}]
    if {$offset > 0} {
      incr outside_count
      set worst [expr {max($worst, $offset)}]
    }
    puts $report [format "%-6s %-24s %-8s %8.1f %6d %8.1f %8.1f %8.1f %8.1f" \
      $island $name $clock $own [llength $times] $low $mean $high $offset]
  }
}

if {$flops == 0} {
  error "spare_arrivals: no spare flops (SDFH* named spare_*) in $::env(PNR_INPUT)"
}
foreach entry $misnamed {
  puts $report "# name and clock disagree: $entry"
}
set summary [format "summary %s: %d of %d spare flops outside their neighbours' range, worst %.1f ps; %d without neighbours, %d unclocked, %d on another clock than named" \
  $process $outside_count $flops $worst $lonely $unclocked [llength $misnamed]]
puts $report $summary
close $report
puts $summary
