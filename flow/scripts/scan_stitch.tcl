source [file join [file dirname [info script]] load.tcl]

set_dont_use $dont_use_cells
set db [ord::get_db]
set core_chains 15
set port_buffer BUFx2_ASAP7_75t_L
set port_gate AND2x2_ASAP7_75t_L
set band_choices {4 6 8 12 16 24 32}  ;# band heights in rows

# FLOPS BY CLOCK
# A flop behind a clock gate is found under the gate's master clock.
set flops [dict create clk {} axi_clk {}]
foreach clock {clk axi_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend flops $clock [list $inst \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set total [expr {[llength [dict get $flops clk]] + [llength [dict get $flops axi_clk]]}]
set scan_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_count
  }
}
if {$total != $scan_count} {
  utl::error FLW 201 "Found $scan_count scan flops but $total on clk and axi_clk."
}

# ORDER BY LOCATION
# Bands are walked bottom to top, alternately east and west, and the band
# height with the shortest total chain length is kept.
proc serpentine {flops band} {
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop 2] / $band}] $flop
  }
  set order {}
  set east 1
  foreach key [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set east [expr {!$east}]
  }
  return $order
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc chain_length {order} {
  set length 0
  for {set i 1} {$i < [llength $order]} {incr i} {
    lassign [lindex $order $i-1] - x1 y1
    lassign [lindex $order $i] - x2 y2
    incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  return $length
}

set row_height [expr {round($grid_y * $dbu)}]
proc best_order {flops} {
  global band_choices row_height
  set best {}
  foreach rows $band_choices {
    set order [serpentine $flops [expr {$rows * $row_height}]]
    set length [chain_length $order]
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $order]
    }
  }
  return [lindex $best 1]
}

# SPLIT INTO CHAINS
# Each chain is a run of the order, and lengths differ by one at most.
proc split_order {order count} {
  set chains {}
  set size [llength $order]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $size / $count}]
    set last [expr {($chain + 1) * $size / $count - 1}]
    lappend chains [lrange $order $first $last]
  }
  return $chains
}

# GROUPS BY CLOCK GATE
# The flops behind one gate share a subtree, so a chain that stays in one
# group has little skew between neighbours and needs few hold buffers. Groups
# follow each other by the serpentine of their centres, and each group is
# turned to start near the end of the one before.
proc gate_of {flop} {
  set net [[[lindex $flop 0] findITerm CLK] getNet]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} {
      return [[$term getInst] getName]
    }
  }
  return ""
}

proc grouped_order {flops} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [gate_of $flop] $flop
  }
  set centres {}
  dict for {gate members} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 2}]] / [llength $members]}]
    lappend centres [list $gate $x $y]
  }
  set order {}
  foreach centre [serpentine $centres [expr {40 * $::row_height}]] {
    set members [best_order [dict get $groups [lindex $centre 0]]]
    if {[llength $order]} {
      set last [lrange [lindex $order end] 1 2]
      if {[distance $last [lrange [lindex $members end] 1 2]] < [distance $last [lrange [lindex $members 0] 1 2]]} {
        set members [lreverse $members]
      }
    }
    lappend order {*}$members
  }
  puts [format "scan_stitch: %d gate groups, %.0f um of chain" [dict size $groups] \
    [expr {[chain_length $order] / double($::dbu)}]]
  return $order
}

set chains {}
foreach chain [split_order [grouped_order [dict get $flops clk]] $core_chains] {
  lappend chains [list clk $chain]
}
lappend chains [list axi_clk [best_order [dict get $flops axi_clk]]]

# PORT ENDS
proc port_centre {name} {
  global block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}


# A buffer goes at the port, inside the core, and is legalized later.
proc add_port_buffer {name port input output {master ""}} {
  global block db port_buffer
  if {$master eq ""} {
    set master $port_buffer
  }
  set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
  lassign [port_centre $port] x y
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - 2000))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - 2000))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

# STITCH
set scan_enable [[$block findBTerm scan_en] getNet]
# SDFH has QN only, so each flop's SI takes the inverted state of the one
# before it and a chain inverts once per flop.
set report {}
set index 0
foreach entry $chains {
  lassign $entry clock chain
  set scan_in "scan_in\[$index\]"
  set scan_out "scan_out\[$index\]"

  # Orientation with the shorter wires to the two ports
  set forward [expr {[distance [port_centre $scan_in] [lrange [lindex $chain 0] 1 2]] +
    [distance [lrange [lindex $chain end] 1 2] [port_centre $scan_out]]}]
  set backward [expr {[distance [port_centre $scan_in] [lrange [lindex $chain end] 1 2]] +
    [distance [lrange [lindex $chain 0] 1 2] [port_centre $scan_out]]}]
  if {$backward < $forward} {
    set chain [lreverse $chain]
  }

  # Input end
  set in_net [[$block findBTerm $scan_in] getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
  add_port_buffer "scan_in_buffer_$index" $scan_in $in_net $previous

  foreach flop $chain {
    set inst [lindex $flop 0]
    set serial_in [$inst findITerm SI]
    $serial_in disconnect
    $serial_in connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Output end, replacing the tie cell that held the port low
  set out_net [[$block findBTerm $scan_out] getNet]
  foreach term [$out_net getITerms] {
    set tie [$term getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      utl::error FLW 202 "$scan_out is driven by [$tie getName], not by a tie cell."
    }
    odb::dbInst_destroy $tie
  }
  # Data flops have no reset, so the last one is unknown after reset. The port
  # takes the chain through an AND with scan_en and stays low in functional mode.
  # A buffer still stands between the gate and the port.
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  set gate [add_port_buffer "scan_out_gate_$index" $scan_out $previous $gated $port_gate]
  [$gate findITerm B] connect $scan_enable
  add_port_buffer "scan_out_buffer_$index" $scan_out $gated $out_net

  lappend report [list $index $clock [llength $chain] $scan_in $scan_out \
    [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
  set chain_order($index) [lmap flop $chain {[lindex $flop 0] getName}]
  incr index
}

# Every SI now comes from another flop or a port buffer.
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
      utl::error FLW 203 "[$inst getName] still loops its QN to SI."
    }
  }
}

# LONG CHAIN WIRES AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# REPORTS
set reports $::env(PNR_REPORTS)
set out [open $reports/scan_chains.rpt w]
puts $out "# Chains are stitched QN to SI, so the data inverts at every flop: a bit"
puts $out "# leaves scan_out inverted when the chain length is odd."
puts $out "# The design has no synchronizer, so no chain can end on one."
puts $out [join {chain clock length scan_in scan_out first_flop last_flop} "\t"]
foreach row $report {
  puts $out [join $row "\t"]
}
close $out

set out [open $reports/scan_chain_order.rpt w]
foreach chain [lsort -integer [array names chain_order]] {
  foreach name $chain_order($chain) {
    puts $out "$chain $name"
  }
}
close $out

write_db $::env(PNR_OUTPUT)
