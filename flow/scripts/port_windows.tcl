# PORT GROUP ARRIVALS, ONE CORNER A SESSION
# Each port register's clock arrival against its clock's mean, late and early,
# with the groups it serves, on a database with a SPEF (PORT_SPEF), global
# route estimates (PORT_PARASITICS=global) or placement estimates. A session
# loads one corner, as sign-off does, since with two the SDC's reference
# register is chosen across both.
set ::clock_tree_built 0
source [file join [file dirname [info script]] load_corners.tcl]
source [file join [file dirname [info script]] port_groups.tcl]

if {[llength $corner_names] != 1} {
  error "port_windows: PNR_CORNERS must name one corner, not '$corner_names'"
}
set corner [lindex $corner_names 0]
set process [dict get {slow SS fast FF typical TT} $corner]

set parasitics [expr {[info exists ::env(PORT_PARASITICS)] ? $::env(PORT_PARASITICS) : "placement"}]
switch $parasitics {
  spef      { read_spef -corner $corner $::env(PORT_SPEF) }
  global    { estimate_parasitics -global_routing }
  placement { set_wire_rc -clock -layer M5; estimate_parasitics -placement }
  default   { error "port_windows: PORT_PARASITICS is spef, global or placement, not '$parasitics'" }
}
reread_constraints

set members [port_group_members]
set out [open $::env(PORT_OUTPUT) w]
puts $out "# port register clock arrivals against the clock's mean, $process, $parasitics parasitics, ps"
puts $out "# design [file normalize $::env(PNR_INPUT)]"
foreach clock {clk axi_clk} {
  puts $out [format "mean\t%s\t%.2f\t%.2f" $clock [register_mean $clock max] [register_mean $clock min]]
}
set units [port_units $members]
set units_of {}
dict for {unit names} $units {
  foreach name $names {
    dict lappend units_of $name $unit
  }
}
dict for {name unit_list} $units_of {
  set pin [get_pins $name/CLK]
  puts $out [format "register\t%s\t%s\t%.2f\t%.2f" $name [join $unit_list ,] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $out
foreach side {max min} {
  print_port_groups $process $members $side
}

# WINDOW CHECK
# With PORT_CHECK naming a stage of the drift table, every unit is held to
# its window at this corner, and the session fails where one falls outside.
if {[info exists ::env(PORT_CHECK)]} {
  set drift [read_port_drift $::env(PORT_DRIFT) $::env(PORT_CHECK)]
  set outside [check_port_windows $::env(PORT_CHECK) $units $drift $process single]
  if {[llength $outside]} {
    utl::error FLW 308 "[llength $outside] port units outside their windows at $process, first [lindex $outside 0]"
  }
  puts "port windows: every unit inside its window at $process"
}
