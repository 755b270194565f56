# SPARE ISLANDS
# The islands come from flow/spares/islands.txt (scripts/spare_islands.py).
# Gate inputs and flop data inputs go to the island's tie cells, filled in
# order up to the flow's fanout limit. Gates and ties are fixed (FIRM in the
# database) and dont_touch, which also refuses any later connection to them.
# Flops are fixed too, but stay free for the tree builder and the chain
# stitch, which connect their clock and scan pins later: a dont_touch flop
# stops both.
set db [ord::get_db]
set spare_tie_fanout 30
set spare_clocks [dict create clk [[$block findBTerm clk] getNet] axi_clk [[$block findBTerm axi_clk] getNet]]
set spare_scan_enable [[$block findBTerm scan_en] getNet]
set spare_power [$block findNet VDD]
set spare_ground [$block findNet VSS]
set spare_file [file join [file dirname [info script]] .. spares islands.txt]

set islands {}
set source [open $spare_file]
foreach line [split [read $source] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line island kind reach name master x y orient clock
  dict lappend islands $island [list $name $master $x $y $orient $clock]
}
close $source

set spare_count 0
dict for {island cells} $islands {
  set ties {}
  set tied {}
  set fixed {}
  foreach cell $cells {
    lassign $cell name master x y orient clock
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
      utl::error FLW 401 "Spare $name ($master) could not be created."
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    incr spare_count

    if {[string match TIE* $master]} {
      set net [odb::dbNet_create $block "${name}_net"]
      [$inst findITerm L] connect $net
      lappend ties $net
      lappend fixed $inst
    } elseif {[string match SDFH* $master]} {
      set loop [odb::dbNet_create $block "${name}_qn"]
      [$inst findITerm QN] connect $loop
      [$inst findITerm SI] connect $loop
      [$inst findITerm SE] connect $spare_scan_enable
      [$inst findITerm CLK] connect [dict get $spare_clocks $clock]
      lappend tied [$inst findITerm D]
    } else {
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          lappend tied $term
        }
      }
      lappend fixed $inst
    }
  }
  if {[llength $tied] > [llength $ties] * $spare_tie_fanout} {
    utl::error FLW 402 "Island $island has [llength $tied] tied inputs for [llength $ties] tie cells."
  }
  set index 0
  foreach term $tied {
    $term connect [lindex $ties [expr {$index / $spare_tie_fanout}]]
    incr index
  }
  foreach net $ties {
    $net setDoNotTouch 1
  }

  # Supplies before dont_touch, which would keep global_connect off them
  foreach cell $cells {
    foreach term [[$block findInst [lindex $cell 0]] getITerms] {
      switch [$term getSigType] {
        POWER {$term connect $spare_power}
        GROUND {$term connect $spare_ground}
      }
    }
  }
  foreach inst $fixed {
    $inst setDoNotTouch 1
  }
}
puts "spares: $spare_count cells in [dict size $islands] islands"
