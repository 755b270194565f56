source [file join [file dirname [info script]] load_corners.tcl]
source [file join [file dirname [info script]] port_groups.tcl]

set reports $::env(PNR_REPORTS)
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set macro_clock_buffer BUFx4_ASAP7_75t_L
set balance_buffer BUFx4_ASAP7_75t_L
set balance_step 20.0       ;# ps at SS, one balance buffer
set macro_lead 75.0         ;# ps at SS, macro clock ahead of its median input register
set macro_reach 60.0        ;# um from a macro's clock pin to its tap
set wire_delay_per_um 0.2   ;# ps, M5 with a light load, for choosing a tap only
set tap_fanout 4            ;# new loads a tap net may take
set gate_tolerance 10.0     ;# ps at SS, a gate group's mean past the clock's mean
set port_group_lead 40.0    ;# ps at SS, a port-fed group's mean ahead of the clock's
set setup_margin 10.0       ;# ps
set hold_margin 10.0        ;# ps, covers the step from placement estimates to extraction
set writeback_hold_margin 6.0  ;# ps, endpoints held from wb_data

# CLOCK WIRES
# The tree is routed on M4 to M7. The platform's clock wire default is
# 51 ohm/um against M5's 19, which would overstate insertion delay.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The RAMs leave the tree builder, which would balance them with the registers
# on a macro tree of their own. They are hung on the register tree afterwards.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    [$inst findITerm clk] disconnect
    lappend macros $inst
  }
}

# SPARE FLOP BRANCH
# The spare flops take a branch of their own behind a buffer at the core's
# centre, so that the builder gives them a tree apart. As sinks of the
# ungated registers' tree they spread it over the whole die, and the tree
# stage took 1,210 more hold buffers. Eight regional branches took 600 more
# than one branch, and hanging each spare flop on the nearest tree net
# after the build loaded the trunk and moved the mean by 88 ps.
set spare_branch [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 0]] clkbuf_spare_flops]
set core [$block getCoreArea]
$spare_branch setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
$spare_branch setPlacementStatus PLACED
set spare_clock [odb::dbNet_create $block spare_flops_clock]
$spare_clock setSigType CLOCK
[$spare_branch findITerm A] connect [[$block findBTerm clk] getNet]
[$spare_branch findITerm Y] connect $spare_clock
# The axi_clk spare flops stay sinks of the ungated axi_clk tree, which is
# short and lies beside them.
set core_clock_net [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]
      && [[$inst findITerm CLK] getNet] eq $core_clock_net} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $spare_clock
  }
}

# TREE
# The clock gates form a tree of their own, and the builder pads the ungated
# registers' tree to the mean arrival behind the gates.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# UNGATED PADDING
# The builder pads the ungated registers' tree with a chain of delay buffers
# at the root until it meets the gated branches. With the spare flops' branch
# those registers came 20 ps after the mean of all registers (9 ps in release
# 1.1), and they hold most port registers, so 41 of them broke the port skew
# limit (run rel-aacd299). The ungated root moves up the chain, one
# single-load delay buffer at a time, while the ungated registers stay later
# than ungated_tolerance. A tolerance of -15 ps took a second buffer out and
# cost 1,748 more hold buffers at global route (trial t1), since the ungated
# registers then launched early into the gated groups.
set ungated_tolerance 5.0   ;# ps at SS
proc ungated_offset {} {
  set all {}
  set ungated {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::macro_master} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    lappend all $arrival
    if {[string match *clk_regs* [get_full_name [get_nets -of_objects $pin]]]} {
      lappend ungated $arrival
    }
  }
  return [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated] - [tcl::mathop::+ {*}$all] / [llength $all]}]
}

# Takes the delay buffer that feeds the ungated root out of the chain and
# returns its name, or "" where the root's input is no single-load delay buffer.
proc bypass_ungated_delay {} {
  set ungated_root [$::block findInst clkbuf_regs_0_clk]
  if {$ungated_root eq "NULL"} {
    return ""
  }
  set input [$ungated_root findITerm A]
  set driver {}
  foreach term [[$input getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "" || ![string match delaybuf_* [$driver getName]] || [[$input getNet] getITermCount] != 2} {
    return ""
  }
  set name [$driver getName]
  set upstream [[$driver findITerm A] getNet]
  set old_net [$input getNet]
  $input disconnect
  $input connect $upstream
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $old_net
  estimate_parasitics -placement
  return $name
}

set bypassed 0
while {[set offset [ungated_offset]] > $ungated_tolerance} {
  set name [bypass_ungated_delay]
  if {$name eq ""} {
    break
  }
  incr bypassed
  puts [format "ungated padding: %.1f ps after the mean, %s bypassed" $offset $name]
}
puts [format "ungated padding: %d delay buffers bypassed, ungated registers %.1f ps after the mean" \
  $bypassed [ungated_offset]]

# TREE NETS
# Arrival of the rising clock, late at SS, in ps
proc rise_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc mean_arrival {clock side} {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::macro_master} {
      continue
    }
    lappend times [get_property $pin arrival_${side}_rise]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Clock pins of the flops below a net, through the tree's buffers
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![$term isInputSignal]} {
        continue
      }
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend sinks [get_pins [$term getName]]
      } elseif {[[$inst getMaster] getName] in $::clock_buffers} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

