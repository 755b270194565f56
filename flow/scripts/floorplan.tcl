source [file join [file dirname [info script]] load.tcl]

# NETLIST CLEAN-UP
eliminate_dead_logic

# CELL AND MACRO AREA
# Flops are counted at the area of the scan flop that replaces them, because the
# outline is sized for the scan-inserted netlist.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr macro_count
    continue
  }
  set twin [$db findMaster [regsub {^DFF([HL])QN?(x[0-9]+)} [$master getName] {SDF\1\2}]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# TRIAL UTILIZATION
# Taps are estimated as one per tap distance and two end caps in every row.
# The core is the one fixed at RTL freeze (pnr_settings.tcl); this netlist's
# utilization in it is reported, and a netlist that would need another
# outline stops the stage.
set tap [$db findMaster $tap_master]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]
set rows [expr {$core_height / $grid_y}]
set tap_area_total [expr {$rows * (2 + $core_width / $tap_distance) * $tap_area}]
set trial_utilization [expr {($cell_area + $tap_area_total + $macro_area) / ($core_width * $core_height)}]

puts [format "Floorplan: cells %.0f um2, taps %.0f um2, %d macros %.0f um2" \
  $cell_area $tap_area_total $macro_count $macro_area]
puts [format "Floorplan: core %.3f x %.3f um (fixed), trial utilization %.1f%% against %.1f%% planned" \
  $core_width $core_height [expr {100.0 * $trial_utilization}] [expr {100.0 * $core_utilization}]]
if {abs($trial_utilization - $core_utilization) > 0.03} {
  utl::error FLW 310 "This netlist fills the fixed core to [format %.1f [expr {100.0 * $trial_utilization}]]%,\
    more than 3 points from the planned [expr {100.0 * $core_utilization}]%."
}

# OUTLINE
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $kit/openRoad/make_tracks.tcl

write_db $::env(PNR_OUTPUT)
