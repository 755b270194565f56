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
set axi_islands [lsort -unique [lmap inst [$block getInsts] {
  if {[regexp {^spare_(i\d+)_axiflop_} [$inst getName] - island]} {set island} else continue
}]]

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc mean_point {insts} {
  set xs [lmap inst $insts {lindex [inst_point $inst] 0}]
  set ys [lmap inst $insts {lindex [inst_point $inst] 1}]
  return [list [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs]}] \
    [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# The named register of the design, whose name synthesis escapes
proc register {name} {
  set pattern [string map {[ {\\\[} ] {\\\]}} $name]\$*
  set found [lmap inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]] && [is_flop $inst]} {set inst} else continue
  }]
  if {[llength $found] != 1} {
    utl::error FLW 601 "Register $name matches [llength $found] instances of the layout."
  }
  return [lindex $found 0]
}

# Driver of a net past the buffers that placement, repair and hold fixing put in
proc logic_driver {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc master_of {term} {
  return [[[$term getInst] getMaster] getName]
}

proc gate_inputs {inst} {
  return [lmap term [$inst getITerms] {if {[$term isInputSignal] && [$term getNet] ne "NULL"} {set term} else continue}]
}

# The gate that drives a register's D, past buffers, of a function named by its master
proc d_gate {register pattern role} {
  set driver [logic_driver [[$register findITerm D] getNet]]
  if {$driver eq "" || ![string match $pattern [master_of $driver]]} {
    utl::error FLW 602 "No $pattern drives [$register getName]/D, so the $role tap is not found."
  }
  return [$driver getInst]
}

# Ports that drive a net through buffers
proc ports_behind {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [lmap bterm [$net getBTerms] {$bterm getName}]
}

# Whether a net is a register's QN, directly or through buffers
proc comes_from {net register} {
  set driver [logic_driver $net]
  return [expr {$driver ne "" && [$driver getInst] eq $register}]
}

# Input pins of a gate split by whether the net comes from a register
proc split_inputs {gate register role} {
  set own {}
  set other {}
  foreach term [gate_inputs $gate] {
    if {[comes_from [$term getNet] $register]} {
      lappend own $term
    } else {
      lappend other $term
    }
  }
  if {[llength $own] != 1 || [llength $other] != 1} {
    utl::error FLW 603 "[$gate getName] ([[$gate getMaster] getName]) has no single input from\
      [$register getName] beside one other, so the $role tap is not found."
  }
  return [list [lindex $own 0] [lindex $other 0]]
}

# Whether a register lies in a net's fan-in within a few gates
proc cone_has {net register depth} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return 0
  }
  set inst [$driver getInst]
  if {$inst eq $register} {
    return 1
  }
  if {$depth == 0 || [is_flop $inst]} {
    return 0
  }
  foreach term [gate_inputs $inst] {
    if {[cone_has [$term getNet] $register [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# SPARES
# A role names a function and the spare types that give it, with the map
# from spare pins to the role's inputs. An AOI21 with A1 and A2 joined is a
# NOR2, and an OAI21 so joined is a NAND2.
set roles {
  inv   {inv {A a}}
  buf   {buf {A a}}
  nor2  {nor2 {A a B b} aoi21 {A1 a A2 a B b}}
  nand2 {nand2 {A a B b} oai21 {A1 a A2 a B b}}
  aoi21 {aoi21 {A1 a1 A2 a2 B b}}
  aoi22 {aoi22 {A1 a1 A2 a2 B1 b1 B2 b2}}
  ao22  {ao22 {A1 a1 A2 a2 B1 b1 B2 b2}}
  flop  {flop {D d}}
  axiflop {axiflop {D d}}
}
set used {}
set picks {}

# Spares whose pins lie under a routed wire of another net on the final
# layout cannot be reached by a metal-only route, which holds that wire; the
# global-route database does not show them, so they are listed with their
# reason in the file that CREDIT_STALL_AVOID names ("spare_name reason").
set avoided {}
if {[info exists ::env(CREDIT_STALL_AVOID)] && $::env(CREDIT_STALL_AVOID) ne ""} {
  set source [open $::env(CREDIT_STALL_AVOID)]
  foreach line [split [read $source] "\n"] {
    if {[string trim $line] eq "" || [string match #* $line]} {
      continue
    }
    set name [lindex $line 0]
    if {[$block findInst $name] eq "NULL"} {
      utl::error FLW 605 "Avoided spare $name is not in the design."
    }
    dict set avoided $name 1
  }
  close $source
}

# An unused spare has its output open, or a flop its D on a tie cell
proc spare_free {inst} {
  if {[dict exists $::used [$inst getName]] || [dict exists $::avoided [$inst getName]]} {
    return 0
  }
  if {[is_flop $inst]} {
    set driver [net_driver [[$inst findITerm D] getNet]]
    return [expr {$driver ne "" && [string match TIE* [master_of $driver]]}]
  }
  return [expr {[[$inst getFirstOutput] getNet] eq "NULL"}]
}

# The free spare of a role in the nearest island that has one, the islands
# limited to a list when given
proc pick {role point reference {only {}}} {
  set best {}
  dict for {island xy} $::island_centre {
    if {[llength $only] && $island ni $only} {
      continue
    }
    set island_distance [distance $xy $point]
    if {$best ne "" && $island_distance >= [lindex $best 1]} {
      continue
    }
    foreach {type pins} [dict get $::roles $role] {
      set spare ""
      foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $::islands $island]] {
        if {[regexp "^spare_${island}_${type}_\\d+\$" [$inst getName]] && [spare_free $inst]} {
          set spare $inst
          break
        }
      }
      if {$spare ne ""} {
        set best [list $spare $island_distance $island $pins]
        break
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 604 "No free $role spare for $reference."
  }
  lassign $best spare - island pins
  dict set ::used [$spare getName] 1
  lappend ::picks [list [$spare getName] $island [distance [inst_point $spare] $point] $reference]
  return [list $spare $pins]
}

# Change file lines that put a spare's inputs on nets and its output on a net
proc wire {spare inputs output} {
  lassign $spare inst pins
  set lines {}
  foreach {pin input} $pins {
    lappend lines "eco_disconnect [$inst getName] $pin"
    lappend lines "eco_connect [$inst getName] $pin {[dict get $inputs $input]}"
  }
  if {$output ne ""} {
    lappend lines "eco_connect [$inst getName] [[[$inst getFirstOutput] getMTerm] getName] {$output}"
  }
  return $lines
}

proc qn_net {spare} {
  return [[[[lindex $spare 0] findITerm QN] getNet] getName]
}

set tapped {}
proc tap {net use} {
  lappend ::tapped [list [$net getName] $use]
  return [$net getName]
}

# WRITE DATA BIT 2
# write_data[0] holds its value through AO21(wdata, data_take, NOR2(QN,
# data_take)), and the new bit copies that on an ungated axi_clk flop.
set write_data0 [register u_axi_lite_regs.write_data\[0\]]
set write_data1 [register u_axi_lite_regs.write_data\[1\]]
set write_ao [d_gate $write_data0 AO21* "write data"]
set write_hold [[$write_ao findITerm B] getNet]
set hold_driver [net_driver $write_hold]
if {$hold_driver eq "" || ![string match NOR2* [master_of $hold_driver]]} {
  utl::error FLW 605 "[$write_ao getName]/B is not driven by a NOR2, so the data_take taps are not found."
}
lassign [split_inputs [$hold_driver getInst] $write_data0 "data_take"] - take_nor
set take_ao ""
foreach pin {A1 A2} {
  set net [[$write_ao findITerm $pin] getNet]
  if {"axi_wdata\[0\]" ni [ports_behind $net]} {
    set take_ao $net
  }
}
if {$take_ao eq "" || "axi_wdata\[0\]" ni [concat {*}[lmap pin {A1 A2} {ports_behind [[$write_ao findITerm $pin] getNet]}]]} {
  utl::error FLW 606 "[$write_ao getName] has no data_take input beside axi_wdata\[0\], so the tap is not found."
}
set wdata_port [$block findBTerm axi_wdata\[2\]]
if {$wdata_port eq "NULL" || [$wdata_port getNet] eq "NULL"} {
  utl::error FLW 607 "The layout has no net on port axi_wdata\[2\]."
}
set port_box [$wdata_port getBBox]
set port_point [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] \
  [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]]

set flop_a [pick axiflop [mean_point [list $write_data0 $write_data1]] u_axi_lite_regs.write_data\[0..1\] $axi_islands]
set wdata_buffer [pick buf $port_point axi_wdata\[2\] $axi_islands]
set flop_a_point [inst_point [lindex $flop_a 0]]
set write_nor [pick nor2 $flop_a_point [[lindex $flop_a 0] getName]]
set write_mux [pick ao22 $flop_a_point [[lindex $flop_a 0] getName]]

# STATUS CLEAR COMMAND BIT 2
set command0 [register u_axi_lite_regs.status_clear_command\[0\]]
set command1 [register u_axi_lite_regs.status_clear_command\[1\]]
set command_gate [d_gate $command0 NOR2* "status write"]
lassign [split_inputs $command_gate $write_data0 "status write"] - status_write
set flop_b [pick axiflop [mean_point [list $command0 $command1]] u_axi_lite_regs.status_clear_command\[0..1\] $axi_islands]
set command_nor [pick nor2 [inst_point [lindex $flop_b 0]] [[lindex $flop_b 0] getName]]

# STATUS CLEAR SEEN BIT 2 AND STATUS BIT 2
# Both flops go to the islands nearest status[0] and status[1].
set rst_q [register rst_q]
set seen0 [register u_event_counters.status_clear_seen\[0\]]
set seen_gate [d_gate $seen0 NOR2* "reset"]
lassign [split_inputs $seen_gate $command0 "reset"] - seen_reset
if {![comes_from [$seen_reset getNet] $rst_q]} {
  utl::error FLW 608 "[$seen_gate getName]/[[$seen_reset getMTerm] getName] is not ~rst_q, so the reset tap is not found."
}
set status0 [register u_event_counters.status\[0\]]
set status1 [register u_event_counters.status\[1\]]
set status_gate [d_gate $status0 NOR2* "status reset"]
set status_reset ""
foreach term [gate_inputs $status_gate] {
  if {[comes_from [$term getNet] $rst_q]} {
    set status_reset $term
  }
}
if {$status_reset eq ""} {
  utl::error FLW 609 "[$status_gate getName] has no ~rst_q input, so the status reset tap is not found."
}
set status_point [mean_point [list $status0 $status1]]
set flop_d [pick flop $status_point u_event_counters.status\[0..1\]]
set flop_c [pick flop $status_point u_event_counters.status\[0..1\]]
set seen_nor [pick nor2 [inst_point [lindex $flop_c 0]] [[lindex $flop_c 0] getName]]

# The credit stall is the AND of the two inputs of event_q[4]'s AND3 that
# do not come from CTRL.COUNT_EN.
set event4 [register u_event_counters.event_q\[4\]]
set ctrl1 [register u_axi_lite_regs.ctrl\[1\]]
set event_gate [d_gate $event4 AND3* "credit stall"]
set stall_terms {}
foreach term [gate_inputs $event_gate] {
  if {![cone_has [$term getNet] $ctrl1 4]} {
    lappend stall_terms $term
  }
}
if {[llength $stall_terms] != 2} {
  utl::error FLW 610 "[$event_gate getName] has [llength $stall_terms] inputs besides the count enable, so the credit stall taps are not found."
}
set flop_d_point [inst_point [lindex $flop_d 0]]
set command_inverter [pick inv $flop_d_point [[lindex $flop_d 0] getName]]
set keep_gate [pick aoi21 $flop_d_point [[lindex $flop_d 0] getName]]
set set_gate [pick aoi22 $flop_d_point [[lindex $flop_d 0] getName]]
set status_nor [pick nor2 $flop_d_point [[lindex $flop_d 0] getName]]

# READ DATA BIT 2
# The gate before axi_rdata[2]'s hold buffers is AOI21(~read_full, QN, B)
# with B low for a one. A spare AOI22 takes its place with B2 low for a
# read of STATUS with status[2] set.
set rdata2 [register u_axi_lite_regs.axi_rdata\[2\]]
set read_gate [d_gate $rdata2 AOI21* "read data"]
set read_own [lmap pin {A1 A2} {if {[comes_from [[$read_gate findITerm $pin] getNet] $rdata2]} {set pin} else continue}]
if {[llength $read_own] != 1} {
  utl::error FLW 611 "[$read_gate getName] has no A input from axi_rdata\[2\]'s QN, so it is not the hold mux."
}

# READ ADDRESS DECODE
# The address is evaluated over all 4,096 values of read_address[11:0], as
# bit vectors, on the nets that join status[0] and status[1] into the read
# mux. The decode of 0x004 is taken as the fewest of those nets whose AND
# gives it exactly.
set address_bits 12
set all_ones [expr {(1 << (1 << $address_bits)) - 1}]
set values {}
for {set bit 0} {$bit < $address_bits} {incr bit} {
  set vector 0
  for {set address 0} {$address < (1 << $address_bits)} {incr address} {
    if {($address >> $bit) & 1} {
      set vector [expr {$vector | (1 << $address)}]
    }
  }
  set register [register u_axi_lite_regs.read_address\[$bit\]]
  dict set values [[[$register findITerm QN] getNet] getName] [expr {$all_ones ^ $vector}]
}

proc fold {operator vectors} {
  set result [lindex $vectors 0]
  foreach vector [lrange $vectors 1 end] {
    set result [expr "\$result $operator \$vector"]
  }
  return $result
}

# Value of a combinational cell from its ASAP7 name: INV, BUF, AND/OR/NAND/NOR
# of n inputs, and the AO/OA families with a digit for each group's size
proc cell_value {master inputs} {
  set ones $::all_ones
  if {[regexp {^INV} $master]} {
    return [expr {$ones ^ [dict get $inputs A]}]
  }
  if {[regexp {^(BUF|HB)} $master]} {
    return [dict get $inputs A]
  }
  if {[regexp {^(N?)(AND|OR)(\d)x} $master - invert kind size]} {
    set vectors [lmap pin [lrange {A B C D E} 0 [expr {$size - 1}]] {dict get $inputs $pin}]
    set result [fold [expr {$kind eq "AND" ? "&" : "|"}] $vectors]
    return [expr {$invert eq "N" ? $ones ^ $result : $result}]
  }
  if {[regexp {^(AO|OA)(I?)(\d+)x} $master - kind invert sizes]} {
    set inner [expr {$kind eq "AO" ? "&" : "|"}]
    set outer [expr {$kind eq "AO" ? "|" : "&"}]
    set groups {}
    foreach size [split $sizes ""] letter {A B C D} {
      if {$size eq ""} {
        break
      }
      set pins [expr {$size == 1 ? $letter : [lmap index [lrange {1 2 3 4} 0 [expr {$size - 1}]] {string cat $letter $index}]}]
      lappend groups [fold $inner [lmap pin $pins {dict get $inputs $pin}]]
    }
    set result [fold $outer $groups]
    return [expr {$invert eq "I" ? $ones ^ $result : $result}]
  }
  return ""
}

# A net's value over the read address, or "" where it depends on anything else
set memo {}
proc address_value {net depth} {
  set name [$net getName]
  if {[dict exists $::values $name]} {
    return [dict get $::values $name]
  }
  if {[dict exists $::memo $name]} {
    return [dict get $::memo $name]
  }
  set result ""
  set driver [net_driver $net]
  if {$depth > 0 && $driver ne "" && ![is_flop [$driver getInst]]} {
    set inputs {}
    foreach term [gate_inputs [$driver getInst]] {
      set value [address_value [$term getNet] [expr {$depth - 1}]]
      if {$value eq ""} {
        set inputs ""
        break
      }
      dict set inputs [[$term getMTerm] getName] $value
    }
    if {$inputs ne ""} {
      set result [cell_value [master_of $driver] $inputs]
    }
  }
  dict set ::memo $name $result
  return $result
}

# Gates on the paths from a register's QN to a net, with the depth bounded
set paths {}
proc path_gates {net target depth} {
  if {$net eq $target} {
    return [list 1 {}]
  }
  if {$depth == 0} {
    return [list 0 {}]
  }
  set key [list [$net getName] [$target getName] $depth]
  if {[dict exists $::paths $key]} {
    return [dict get $::paths $key]
  }
  set reaches 0
  set gates {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[is_flop $inst]} {
      continue
    }
    set output [[$inst getFirstOutput] getNet]
    if {$output eq "NULL"} {
      continue
    }
    lassign [path_gates $output $target [expr {$depth - 1}]] hit below
    if {$hit} {
      set reaches 1
      lappend gates $inst {*}$below
    }
  }
  dict set ::paths $key [list $reaches [lsort -unique $gates]]
  return [dict get $::paths $key]
}

set read_point [inst_point $read_gate]
set literals {}
foreach bit {0 1} {
  set status [register u_event_counters.status\[$bit\]]
  set rdata [register u_axi_lite_regs.axi_rdata\[$bit\]]
  lassign [path_gates [[$status findITerm QN] getNet] [[$rdata findITerm D] getNet] 16] hit gates
  if {!$hit} {
    utl::error FLW 612 "status\[$bit\] reaches axi_rdata\[$bit\]/D through no gates of the layout."
  }
  set path_nets [lmap gate $gates {[$gate getFirstOutput] getNet}]
  foreach gate $gates {
    foreach term [gate_inputs $gate] {
      set net [$term getNet]
      if {$net in $path_nets} {
        continue
      }
      set value [address_value $net 12]
      if {$value ne ""} {
        dict set literals [$net getName] $value
      }
    }
  }
}
set select [expr {1 << 0x004}]

# Spares that a decode needs: NOR2 pairs of the nets low at 0x004, status[2]'s
# QN among them, an inverter for an odd one, and one NAND2 of two high terms
proc decode_cost {lows highs} {
  set pairs [expr {([llength $lows] + 1) / 2}]
  if {[llength $highs] + $pairs != 2} {
    return ""
  }
  return [expr {$pairs + 1}]
}

set decode ""
set names [dict keys $literals]
set combinations [lmap name $names {list $name}]
foreach first $names {
  foreach second $names {
    if {[string compare $second $first] > 0} {
      lappend combinations [list $first $second]
      foreach third $names {
        if {[string compare $third $second] > 0} {
          lappend combinations [list $first $second $third]
        }
      }
    }
  }
}
foreach combination $combinations {
  set product $all_ones
  set lows {}
  set highs {}
  foreach name $combination {
    set value [dict get $literals $name]
    if {($select & $value) == 0} {
      set product [expr {$product & ($all_ones ^ $value)}]
      lappend lows $name
    } elseif {($select & ($all_ones ^ $value)) == 0} {
      set product [expr {$product & $value}]
      lappend highs $name
    } else {
      set product -1
      break
    }
  }
  if {$product != $select} {
    continue
  }
  set cost [decode_cost [concat $lows STATUS2] $highs]
  if {$cost eq ""} {
    continue
  }
  set reach 0.0
  foreach name $combination {
    set reach [expr {$reach + [distance [inst_point [[net_driver [$block findNet $name]] getInst]] $read_point]}]
  }
  if {$decode eq "" || $cost < [lindex $decode 0] || $cost == [lindex $decode 0] && $reach < [lindex $decode 1]} {
    set decode [list $cost $reach $lows $highs]
  }
}
if {$decode eq ""} {
  utl::error FLW 613 "No nets on the status\[0\] and status\[1\] read paths decode read_address 0x004 with the spares allowed."
}
lassign $decode - - decode_lows decode_highs

# DECODE SPARES
# NOR2 pairs of the low nets, status[2]'s QN among them, an inverter for an
# odd one, then a NAND2 of the two high terms
set highs [lmap name $decode_highs {tap [$block findNet $name] "read address decode, high at 0x004"}]
set lows [lmap name $decode_lows {tap [$block findNet $name] "read address decode, low at 0x004"}]
# status[2]'s QN also drives its own island's gates and its scan successor,
# so the read multiplexer, about 60 um away, takes it through a spare buffer
# of that island. Wired directly, the net read 328 ps of slew at SS (run
# rel-7ee72f0).
set status_buffer [pick buf [inst_point [lindex $flop_d 0]] [[lindex $flop_d 0] getName]]
lappend lows credit_stall_status_far
set decode_gates {}
set index 0
while {[llength $lows] > 1} {
  lappend decode_gates [list [pick nor2 $read_point [$read_gate getName]] \
    [dict create a [lindex $lows 0] b [lindex $lows 1]] credit_stall_decode$index]
  set lows [lrange $lows 2 end]
  lappend highs credit_stall_decode$index
  incr index
}
if {[llength $lows]} {
  lappend decode_gates [list [pick inv $read_point [$read_gate getName]] [dict create a [lindex $lows 0]] credit_stall_decode$index]
  lappend highs credit_stall_decode$index
}
set read_nand [pick nand2 $read_point [$read_gate getName]]
set read_mux [pick aoi22 $read_point [$read_gate getName]]
set read_b [lindex [lmap pin {A1 A2} {if {$pin ni $read_own} {set pin} else continue}] 0]
set read_inputs [dict create \
  a1 [tap [[$read_gate findITerm $read_b] getNet] "~read_full, axi_rdata\[2\] AOI21"] \
  a2 [tap [[$read_gate findITerm [lindex $read_own 0]] getNet] "axi_rdata\[2\] QN, axi_rdata\[2\] AOI21"] \
  b1 [tap [[$read_gate findITerm B] getNet] "read value, axi_rdata\[2\] AOI21"] b2 credit_stall_read]
set read_output [$read_gate getFirstOutput]
set read_pin [[$read_output getMTerm] getName]
set read_net [[$read_output getNet] getName]

set write_inputs [dict create a [qn_net $flop_a] b [tap [$take_nor getNet] "data_take, write_data\[0\] hold NOR2"]]
set write_mux_inputs [dict create a1 credit_stall_wdata a2 [tap $take_ao "data_take, write_data\[0\] AO21"] \
  b1 credit_stall_write_hold b2 credit_stall_write_hold]
set command_inputs [dict create a [qn_net $flop_a] b [tap [$status_write getNet] "status write, status_clear_command\[0\] NOR2"]]
set seen_inputs [dict create a [qn_net $flop_b] b [tap [$seen_reset getNet] "~rst_q, status_clear_seen\[0\] NOR2"]]
lassign $stall_terms stall_a stall_b
set set_inputs [dict create a1 [tap [$stall_a getNet] "credit stall, event_q\[4\] AND3"] \
  a2 [tap [$stall_b getNet] "credit stall, event_q\[4\] AND3"] b1 credit_stall_keep b2 credit_stall_keep]
set status_inputs [dict create a [tap [$status_reset getNet] "~rst_q, status\[0\] NOR2"] b credit_stall_held]
set wdata_net [tap [$wdata_port getNet] "axi_wdata\[2\] port"]

# HOLD DELAY
# The spare flops hang on a clock branch of their own, which reaches them
# later than the registers that feed them, so a short path into a new flop
# can miss hold at FF. Such a flop gets delay stages ahead of its D, a spare
# buffer or else an inverter pair of the nearest island, until it meets the
# route stage's margin for register inputs.
set hold_floor 18.0   ;# ps at FF
set stage_limit 4
set flop_names [dict create [lindex $flop_a 0] write [lindex $flop_b 0] command [lindex $flop_c 0] seen [lindex $flop_d 0] status]
set stages {}

proc pick_stage {flop} {
  set point [inst_point $flop]
  set best {}
  dict for {island xy} $::island_centre {
    set island_distance [distance $xy $point]
    if {$best ne "" && $island_distance >= [lindex $best 1]} {
      continue
    }
    set buffers [lmap inst [dict get $::islands $island] {
      if {[regexp "^spare_${island}_buf_\\d+\$" [$inst getName]] && [spare_free $inst]} {set inst} else continue
    }]
    set inverters [lmap inst [dict get $::islands $island] {
      if {[regexp "^spare_${island}_inv_\\d+\$" [$inst getName]] && [spare_free $inst]} {set inst} else continue
    }]
    set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
    if {[llength $buffers]} {
      set best [list [lrange [lsort -command $by_name $buffers] 0 0] $island_distance]
    } elseif {[llength $inverters] >= 2} {
      set best [list [lrange [lsort -command $by_name $inverters] 0 1] $island_distance]
    }
  }
  if {$best eq ""} {
    return {}
  }
  foreach spare [lindex $best 0] {
    dict set ::used [$spare getName] 1
    lappend ::picks [list [$spare getName] [regsub {^spare_(i\d+)_.*} [$spare getName] {\1}] \
      [distance [inst_point $spare] $point] "hold delay, [$flop getName]"]
  }
  return [lindex $best 0]
}

# Lines that take a flop's D from a net through its delay stages
proc flop_input {spare net} {
  set flop [lindex $spare 0]
  set name [dict get $::flop_names $flop]
  set lines {}
  if {[dict exists $::stages $flop]} {
    lappend lines "# hold delay ahead of [$flop getName], whose clock comes late"
  }
  set count 0
  foreach stage [expr {[dict exists $::stages $flop] ? [dict get $::stages $flop] : {}}] {
    foreach cell $stage {
      set next credit_stall_${name}_delay$count
      lappend lines "eco_new_net $next" "eco_disconnect [$cell getName] A" "eco_connect [$cell getName] A {$net}" \
        "eco_connect [$cell getName] Y $next"
      set net $next
      incr count
    }
  }
  lappend lines "eco_disconnect [$flop getName] D" "eco_connect [$flop getName] D {$net}"
  return $lines
}

# CHANGE FILE
proc change_lines {} {
  global flop_a flop_b flop_c flop_d
  set lines {}
  lappend lines "# WRITE DATA BIT 2, u_axi_lite_regs.write_data\[2\]"
  lappend lines "eco_new_net credit_stall_wdata" "eco_new_net credit_stall_write_hold" "eco_new_net credit_stall_write_next"
  lappend lines {*}[wire $::wdata_buffer [dict create a $::wdata_net] credit_stall_wdata]
  lappend lines {*}[wire $::write_nor $::write_inputs credit_stall_write_hold]
  lappend lines {*}[wire $::write_mux $::write_mux_inputs credit_stall_write_next]
  lappend lines {*}[flop_input $flop_a credit_stall_write_next] ""

  lappend lines "# STATUS CLEAR COMMAND BIT 2, u_axi_lite_regs.status_clear_command\[2\]"
  lappend lines "eco_new_net credit_stall_command_next"
  lappend lines {*}[wire $::command_nor $::command_inputs credit_stall_command_next]
  lappend lines {*}[flop_input $flop_b credit_stall_command_next] ""

  lappend lines "# STATUS CLEAR SEEN BIT 2, u_event_counters.status_clear_seen\[2\]"
  lappend lines "eco_new_net credit_stall_seen_next"
  lappend lines {*}[wire $::seen_nor $::seen_inputs credit_stall_seen_next]
  lappend lines {*}[flop_input $flop_c credit_stall_seen_next] ""

  lappend lines "# STATUS BIT 2, u_event_counters.status\[2\]"
  lappend lines "eco_new_net credit_stall_command" "eco_new_net credit_stall_keep" "eco_new_net credit_stall_held" \
    "eco_new_net credit_stall_status_next"
  lappend lines {*}[wire $::command_inverter [dict create a [qn_net $flop_b]] credit_stall_command]
  lappend lines {*}[wire $::keep_gate [dict create a1 credit_stall_command a2 [qn_net $flop_c] b [qn_net $flop_d]] credit_stall_keep]
  lappend lines {*}[wire $::set_gate $::set_inputs credit_stall_held]
  lappend lines {*}[wire $::status_nor $::status_inputs credit_stall_status_next]
  lappend lines {*}[flop_input $flop_d credit_stall_status_next] ""

  lappend lines "# READ DATA BIT 2, u_axi_lite_regs.axi_rdata\[2\] with STATUS.CREDIT_STALL at 0x004"
  lappend lines "eco_new_net credit_stall_status_far"
  lappend lines {*}[wire $::status_buffer [dict create a [qn_net $flop_d]] credit_stall_status_far]
  foreach gate $::decode_gates {
    lassign $gate spare inputs output
    lappend lines "eco_new_net $output" {*}[wire $spare $inputs $output]
  }
  lappend lines "eco_new_net credit_stall_read"
  lappend lines {*}[wire $::read_nand [dict create a [lindex $::highs 0] b [lindex $::highs 1]] credit_stall_read]
  lappend lines {*}[wire $::read_mux $::read_inputs ""]
  lappend lines "eco_disconnect {[$::read_gate getName]} $::read_pin"
  lappend lines "eco_connect [[lindex $::read_mux 0] getName] [[[[lindex $::read_mux 0] getFirstOutput] getMTerm] getName] {$::read_net}"
  return $lines
}

# The change is made here too, on a fresh global route, to time the new flops.
proc apply_lines {lines} {
  global_route -start_incremental
  foreach line $lines {
    if {$line ne "" && ![string match #* $line]} {
      eval $line
    }
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
}

proc worst_slack {pin side corner} {
  set paths [find_timing_paths -to [get_pins $pin] -path_delay $side -corner $corner]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "Inf"}]
}

# Setup slack of each tapped net as released, before the change
set tapped_slacks {}
foreach entry $tapped {
  lassign $entry name use
  set driver [net_driver [$block findNet $name]]
  set slack port
  if {$driver ne ""} {
    set slack [format %.1f [get_property [get_pins [$driver getName]] slack_max]]
  }
  lappend tapped_slacks [format "%-16s %10s  %s" $name $slack $use]
}

set slow_corner [expr {"slow" in $corner_names ? "slow" : [lindex $corner_names 0]}]
set fast_corner [expr {"fast" in $corner_names ? "fast" : [lindex $corner_names end]}]
source [file join [file dirname [info script]] .. flow scripts metal_eco.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route
apply_lines [change_lines]
for {set round 0} {$round < $stage_limit} {incr round} {
  set added {}
  foreach flop [dict keys $flop_names] {
    if {[worst_slack [$flop getName]/D min $fast_corner] >= $hold_floor} {
      continue
    }
    set current [[[$flop findITerm D] getNet] getName]
    set stage [pick_stage $flop]
    if {![llength $stage]} {
      utl::warn FLW 614 "No spare buffer or inverter pair is left to delay [$flop getName]/D."
      continue
    }
    dict lappend stages $flop $stage
    set count [llength [concat {*}[dict get $stages $flop]]]
    set name [dict get $flop_names $flop]
    set net $current
    foreach cell $stage {
      set next credit_stall_${name}_delay[expr {$count - [llength $stage] + [lsearch $stage $cell]}]
      lappend added "eco_new_net $next" "eco_disconnect [$cell getName] A" "eco_connect [$cell getName] A {$net}" \
        "eco_connect [$cell getName] Y $next"
      set net $next
    }
    lappend added "eco_disconnect [$flop getName] D" "eco_connect [$flop getName] D {$net}"
  }
  if {![llength $added]} {
    break
  }
  apply_lines $added
}
set flop_slacks {}
foreach flop [dict keys $flop_names] {
  set pin [$flop getName]/D
  set hold [worst_slack $pin min $fast_corner]
  if {$hold < $hold_floor} {
    utl::warn FLW 615 [format "%s keeps %.1f ps of hold at %s, under the %.1f ps floor." $pin $hold $fast_corner $hold_floor]
  }
  lappend flop_slacks [list $pin [worst_slack $pin max $slow_corner] $hold]
}

set out [open $::env(ECO_OUTPUT) w]
puts $out "# Generated by scripts/eco_credit_stall_pick.tcl (make credit-stall-pick) on the global-route database."
puts $out "# Release 1.3 adds STATUS.CREDIT_STALL from spares: four flops, their next-state"
puts $out "# gates and the read data bit, each from the nearest island that has one free."
puts $out "# Sections name the register of the patched netlist that each part stands for."
puts $out ""
puts $out [join [change_lines] \n]
close $out

# REPORT
set report [list "credit stall pick, [file tail $::env(PNR_INPUT)]" "" \
  [format "%-24s %-6s %8s  %s" spare island um serves]]
foreach entry $picks {
  lassign $entry name island reach reference
  lappend report [format "%-24s %-6s %8.1f  %s" $name $island $reach $reference]
}
lappend report "" [format "%-16s %10s  %s" "tapped net" "setup ps" use] {*}$tapped_slacks
lappend report "" [format "%-24s %10s %10s" "new flop input" "setup ps" "hold ps"]
foreach entry $flop_slacks {
  lassign $entry pin setup hold
  lappend report [format "%-24s %10.1f %10.1f" $pin $setup $hold]
}
lappend report "setup at $slow_corner, hold at $fast_corner, on a global route of the changed layout"
puts [join $report \n]
if {[info exists ::env(ECO_REPORT)] && $::env(ECO_REPORT) ne ""} {
  set file [open $::env(ECO_REPORT) w]
  puts $file [join $report \n]
  close $file
}
puts "eco_credit_stall_pick: written $::env(ECO_OUTPUT)"