# Taps are the nets of the ungated clk tree, walked down from the port. The
# spare flops' branch is left to them alone.
proc collect_taps {} {
  global block clock_buffers taps
  set taps {}
  set nets [list [[$block findBTerm clk] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![$term isInputSignal] || [[$inst getMaster] getName] ni $clock_buffers
          || [$inst getName] eq "clkbuf_spare_flops"} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      lappend nets [$output getNet]
      lappend taps [list [$output getNet] [rise_arrival [get_pins [$output getName]]] \
        {*}[lrange [$output getAvgXY] 1 2]]
    }
  }
}
collect_taps

# The nearest tap whose signal, after the wire and allowance ps, is still
# due by latest. Each tap takes at most tap_fanout new loads.
set tap_loads {}
proc nearest_tap {x y latest allowance} {
  global taps tap_loads tap_fanout wire_delay_per_um dbu
  set best {}
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    if {$arrival + $distance * $wire_delay_per_um + $allowance > $latest
        || [dict exists $tap_loads $net] && [dict get $tap_loads $net] >= $tap_fanout} {
      continue
    }
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  if {$best ne ""} {
    dict incr tap_loads [lindex $best 0]
  }
  return $best
}

# The tap within reach whose signal is due closest before latest, so that a
# load hung on it keeps its planned lead
proc closest_tap {x y latest allowance reach} {
  global taps tap_loads tap_fanout wire_delay_per_um dbu
  set best {}
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    set due [expr {$arrival + $distance * $wire_delay_per_um + $allowance}]
    if {$distance > $reach || $due > $latest
        || [dict exists $tap_loads $net] && [dict get $tap_loads $net] >= $tap_fanout} {
      continue
    }
    if {$best eq "" || $due > [lindex $best 2]} {
      set best [list $net $distance $due]
    }
  }
  if {$best ne ""} {
    dict incr tap_loads [lindex $best 0]
  }
  return [lrange $best 0 1]
}

# LATE GATE GROUPS
# A gate with a deep subtree clocks its group later than the mean, which costs
# hold buffers and port skew. Such a gate is moved up the tree by the lateness
# of its group. A group that samples input ports directly, such as the
# writeback input registers, is brought ahead of the mean by port_group_lead,
# because a port's zero minimum delay against the mean loses about 20 ps of
# hold to the 5% derates alone. Release 1.2's move overshot, and its 1,032
# writeback registers ended 37 ps ahead. At 15 ps ahead their ports took
# 2,668 hold buffers (trial t2) and at 32 ps 2,431, while a lead of 40 ps
# moved the gate to the root net and left them 530 (trials t6 and t7), and
# 72.5 ps of port skew at sign-off: timed right after that move, the group
# stood 71 ps ahead where 40 was asked (release 1.2.1's tree, rerun as trial
# t0), since the nearest tap due early enough was the root net. This lead is
# therefore only a first placement: the PORT WINDOWS step below chooses the
# writeback gate's tap by timing the group after each move.
proc port_fed {sinks} {
  foreach pin [lrange $sinks 0 7] {
    set data [[[sta::sta_to_db_pin $pin] getInst] findITerm D]
    foreach term [[$data getNet] getITerms] {
      if {[$term isOutputSignal]} {
        foreach input [[$term getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]]} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# Only gates on the clk tree move, as the taps belong to it.
proc move_late_gates {} {
  global block taps tap_nets port_group_lead gate_tolerance
  set tap_nets [dict create [[[$block findBTerm clk] getNet] getName] 1]
  foreach tap $taps {
    dict set tap_nets [[lindex $tap 0] getName] 1
  }
  set clock_mean [mean_arrival clk max]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set sinks [tree_sinks [[$inst findITerm GCLK] getNet]]
    if {![llength $sinks]} {
      continue
    }
    set group_mean [expr {[tcl::mathop::+ {*}[lmap pin $sinks {rise_arrival $pin}]] / [llength $sinks]}]
    set allowed [expr {[port_fed $sinks] ? -$port_group_lead : $gate_tolerance}]
    set late [expr {$group_mean - $clock_mean - $allowed}]
    if {$late <= 0} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {![dict exists $tap_nets [[$clock_pin getNet] getName]]} {
      continue
    }
    set latest [expr {[rise_arrival [get_pins [$clock_pin getName]]] - $late}]
    lassign [$clock_pin getAvgXY] - x y
    set tap [nearest_tap $x $y $latest 0.0]
    if {$tap eq ""} {
      utl::warn FLW 303 "No tree net arrives early enough for [$inst getName]."
      continue
    }
    $clock_pin disconnect
    $clock_pin connect [lindex $tap 0]
    puts [format "gate clock: %s, %d flops %.1f ps late, moved to %s %.0f um away" [$inst getName] \
      [llength $sinks] [expr {$group_mean - $clock_mean}] [[lindex $tap 0] getName] [lindex $tap 1]]
  }
}
move_late_gates
estimate_parasitics -placement
set port_members [port_group_members]
set port_units_now [port_units $port_members]
print_port_units first_gate_pass $port_units_now max

# EARLY LAUNCH GROUPS
# A gate group whose registers launch paths with less setup slack than the
# paths they capture is clocked earlier, by half the difference and at most
# skew_max_shift (useful skew). The swizzle's select registers each drive
# about a hundred muxes, and the tree builder pads their small gated branch
# with delay buffers to the clock's mean, so they launched 84 ps late in
# run full-3. The gate takes the tap that arrives closest below its new time,
# and the delay buffers left without a load are removed. Hold repair below
# covers the shorter launch.
set skew_slack_limit 40.0   ;# ps at SS, groups launching below this are considered
set skew_min_shift 15.0     ;# ps, smaller gains are left alone
set skew_max_shift 90.0     ;# ps
set skew_tap_distance 60.0  ;# um, farthest tap a moved gate may take

# Worst setup slack between registers, at SS; ports are left out, since
# their budgets follow the clock's mean arrival.
proc register_slack {args} {
  set worst Inf
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1 {*}$args] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# The tap arriving latest but no later than latest, within the distance limit
proc latest_tap {x y latest} {
  global taps wire_delay_per_um dbu skew_tap_distance
  set best {}
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    set due [expr {$arrival + $distance * $wire_delay_per_um}]
    if {$distance > $skew_tap_distance || $due > $latest} {
      continue
    }
    if {$best eq "" || $due > [lindex $best 2]} {
      set best [list $net $distance $due]
    }
  }
  return $best
}

# Clock buffers left driving nothing are removed, up the tree
proc remove_dangling {net} {
  global block clock_buffers
  set removed {}
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver {}
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || [[$driver getMaster] getName] ni $clock_buffers} {
      break
    }
    set input [[$driver findITerm A] getNet]
    lappend removed $net
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
  return $removed
}

