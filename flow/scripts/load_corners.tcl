source [file join [file dirname [info script]] pnr_settings.tcl]

set_thread_count $::env(PNR_THREADS)
set kit $::env(PNR_KIT)

# LIBRARIES
# Setup is repaired at SS and hold at SS and FF. The RAM has only its typical
# view, which both corners read, with the SDC's derate on it. PNR_CORNERS may
# name one corner, for a session that times ports as sign-off does: with two
# corners loaded, the SDC's reference register for the port budgets is the
# one nearest the mean at both, not the one nearest at each. The typical
# corner (TT) is loaded only alone, for reports.
set corner_names [expr {[info exists ::env(PNR_CORNERS)] ? $::env(PNR_CORNERS) : {slow fast}}]
source $kit/liberty_suppressions.tcl
define_corners {*}$corner_names
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $kit/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_lef $kit/lef/$macro_master.lef
foreach {corner process} {slow SS fast FF typical TT} {
  if {$corner ni $corner_names} {
    continue
  }
  foreach vt $vt_flavours {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
        SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
    }
  }
  read_liberty -corner $corner $kit/lib/NLDM/$macro_master.lib
}

# DESIGN
read_db $::env(PNR_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_sdc $::env(PNR_SDC)
source $kit/setRC.tcl
set_dont_use $dont_use_cells

# The SDC sets the port budgets from the registers' mean clock arrival, which
# it measures when it is read. A stage that times the built tree reads it
# first with ideal clocks (::clock_tree_built 0) and again here, once its
# parasitics are in place: read before them, the budgets counted from another
# reference register than sign-off's (12 ps apart at SS on scan_in[7] in run
# 2cadb20).
proc reread_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(PNR_SDC)
}

# Worst setup and hold slack at each corner, to the log and a summary file
proc report_corners {file} {
  set summary [open $file w]
  foreach corner $::corner_names {
    foreach side {max min} {
      set worst Inf
      foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
      set line [format "worst_%s_slack_%s_ps %.1f" [expr {$side eq "max" ? "setup" : "hold"}] $corner $worst]
      puts $line
      puts $summary $line
    }
  }
  puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
  puts $summary [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
  close $summary
}

# Hold repair of the endpoints held from wb_data, tier by tier from the
# largest hold cell down: a tier takes the endpoints still short of the
# margin less its reach, so that an endpoint needing more than the next
# smaller cell gives gets this one. Only the tier's cell is freed; the last
# tier brings every endpoint to the margin. Other endpoints must be masked
# by the caller. Extra arguments go to repair_timing.
proc repair_writeback_hold {margin args} {
  foreach {cell reach area} $::hold_delay_tiers {
    unset_dont_use $cell
    repair_timing -hold -hold_margin [expr {$margin - $reach}] {*}$args
    set_dont_use $cell
  }
}
