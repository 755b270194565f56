# CLOCK PAIR SLACK, ONE CORNER A SESSION
# Worst setup and hold slack of the register-to-register paths between clk
# and axi_clk, each way, on sign-off's parasitics (PORT_SPEF). Paths from or
# to a port are left out: their budgets count from each clock's own mean.
set ::clock_tree_built 0
source [file join [file dirname [info script]] .. .. flow scripts load_corners.tcl]

if {[llength $corner_names] != 1} {
  error "clock_pairs: PNR_CORNERS must name one corner, not '$corner_names'"
}
set corner [lindex $corner_names 0]
set process [dict get {slow SS fast FF typical TT} $corner]
read_spef -corner $corner $::env(PORT_SPEF)
reread_constraints

# A port at either end is skipped, so up to 500 paths are read for each pair.
proc worst_internal {from to delay} {
  foreach path [find_timing_paths -path_delay $delay -from [get_clocks $from] -to [get_clocks $to] \
      -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[get_property $start is_port] || [get_property $end is_port]} {
      continue
    }
    return [list [get_property $path slack] [get_full_name $start] [get_full_name $end]]
  }
  error "clock_pairs: no register path from $from to $to ($delay) at $process"
}

set out [open $::env(PORT_OUTPUT) w]
puts $out "# $process: launch clock, capture clock, check, worst slack ps, startpoint, endpoint"
foreach {from to} {clk axi_clk axi_clk clk} {
  foreach {delay check} {max setup min hold} {
    lassign [worst_internal $from $to $delay] slack start end
    puts $out [format "%s %s %s %s %.1f %s %s" $process $from $to $check $slack $start $end]
  }
}
close $out
puts "clock_pairs: $process written to $::env(PORT_OUTPUT)"
