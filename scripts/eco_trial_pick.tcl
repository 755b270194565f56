set ::clock_tree_built 0
source [file join [file dirname [info script]] .. flow scripts load_corners.tcl]
if {$::env(ECO_SPEF) ne ""} {
  foreach corner $corner_names {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
} else {
  estimate_parasitics -global_routing
}
reread_constraints

set setup_floor 150.0   ;# ps at SS on every pin that a pick touches
set hold_floor 30.0     ;# ps at FF
set reach 20.0          ;# um to the island
set crossbar {u_read_rotate.* u_element_swizzle.* u_tile_output.*}

# ISLANDS
set islands {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(i\d+)_} [$inst getName] - island]} {
    dict lappend islands $island $inst
  }
}
set island_centre {}
dict for {island members} $islands {
  set xs {}
  set ys {}
  foreach inst $members {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  dict set island_centre $island [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]]
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc nearest_island {point} {
  set best {}
  dict for {island xy} $::island_centre {
    set distance [expr {abs([lindex $xy 0] - [lindex $point 0]) + abs([lindex $xy 1] - [lindex $point 1])}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $island $distance]
    }
  }
  return $best
}

proc pin_of {term} {
  return [get_pins [$term getName]]
}

proc slack_ok {term} {
  set pin [pin_of $term]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  return [expr {$setup > $::setup_floor && $hold > $::hold_floor}]
}

proc is_register {inst} {
  return [expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}]
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# A load on a scan path: a scan input, the gate at a chain's end before
# scan_out, or a buffer or inverter whose own loads reach one. Such a load
# stays on its register: moved to a clone, it would end the chain at the
# spare flop and cut out the flops between them.
proc on_scan_path {term {depth 0}} {
  set inst [$term getInst]
  if {[[$term getMTerm] getName] eq "SI" || [string match scan_out_gate_* [$inst getName]]} {
    return 1
  }
  if {$depth > 16 || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [$net getITerms] {
    if {![$load isOutputSignal] && [on_scan_path $load [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

proc spare {island type} {
  return [$::block findInst "spare_${island}_${type}_0"]
}

# A clone on a spare flop keeps the function only where the register has no
# clock gate, since the spare flops' clocks are ungated.
proc is_ungated {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 1
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc nearest_island_with {point type} {
  set best {}
  dict for {island xy} $::island_centre {
    if {[spare $island $type] eq "NULL"} {
      continue
    }
    set distance [expr {abs([lindex $xy 0] - [lindex $point 0]) + abs([lindex $xy 1] - [lindex $point 1])}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $island $distance]
    }
  }
  return $best
}

# INVERTER PAIR
# One load of a crossbar register's output, scan paths left out. A register's
# D is taken first, then any load.
set pair ""
foreach direct {1 0} {
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {$pair ne "" || ![is_register $inst]
        || ![llength [lmap pattern $crossbar {if {[string match $pattern [$inst getName]]} {set pattern} else continue}]]} {
      continue
    }
    set net [[$inst findITerm QN] getNet]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal] || [on_scan_path $load] || ![slack_ok $load]
          || $direct && !([is_register [$load getInst]] && [[$load getMTerm] getName] eq "D")} {
        continue
      }
      lassign [inst_point $inst] x1 y1
      lassign [inst_point [$load getInst]] x2 y2
      lassign [nearest_island [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]] island distance
      if {$distance <= $reach} {
        set pair [list $net $load $island $distance]
        break
      }
    }
  }
}
if {$pair eq ""} {
  utl::error FLW 501 "No crossbar register-to-register net has the slack and an island in reach."
}

# GATE REBUILT
# A gate that drives a request decoder register, rebuilt from a spare of the
# same function
set functions {INV inv BUF buf NAND2 nand2 NOR2 nor2 AOI21 aoi21 OAI21 oai21 AOI22 aoi22 OAI22 oai22 XOR2 xor2 XNOR2 xnor2 AO22 ao22}
set rebuild ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match u_request_decoder.* [$inst getName]] || ![is_register $inst]} {
    continue
  }
  set driver [net_driver [[$inst findITerm D] getNet]]
  if {$driver eq ""} {
    continue
  }
  set gate [$driver getInst]
  if {![regexp {^([A-Z]+[0-9]*)x} [[$gate getMaster] getName] - function] || ![dict exists $functions $function]} {
    continue
  }
  if {![slack_ok [$inst findITerm D]]} {
    continue
  }
  lassign [nearest_island [inst_point $gate]] island distance
  if {$distance <= $reach} {
    set rebuild [list $gate [dict get $functions $function] $island $distance]
    break
  }
}
if {$rebuild eq ""} {
  utl::error FLW 502 "No request decoder gate has a spare in reach."
}

# REGISTER CLONE
# A register with four or more loads besides its scan path
set clone ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![is_register $inst] || ![is_ungated $inst] || ![slack_ok [$inst findITerm D]]} {
    continue
  }
  set loads [lmap term [[[$inst findITerm QN] getNet] getITerms] {
    if {[$term isOutputSignal] || [on_scan_path $term]} continue
    set term
  }]
  if {[llength $loads] < 4 || [llength [lmap term $loads {if {[slack_ok $term]} continue; set term}]]} {
    continue
  }
  lassign [nearest_island [inst_point $inst]] island distance
  if {$distance <= $reach && [[spare $island flop] getName] ne [$inst getName]} {
    set clone [list $inst $loads $island $distance]
    break
  }
}
if {$clone eq ""} {
  utl::error FLW 503 "No register has the loads, the slack and a spare flop in reach."
}

