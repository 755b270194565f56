# The kit's message suppressions are written for openroad.
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} { suppress_msg $id }
}
source [file join [file dirname [info script]] libraries.tcl]

set kit $::env(VIEW_KIT)
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

# LIBRARIES
# One corner a session, like the views themselves.
read_kit_libraries $kit $corner

# DESIGN
# The block is either its timing model or its own netlist with its SPEF. The
# model comes as a pair: the late library for setup and the early one, whose
# clock-to-output arcs hold the earliest arrivals, for hold.
if {$::env(VIEW_MODE) eq "liberty"} {
  read_liberty -max $views/operand_gather_$corner.lib
  read_liberty -min $views/operand_gather_${corner}_early.lib
} else {
  read_verilog $::env(VIEW_NETLIST)
}
read_verilog $::env(VIEW_STANDIN)
link_design quadrant_standin
set insertion(clk) $::env(VIEW_INSERTION_CLK)
set insertion(axi_clk) $::env(VIEW_INSERTION_AXI_CLK)
read_sdc $::env(VIEW_STANDIN_SDC)

# BOUNDARY NETS
# Each block pin with the stand-in's net and the stand-in's pins and ports on
# it. The driver builds the flat run's SPEF from these.
if {$::env(VIEW_MODE) eq "liberty"} {
  foreach pin [get_pins u_gather/*] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      puts "READBACK boundary [get_property $pin name] none"
      continue
    }
    set line "READBACK boundary [get_property $pin name] [get_full_name $net]"
    foreach other [get_pins -of_objects $net] {
      if {[get_full_name $other] ne [get_full_name $pin]} {
        append line " pin [get_full_name $other] [get_property $other direction]"
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      append line " port [get_full_name $port] [get_property $port direction]"
    }
    puts $line
  }
}

# FLAT PARASITICS
# The SPEF is the block's, rewritten for the stand-in so that every net that
# crosses the boundary carries the block's wire from the stand-in's pin on.
# With read_spef -path those nets lose their parasitics, because OpenSTA keys a
# network by the top-level net.
if {$::env(VIEW_MODE) ne "liberty"} {
  read_spef $::env(VIEW_SPEF)
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  puts $annotation
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> driver]} continue
    set pin [get_pins -quiet $driver]
    set net [expr {$pin eq "" ? [get_nets -quiet $driver] : [get_nets -quiet -of_objects $pin]}]
    set loads [expr {$net eq "" || $net eq "NULL" ? 0 : [llength [sta::net_load_pins $net]]}]
    puts "READBACK unannotated $driver $loads"
  }
}

# SLACK BY PORT GROUP
# Paths into the model end at its pins, and paths into the netlist pass them.
proc worst {side pins} {
  set found {}
  foreach direction {input output} {
    set selected [get_pins -quiet $pins -filter "direction == $direction"]
    if {![llength $selected]} continue
    set key [expr {($direction eq "input" && $::env(VIEW_MODE) eq "liberty") ? "-to" : "-through"}]
    set slack Inf
    foreach path [find_timing_paths $key $selected -path_delay $side -group_path_count 1] {
      set slack [expr {min($slack, [get_property $path slack])}]
    }
    lappend found $direction $slack
  }
  return $found
}

foreach {group pins} {
  req {u_gather/req_*}
  wb {u_gather/wb_*}
  tile {u_gather/tile_*}
  axi {u_gather/axi_a* u_gather/axi_b* u_gather/axi_r[!s]* u_gather/axi_rresp* u_gather/axi_w*}
  scan {u_gather/scan_in* u_gather/scan_out*}
  reset {u_gather/rst_n u_gather/axi_rst_n}
} {
  foreach side {max min} {
    foreach {direction slack} [worst $side $pins] {
      puts [format "READBACK slack %s %s %s %s" $group $direction [expr {$side eq "max" ? "setup" : "hold"}] \
        [expr {$slack eq "Inf" ? "none" : [format %.2f $slack]}]]
    }
  }
}

# CLOCK PIN DRIVER
# The clock report times the block with a BUFx2 on each clock port. Its delay
# into the model's clock pin is needed to compare insertion delays.
if {$::env(VIEW_MODE) eq "liberty"} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {clk axi_clk}]
  foreach clock {clk axi_clk} {
    puts [format "READBACK driver %s %.2f" $clock [get_property [get_pins u_gather/$clock] arrival_max_rise]]
  }
}
puts "READBACK DONE"
