# deliberate test bug: deletes spare island i25, in the channel between the upper macros of register
# file banks 2 and 3, with its tie nets, so the register file flops around it lose their spares
set path build/operand_gather/7_eco.odb
if {[info exists ::env(FAULT_DB)]} {
  set path $::env(FAULT_DB)
}
read_db $path
set block [ord::get_db_block]

set island_cells {}
set tie_nets {}
foreach inst [$block getInsts] {
  if {[string match spare_i25_* [$inst getName]]} {
    lappend island_cells $inst
    if {[string match spare_i25_tie_* [$inst getName]]} {
      set net [[$inst findITerm L] getNet]
      if {$net ne "NULL"} {
        lappend tie_nets $net
      }
    }
  }
}
if {[llength $island_cells] == 0 || [llength $tie_nets] == 0} {
  error "spare_island_removed: no island i25 with tie cells"
}

# The spares and their tie nets are dont_touch, which also refuses their
# deletion.
foreach net $tie_nets {
  $net setDoNotTouch 0
}
foreach inst $island_cells {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net $tie_nets {
  odb::dbNet_destroy $net
}
puts "spare_island_removed: [llength $island_cells] cells and [llength $tie_nets] tie nets deleted"
write_db $path