set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
set removed_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {![dict exists $tap_nets [[$clock_pin getNet] getName]]} {
    continue
  }
  set sinks [tree_sinks [[$inst findITerm GCLK] getNet]]
  if {![llength $sinks]} {
    continue
  }
  set flops [get_cells -of_objects $sinks]
  # A pin's slack bounds the register paths through it, so most gates are
  # passed over without the slower path search.
  set outputs [get_pins -of_objects $flops -filter "direction==output"]
  if {[tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_max}]] >= $skew_slack_limit} {
    continue
  }
  set launch [register_slack -from $flops -to [all_registers -data_pins]]
  set capture [register_slack -from [all_registers -clock_pins] -to [get_pins -of_objects $flops -filter "lib_pin_name==D"]]
  set shift [expr {min($skew_max_shift, ($capture - $launch) / 2.0)}]
  puts [format "gate skew: %s, %d flops, launch slack %.1f ps, capture slack %.1f ps" \
    [$inst getName] [llength $sinks] $launch $capture]
  if {$launch >= $skew_slack_limit || $shift < $skew_min_shift} {
    continue
  }
  set arrival [rise_arrival [get_pins [$clock_pin getName]]]
  lassign [$clock_pin getAvgXY] - x y
  set tap [latest_tap $x $y [expr {$arrival - $shift}]]
  if {$tap eq ""} {
    utl::warn FLW 304 "No tree net within reach for [$inst getName]."
    continue
  }
  set old_net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect [lindex $tap 0]
  lappend removed_nets {*}[remove_dangling $old_net]
  puts [format "gate skew: %s moved to %s %.0f um away, due %.1f ps against %.1f ps" [$inst getName] \
    [[lindex $tap 0] getName] [lindex $tap 1] [lindex $tap 2] $arrival]
}
set taps [lmap tap $taps {
  if {[lindex $tap 0] in $removed_nets} continue
  set tap
}]
puts "gate skew: [llength $removed_nets] clock buffers removed"
estimate_parasitics -placement

# LATE GATE GROUPS, AGAIN
# The early launch moves load the taps and move the mean, so the groups are
# checked again on fresh tap arrivals before the macros are hung on them.
collect_taps
move_late_gates
detailed_placement
estimate_parasitics -placement
print_port_units second_gate_pass $port_units_now max

# HANG THE MACROS
# Each RAM gets a buffer at its clock pin, fed from the tree net within
# macro_reach that arrives closest before macro_lead ahead of the median of
# its input registers. The nearest such net gave leads from -3 to 169 ps
# (trial t3), and a RAM clocked after its input registers took 733 hold
# buffers on its inputs. Clocking the RAM early covers its 50 ps hold on the 74 inputs of
# a macro, and the setup paths into and out of it have hundreds of ps to spare.

