# deliberate test bug: moves the clock pin of the first axi_clk spare flop onto the clk tree net of a
# clk spare flop, in its own island where it has one, so that the flop is clocked from the wrong domain
set path build/operand_gather/7_eco.odb
if {[info exists ::env(FAULT_DB)]} {
  set path $::env(FAULT_DB)
}
read_db $path
set block [ord::get_db_block]

set axi_flops {}
set clk_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_i[0-9]+_axiflop_[0-9]+$} $name]} {
    lappend axi_flops $name
  } elseif {[regexp {^spare_i[0-9]+_flop_[0-9]+$} $name]} {
    lappend clk_flops $name
  }
}
if {[llength $axi_flops] == 0 || [llength $clk_flops] == 0} {
  error "spare_axi_flop_on_clk: no axi_clk spare flop, or no clk spare flop to take a clock net from"
}
set victim [lindex [lsort $axi_flops] 0]
regexp {^spare_(i[0-9]+)_} $victim -> island

# A clk spare flop of the same island, or else the first one
set donor [lindex [lsort $clk_flops] 0]
foreach name [lsort $clk_flops] {
  if {[string match spare_${island}_flop_* $name]} {
    set donor $name
    break
  }
}
set clock_net [[[$block findInst $donor] findITerm CLK] getNet]
if {$clock_net eq "NULL"} {
  error "spare_axi_flop_on_clk: $donor has no clock net"
}

# The tree's nets may be dont_touch, which refuses a new connection.
set inst [$block findInst $victim]
set pin [$inst findITerm CLK]
set old_net [$pin getNet]
set nets [list $clock_net]
set old_name "no net"
if {$old_net ne "NULL"} {
  lappend nets $old_net
  set old_name [$old_net getName]
}
set kept {}
foreach net $nets {
  lappend kept [$net isDoNotTouch]
  $net setDoNotTouch 0
}
$inst setDoNotTouch 0
$pin disconnect
$pin connect $clock_net
foreach net $nets flag $kept {
  $net setDoNotTouch $flag
}
puts "spare_axi_flop_on_clk: $victim/CLK moved from $old_name to [$clock_net getName] ($donor)"
write_db $path