# AXI REGISTER CLONE
# An ungated AXI register with two or more loads besides its scan path,
# cloned into an axi_clk spare flop that takes half of them; failing that, one
# with a single such load, which the clone takes.
set axi_clone ""
foreach least {2 1} {
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {$axi_clone ne "" || ![string match u_axi_lite_regs.* [$inst getName]] || ![is_register $inst]
        || ![is_ungated $inst] || ![slack_ok [$inst findITerm D]]} {
      continue
    }
    set loads [lmap term [[[$inst findITerm QN] getNet] getITerms] {
      if {[$term isOutputSignal] || [on_scan_path $term]} continue
      set term
    }]
    if {[llength $loads] < $least || [llength [lmap term $loads {if {[slack_ok $term]} continue; set term}]]} {
      continue
    }
    lassign [nearest_island_with [inst_point $inst] axiflop] island distance
    if {$island ne "" && $distance <= $reach} {
      set axi_clone [list $inst $loads $island $distance]
    }
  }
}
if {$axi_clone eq ""} {
  utl::error FLW 504 "No ungated AXI register has the loads, the slack and an axi_clk spare flop in reach."
}

# CHANGE FILE
set out [open $::env(ECO_OUTPUT) w]
puts $out "# Generated by scripts/eco_trial_pick.tcl (make trial-pick) on the global-route database."
puts $out "# A change that keeps the function: an inverter pair, a gate rebuilt, a"
puts $out "# register cloned and an AXI register cloned, each from spares of the nearest island."
puts $out ""

lassign $pair net load island distance
set inverter0 spare_${island}_inv_0
set inverter1 spare_${island}_inv_1
puts $out [format "# INVERTER PAIR, island %s %.1f um away" $island $distance]
puts $out "eco_new_net trial_pair_middle"
puts $out "eco_new_net trial_pair_out"
puts $out "eco_disconnect {[[$load getInst] getName]} [[$load getMTerm] getName]"
puts $out "eco_disconnect $inverter0 A"
puts $out "eco_connect $inverter0 A {[$net getName]}"
puts $out "eco_connect $inverter0 Y trial_pair_middle"
puts $out "eco_disconnect $inverter1 A"
puts $out "eco_connect $inverter1 A trial_pair_middle"
puts $out "eco_connect $inverter1 Y trial_pair_out"
puts $out "eco_connect {[[$load getInst] getName]} [[$load getMTerm] getName] trial_pair_out"
puts $out ""

lassign $rebuild gate type island distance
set replacement spare_${island}_${type}_0
puts $out [format "# GATE REBUILT, %s (%s), island %s %.1f um away" [$gate getName] [[$gate getMaster] getName] $island $distance]
foreach term [$gate getITerms] {
  if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
    puts $out "eco_disconnect $replacement [[$term getMTerm] getName]"
    puts $out "eco_connect $replacement [[$term getMTerm] getName] {[[$term getNet] getName]}"
  }
}
set output [$gate getFirstOutput]
puts $out "eco_disconnect {[$gate getName]} [[$output getMTerm] getName]"
puts $out "eco_connect $replacement [[$output getMTerm] getName] {[[$output getNet] getName]}"
puts $out ""

lassign $clone inst loads island distance
set flop spare_${island}_flop_0
set flop_net [[[$block findInst $flop] findITerm QN] getNet]
puts $out [format "# REGISTER CLONE, %s, %d load%s, island %s %.1f um away" [$inst getName] [llength $loads] [expr {[llength $loads] == 1 ? "" : "s"}] $island $distance]
puts $out "eco_disconnect $flop D"
puts $out "eco_connect $flop D {[[[$inst findITerm D] getNet] getName]}"
foreach term [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]] {
  puts $out "eco_disconnect {[[$term getInst] getName]} [[$term getMTerm] getName]"
  puts $out "eco_connect {[[$term getInst] getName]} [[$term getMTerm] getName] {[$flop_net getName]}"
}
puts $out ""

lassign $axi_clone inst loads island distance
set flop spare_${island}_axiflop_0
set flop_net [[[$block findInst $flop] findITerm QN] getNet]
puts $out [format "# AXI REGISTER CLONE, %s, %d load%s, island %s %.1f um away" [$inst getName] [llength $loads] [expr {[llength $loads] == 1 ? "" : "s"}] $island $distance]
puts $out "eco_disconnect $flop D"
puts $out "eco_connect $flop D {[[[$inst findITerm D] getNet] getName]}"
foreach term [lrange $loads 0 [expr {max(1, [llength $loads] / 2) - 1}]] {
  puts $out "eco_disconnect {[[$term getInst] getName]} [[$term getMTerm] getName]"
  puts $out "eco_connect {[[$term getInst] getName]} [[$term getMTerm] getName] {[$flop_net getName]}"
}
close $out
puts "eco_trial_pick: written $::env(ECO_OUTPUT)"