# Flops that drive a net, through at most depth gates
proc input_registers {net depth} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set driver [$term getInst]
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      lappend found $driver
    } elseif {$depth > 0} {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[input_registers [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

set master [[ord::get_db] findMaster $macro_clock_buffer]
foreach inst $macros {
  set name [$inst getName]
  set arrivals {}
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
      continue
    }
    foreach register [input_registers [$term getNet] 3] {
      lappend arrivals [rise_arrival [get_pins [[$register findITerm CLK] getName]]]
    }
  }
  if {![llength $arrivals]} {
    utl::error FLW 301 "$name has no input register."
  }
  set arrivals [lsort -real $arrivals]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set target [expr {$median - $macro_lead}]
  lassign [[$inst findITerm clk] getAvgXY] - x y
  set best [closest_tap $x $y $target 25.0 $macro_reach]
  if {$best eq ""} {
    set best [nearest_tap $x $y $target 25.0]
  }
  if {$best eq ""} {
    utl::error FLW 302 "No tree net arrives early enough for $name."
  }

  set buffer [odb::dbInst_create $block $master "clkbuf_macro_[regsub -all {[^0-9a-z]+} $name _]"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block "[$buffer getName]_net"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $best 0]
  [$buffer findITerm Y] connect $clock_net
  [$inst findITerm clk] connect $clock_net
  puts [format "macro clock: %s from %s, %.0f um away" $name [[lindex $best 0] getName] [lindex $best 1]]
  lappend macro_clocks [list $name $median]
}
detailed_placement
estimate_parasitics -placement

# CLOCK BALANCE
# clk and axi_clk are edge-aligned at their ports and their crossings are
# timed as one-cycle paths, so the short axi_clk tree is delayed by a buffer
# chain at its port until its registers' mean arrival meets clk's.
set target [mean_arrival clk max]
set port_net [[$block findBTerm axi_clk] getNet]
set chain 0
while {[mean_arrival axi_clk max] < $target - $balance_step / 2} {
  set buffer "clkbuf_axi_delay_$chain"
  insert_buffer -net [$port_net getName] -buffer_cell $balance_buffer -buffer_name $buffer \
    -net_name "clknet_axi_delay_$chain"
  foreach term [$port_net getITerms] {
    [[[$term getInst] getFirstOutput] getNet] setSigType CLOCK
  }
  incr chain
}
foreach side {max min} corner {slow fast} {
  puts [format "clock balance: %s mean arrival clk %.1f ps, axi_clk %.1f ps, %d buffers" $corner \
    [mean_arrival clk $side] [mean_arrival axi_clk $side] $chain]
}

# SPARE FLOP BALANCE
# A fix's spare flop launches into and captures from the registers around it,
# and a metal change cannot retune the tree, so the spare branch is delayed
# at its input until its flops' mean arrival meets the registers' mean.
proc spare_arrivals {side} {
  return [lmap cell [get_cells spare_i*_flop_*] {get_property [get_pins [get_full_name $cell]/CLK] arrival_${side}_rise}]
}

proc spare_offset {side} {
  set times [spare_arrivals $side]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [mean_arrival clk $side]}]
}

set spare_chain 0
while {[spare_offset max] < -$balance_step / 2} {
  set input_net [[[$block findInst clkbuf_spare_flops] findITerm A] getNet]
  insert_buffer -net [$input_net getName] -load_pins [get_pins clkbuf_spare_flops/A] \
    -buffer_cell $balance_buffer -buffer_name "clkbuf_spare_delay_$spare_chain" \
    -net_name "clknet_spare_delay_$spare_chain"
  [[[$block findInst clkbuf_spare_delay_$spare_chain] findITerm Y] getNet] setSigType CLOCK
  estimate_parasitics -placement
  incr spare_chain
}
foreach side {max min} corner {slow fast} {
  set times [spare_arrivals $side]
  puts [format "spare balance: %s %d flops %.1f to %.1f ps, %.1f ps from the clk mean, %d buffers" $corner \
    [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [spare_offset $side] $spare_chain]
}

detailed_placement
estimate_parasitics -placement
foreach entry $macro_clocks {
  lassign $entry name median
  set arrival [rise_arrival [get_pins $name/clk]]
  puts [format "macro clock: %s at %.1f ps, %.1f ps ahead of its median input register" $name \
    $arrival [expr {$median - $arrival}]]
}

print_port_units balanced $port_units_now max

# CLOCK LEAF SLEW
# A leaf whose far sinks see more than the target slew at SS, with placement
# estimates, gets a copy of its driver for the far half of its sinks. The copy
# takes the same input, so the sinks keep their depth in the tree.
proc clock_sink_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc split_slow_leaves {target} {
  global block
  set leaves {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[clock_sink_slew $pin] > $target} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      dict set leaves [$net getName] $net
    }
  }
  set count 0
  dict for {name net} $leaves {
    set driver {}
    set sinks {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } else {
        lappend sinks $term
      }
    }
    if {$driver eq "" || [llength $sinks] < 2} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set sorted [lsort -real -decreasing -index 1 [lmap term $sinks {
      lassign [$term getAvgXY] - x y
      list $term [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y
    }]]
    set far [lrange $sorted 0 [expr {[llength $sorted] / 2 - 1}]]
    set x [expr {round([tcl::mathop::+ {*}[lmap entry $far {lindex $entry 2}]] / [llength $far])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap entry $far {lindex $entry 3}]] / [llength $far])}]

    set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split"]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        [$copy findITerm [[$term getMTerm] getName]] connect [$term getNet]
      } elseif {[$term isOutputSignal]} {
        set output [[$term getMTerm] getName]
      }
    }
    set copy_net [odb::dbNet_create $block "[$net getName]_split"]
    $copy_net setSigType CLOCK
    [$copy findITerm $output] connect $copy_net
    foreach entry $far {
      set term [lindex $entry 0]
      $term disconnect
      $term connect $copy_net
    }
    puts [format "clock leaf: %s (%s) splits %d of %d sinks to %s" $name [[$driver getMaster] getName] \
      [llength $far] [llength $sinks] [$copy getName]]
    incr count
  }
  puts "clock leaf: $count leaves split at $target ps"
}

# The sign-off limit is 60 ps at TT. Routed leaves read about 1.2 times their
# placement estimate, and SS about 1.05 times TT.
set clock_slew_target 45.0  ;# ps at SS, placement estimate
split_slow_leaves $clock_slew_target
detailed_placement
estimate_parasitics -placement

# PORT WINDOWS
# Sign-off holds each register on a port path within 46.9 ps of the clk mean
# at SS, TT and FF, on both sides. Each port unit (a port group's registers
# on one clock branch) has a window at each corner: the limit less 5 ps, less
# the drift that its earliest and latest register showed from this stage's
# final report to sign-off (flow/port_drift.txt, with its run). After the
# last clock edit above, the writeback gate takes the tap that puts its
# registers earliest in their window, since their lower edge comes from hold
# on wb_data; then the ungated registers come up the delay chain while they
# stand over their windows; then any other gate whose port units fall
# outside takes the tap that centres them. Each tap is judged by timing the
# branch after the move, as the mean moves with it. A lead setting alone is
# a floor, not a set point: 40 ps took the root net and 72.5 ps at sign-off.
set port_drift [read_port_drift [file join [file dirname [info script]] .. port_drift.txt] tree]
set port_views {SS SS FF FF}          ;# corner, view in this session
set port_tap_trials 6                 ;# taps timed for each gate
set ungated_tap_trials 16             ;# taps timed for the ungated root, whose units span five groups
set port_tap_reach 120.0              ;# um, farthest tap a gate may take; the RAMs' own nets are left out
set writeback_guard 2.0               ;# ps inside the writeback window's lower edge
set ungated_guard 5.0                 ;# ps inside the ungated window's upper edge
set ungated_root clkbuf_regs_0_clk

# The port units on a branch, and their offsets at each corner:
# {corner unit earliest latest low high}
proc branch_units {branch} {
  set units {}
  dict for {unit names} $::port_units_now {
    if {[lindex [split $unit /] 1] eq $branch} {
      dict set units $unit $names
    }
  }
  return $units
}

proc branch_status {units} {
  set rows {}
  foreach {corner view} $::port_views {
    dict for {unit entry} [unit_nominal_offsets $units $view] {
      lassign $entry count earliest latest
      lassign [unit_window $::port_drift $unit $corner] low high
      lappend rows [list $corner $unit $earliest $latest $low $high]
    }
  }
  return $rows
}

proc rows_inside {rows} {
  foreach row $rows {
    lassign $row corner unit earliest latest low high
    if {$earliest < $low || $latest > $high} {
      return 0
    }
  }
  return 1
}

# How far a branch's units stand from the aim: the writeback branch aims at
# its lower edge plus the guard, the ungated branch at its upper edge less the
# guard, and other branches at their windows' centres. Rows outside count ten
# times.
proc branch_aim {gate} {
  if {[string match u_write_path.* $gate]} {
    return low
  }
  return [expr {$gate eq $::ungated_root ? "high" : "centre"}]
}

proc branch_miss {aim earliest latest low high} {
  switch $aim {
    low     { return [expr {$low + $::writeback_guard - $earliest}] }
    high    { return [expr {$high - $::ungated_guard - $latest}] }
    default { return [expr {($low + $high) / 2.0 - ($earliest + $latest) / 2.0}] }
  }
}

proc branch_score {rows aim} {
  set score 0.0
  foreach row $rows {
    lassign $row corner unit earliest latest low high
    set miss [expr {abs([branch_miss $aim $earliest $latest $low $high])}]
    if {$earliest < $low || $latest > $high} {
      set miss [expr {$miss * 10.0 + 100.0}]
    }
    set score [expr {$score + $miss}]
  }
  return $score
}

# Nets below a clock buffer, which its own input may not take
proc subtree_nets {inst} {
  set nets {}
  set todo [list [[$inst getFirstOutput] getNet]]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    dict set nets $net 1
    foreach term [$net getITerms] {
      set load [$term getInst]
      if {[$term isInputSignal] && [[$load getMaster] getName] in $::clock_buffers} {
        set output [$load getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend todo [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Moves a gate's clock pin (or the ungated root's input) to the tap whose
# timed result scores best, among the port_tap_trials taps whose predicted
# shift comes closest to the aim.
proc place_port_gate {gate {branch ""} {pin CLK}} {
  global block taps wire_delay_per_um dbu port_tap_trials
  set inst ""
  foreach candidate [$block getInsts] {
    if {[string map {\\ {}} [$candidate getName]] eq $gate} {
      set inst $candidate
    }
  }
  if {$inst eq ""} {
    utl::error FLW 309 "No clock gate $gate."
  }
  set clock_pin [$inst findITerm $pin]
  set own_nets [expr {$pin eq "CLK" ? {} : [subtree_nets $inst]}]
  set aim [branch_aim $gate]
  set units [branch_units [expr {$branch eq "" ? $gate : $branch}]]
  set rows [branch_status $units]
  set best [list [branch_score $rows $aim] [$clock_pin getNet] $rows]
  # Shift wanted at SS, from the first row of the slow corner
  set wanted {}
  foreach row $rows {
    lassign $row corner unit earliest latest low high
    if {$corner ne "SS"} continue
    lappend wanted [expr {[branch_miss $aim $earliest $latest $low $high] * 1.05}]
  }
  set wanted [expr {[tcl::mathop::+ {*}$wanted] / [llength $wanted]}]
  set now [rise_arrival [get_pins [$clock_pin getName]]]
  lassign [$clock_pin getAvgXY] - x y
  set candidates {}
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    if {$net eq [$clock_pin getNet] || [string match clkbuf_macro_* [$net getName]]
        || [dict exists $own_nets $net]} continue
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    if {$distance > $::port_tap_reach} continue
    set shift [expr {$arrival + $distance * $wire_delay_per_um - $now}]
    lappend candidates [list $net [expr {abs($shift - $wanted)}] $distance]
  }
  set original [$clock_pin getNet]
  set trials [expr {$aim eq "high" ? $::ungated_tap_trials : $port_tap_trials}]
  foreach candidate [lrange [lsort -real -index 1 $candidates] 0 [expr {$trials - 1}]] {
    lassign $candidate net - distance
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    set rows [branch_status $units]
    set score [branch_score $rows $aim]
    puts [format "port windows: %s on %s %.0f um away scores %.1f, %s" $gate [$net getName] $distance $score \
      [expr {[rows_inside $rows] ? "inside" : "outside"}]]
    if {$score < [lindex $best 0]} {
      set best [list $score $net $rows]
    }
  }
  $clock_pin disconnect
  $clock_pin connect [lindex $best 1]
  estimate_parasitics -placement
  puts [format "port windows: %s stays on %s (%s was %s)" $gate [[lindex $best 1] getName] \
    [expr {[lindex $best 1] eq $original ? "unmoved" : "moved"}] [$original getName]]
}

proc outside_units {} {
  set outside {}
  foreach {corner view} $::port_views {
    dict for {unit entry} [unit_nominal_offsets $::port_units_now $view] {
      lassign $entry count earliest latest
      lassign [unit_window $::port_drift $unit $corner] low high
      if {$earliest < $low || $latest > $high} {
        lappend outside [list $corner $unit $earliest $latest $low $high]
      }
    }
  }
  return $outside
}

collect_taps
place_port_gate u_write_path.u_input_gate.u_icg
# Moving a gate moves the mean, so the ungated registers and the gates are
# taken again, up to port_rounds times, until no unit stands outside.
set port_rounds 3
for {set round 0} {$round < $port_rounds} {incr round} {
  while 1 {
    set late 0
    foreach row [outside_units] {
      lassign $row corner unit earliest latest low high
      if {[lindex [split $unit /] 1] eq "ungated" && $latest > $high} {
        set late 1
      }
    }
    if {!$late} {
      break
    }
    set name [bypass_ungated_delay]
    if {$name eq ""} {
      # Gates hung on the delay chain by the late gate passes leave no
      # single-load buffer to bypass, so the root takes an earlier tap.
      puts "port windows: ungated registers over their window, no delay buffer to bypass"
      collect_taps
      place_port_gate $ungated_root ungated A
      break
    }
    puts "port windows: ungated registers over their window, $name bypassed"
  }
  # The chains' end flops are stitched again below and settled into their
  # own window there, so a gate is not moved for them.
  set gates {}
  foreach row [outside_units] {
    lassign [split [lindex $row 1] /] group branch
    if {$group ne "reset_scan" && $branch ni {ungated spare}} {
      lappend gates $branch
    }
  }
  if {![llength $gates]} {
    break
  }
  collect_taps
  foreach gate [lsort -unique $gates] {
    place_port_gate $gate
  }
}
detailed_placement
estimate_parasitics -placement

foreach {corner view} $port_views {
  check_port_windows placed $port_units_now $port_drift $corner $view
}

# SCAN CHAINS BY LEAF
# The chains were stitched in placement order before the tree, so a hop often
# joined flops on different leaves, whose arrivals differ by up to 70 ps at
# FF, and each such hop took a hold buffer. They are stitched again here so
# that each hop stays on one leaf where it can: leaves follow a serpentine of
# their centres, each turned to start near the end of the one before, and the
# order is cut into 15 clk chains whose lengths differ by one at most. The
# axi_clk chain keeps its own flops. Ports, port buffers and the scan_out
# gates stay as stitched.
set core_chains 15
set chain_band [expr {40 * round($grid_y * $dbu)}]

proc leaf_of {inst} {
  foreach term [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      return [[$term getInst] getName]
    }
  }
  return ""
}

proc flop_entry {inst} {
  set box [$inst getBBox]
  return [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {entries band} {
  set bands {}
  foreach entry $entries {
    dict lappend bands [expr {[lindex $entry 2] / $band}] $entry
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

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc leaf_order {entries} {
  global chain_band
  set leaves {}
  foreach entry $entries {
    dict lappend leaves [leaf_of [lindex $entry 0]] $entry
  }
  set centres {}
  dict for {leaf members} $leaves {
    set x [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 2}]] / [llength $members]}]
    lappend centres [list $leaf $x $y]
  }
  set order {}
  foreach centre [serpentine $centres $chain_band] {
    set members [dict get $leaves [lindex $centre 0]]
    set row_band [expr {max(1, round(sqrt([llength $members]))) * round($::grid_y * $::dbu)}]
    set members [serpentine $members $row_band]
    if {[llength $order]} {
      set last [lrange [lindex $order end] 1 2]
      if {[manhattan $last [lrange [lindex $members end] 1 2]] < [manhattan $last [lrange [lindex $members 0] 1 2]]} {
        set members [lreverse $members]
      }
    }
    lappend order {*}$members
  }
  return [list [dict size $leaves] $order]
}

proc port_point {name} {
  global block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc hop_count {chain} {
  set crossings 0
  for {set i 1} {$i < [llength $chain]} {incr i} {
    if {[leaf_of [lindex $chain $i-1 0]] ne [leaf_of [lindex $chain $i 0]]} {
      incr crossings
    }
  }
  return $crossings
}

set scan_flops [dict create clk {} axi_clk {}]
foreach clock {clk axi_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend scan_flops $clock [flop_entry $inst]
    }
  }
}
set before 0
foreach entry [concat {*}[dict values $scan_flops]] {
  set inst [lindex $entry 0]
  foreach term [[[$inst findITerm SI] getNet] getITerms] {
    if {[$term isOutputSignal] && [string match SDFH* [[[$term getInst] getMaster] getName]]
        && [leaf_of [$term getInst]] ne [leaf_of $inst]} {
      incr before
    }
  }
}
lassign [leaf_order [dict get $scan_flops clk]] clk_leaves clk_order
lassign [leaf_order [dict get $scan_flops axi_clk]] axi_leaves axi_order
set size [llength $clk_order]
set new_chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend new_chains [lrange $clk_order [expr {$chain * $size / $core_chains}] \
    [expr {($chain + 1) * $size / $core_chains - 1}]]
}
lappend new_chains $axi_order

# Each chain's end flops are port registers (scan_in and scan_out), which
# sign-off holds within its port skew of the clock's mean arrival. An end
# flop from an early or late group is swapped with the nearest flop of the
# chain that arrives within port_window of the mean.
set port_window 25.0  ;# ps at SS, placement estimates, against sign-off's 46.9

proc clock_arrival {entry} {
  return [rise_arrival [get_pins [[[lindex $entry 0] findITerm CLK] getName]]]
}

proc settle_ends {chain mean} {
  global port_window
  set moved 0
  foreach index [list 0 [expr {[llength $chain] - 1}]] step [list 1 -1] {
    if {abs([clock_arrival [lindex $chain $index]] - $mean) <= $port_window} {
      continue
    }
    for {set other [expr {$index + $step}]} {$other >= 0 && $other < [llength $chain]} {incr other $step} {
      if {abs([clock_arrival [lindex $chain $other]] - $mean) <= $port_window} {
        set entry [lindex $chain $index]
        lset chain $index [lindex $chain $other]
        lset chain $other $entry
        incr moved
        break
      }
    }
  }
  return [list $moved $chain]
}

set settled 0
set means [list [mean_arrival clk max] [mean_arrival axi_clk max]]
for {set index 0} {$index < [llength $new_chains]} {incr index} {
  lassign [settle_ends [lindex $new_chains $index] [lindex $means [expr {$index < $core_chains ? 0 : 1}]]] moved chain
  lset new_chains $index $chain
  incr settled $moved
}

set after 0
set index 0
set chain_report {}
foreach chain $new_chains {
  set scan_in "scan_in\[$index\]"
  set scan_out "scan_out\[$index\]"
  set forward [expr {[manhattan [port_point $scan_in] [lrange [lindex $chain 0] 1 2]] +
    [manhattan [lrange [lindex $chain end] 1 2] [port_point $scan_out]]}]
  set backward [expr {[manhattan [port_point $scan_in] [lrange [lindex $chain end] 1 2]] +
    [manhattan [lrange [lindex $chain 0] 1 2] [port_point $scan_out]]}]
  if {$backward < $forward} {
    set chain [lreverse $chain]
  }
  set previous [$block findNet "scan_in_buffered_$index"]
  set gate [$block findInst "scan_out_gate_$index"]
  if {$previous eq "NULL" || $gate eq "NULL"} {
    utl::error FLW 305 "Chain $index has no scan_in_buffered_$index net or scan_out_gate_$index."
  }
  foreach entry $chain {
    set serial_in [[lindex $entry 0] findITerm SI]
    $serial_in disconnect
    $serial_in connect $previous
    set previous [[[lindex $entry 0] findITerm QN] getNet]
  }
  set gate_input [$gate findITerm A]
  $gate_input disconnect
  $gate_input connect $previous
  incr after [hop_count $chain]
  lappend chain_report [list $index [expr {$index < $core_chains ? "clk" : "axi_clk"}] [llength $chain] \
    $scan_in $scan_out [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
  set chain_names($index) [lmap entry $chain {[lindex $entry 0] getName}]
  incr index
}

# Old chain nets that served SI alone lose their loads, and their repair
# buffers go with them.
set buffer_masters [lmap cell [get_lib_cells *] {
  if {![get_property $cell is_buffer]} continue
  get_name $cell
}]

# The resizer removes them, since it keeps its own view of the drivers.
set removed 0
while 1 {
  set dangling {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $buffer_masters} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {$net ne "NULL" && ![llength [$net getBTerms]] && [$net getITermCount] == 1} {
      lappend dangling [$inst getName]
    }
  }
  if {![llength $dangling]} {
    break
  }
  estimate_parasitics -placement
  remove_buffers {*}$dangling
  incr removed [llength $dangling]
}
puts "scan chains: $clk_leaves clk leaves and $axi_leaves axi_clk leaves, hops between leaves $before before and\
  $after after, $settled end flops swapped into the port window, $removed buffers left without a load removed"

# Every SI now comes from another flop or a port buffer.
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]
      && [[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    utl::error FLW 306 "[$inst getName] loops its QN to SI."
  }
}

set out [open $reports/scan_chains.rpt w]
puts $out "# Chains are stitched QN to SI, so the data inverts at every flop: a bit"
puts $out "# leaves scan_out inverted when the chain length is odd."
puts $out "# The design has no synchronizer, so no chain can end on one."
puts $out "# Stitched again after the clock tree, by leaf."
puts $out [join {chain clock length scan_in scan_out first_flop last_flop} "\t"]
foreach row $chain_report {
  puts $out [join $row "\t"]
}
close $out
set out [open $reports/scan_chain_order.rpt w]
foreach chain [lsort -integer [array names chain_names]] {
  foreach name $chain_names($chain) {
    puts $out "$chain $name"
  }
}
close $out

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS AGAINST THE TREE
# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)

# TIMING REPAIR
# The functional constraints hold scan_en low. It is released for hold repair,
# so that the scan paths get their hold buffers with every clock gate open, as
# in shift mode, where OpenSTA would stop the clock at a gate whose SE is high.
# Setup is repaired with scan_en low, since the shift paths have 10 ns.
# Endpoints held from wb_data gained 6.4 ps on average from global route to
# sign-off at FF (rel-960e34c), so they take a lower margin here and at global
# route, and the ECO stage's delay cells cover the few that still miss.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
unset_case_analysis [get_ports scan_en]
set writeback_ends [lmap path [find_timing_paths -path_delay min -from [get_ports wb_data*] -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $hold_margin] {get_property $path endpoint}]
set_false_path -hold -to $writeback_ends
repair_timing -hold -hold_margin $hold_margin -verbose
unset_path_exceptions -hold -to $writeback_ends
repair_writeback_hold $writeback_hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
# Every port unit is checked again after the last edit; the stage stops where
# one stands outside its window. The chains' end flops changed above, so the
# units are taken afresh.
set port_members [port_group_members]
set port_units_now [port_units $port_members]
foreach side {max min} {
  print_port_units final $port_units_now $side
}
set port_outside {}
foreach {corner view} $port_views {
  lappend port_outside {*}[check_port_windows final $port_units_now $port_drift $corner $view]
}
if {[llength $port_outside]} {
  utl::error FLW 307 "[llength $port_outside] port units outside their windows, first [lindex $port_outside 0]"
}
set summary [open $reports/4_cts.rpt w]
foreach clock {clk axi_clk} {
  set pins [lmap pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $macro_master} continue
    set pin
  }]
  foreach corner {slow fast} side {max min} {
    set times [lsort -real [lmap pin $pins {get_property $pin arrival_${side}_rise}]]
    puts $summary [format "%s %s insertion %.1f to %.1f ps, mean %.1f ps" $clock $corner \
      [lindex $times 0] [lindex $times end] [mean_arrival $clock $side]]
  }
}
close $summary
report_corners $reports/4_cts_slack.rpt
report_clock_skew > $reports/4_cts_skew.rpt

write_db $::env(PNR_OUTPUT)
