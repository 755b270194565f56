source [file join [file dirname [info script]] pnr_settings.tcl]

set kit $::env(PNR_KIT)
set process $::env(VIEW_CORNER)
source $kit/liberty_suppressions.tcl
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $kit/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
      SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
  }
}
read_lef $kit/lef/$macro_master.lef
read_liberty $kit/lib/NLDM/$macro_master.lib

# DESIGN
read_db $::env(PNR_INPUT)
read_sdc $::env(PNR_SDC)
read_spef [file rootname $::env(PNR_INPUT)].spef
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)

# EDGES
# Each data input's rising and falling edge with the SDC's driving cell on
# the pin's own load, written as set_input_transition for the model.
set sink [open $::env(EDGES_OUTPUT) w]
foreach port [get_ports -filter "direction==input" *] {
  set name [get_full_name $port]
  if {$name in {clk axi_clk}} {
    continue
  }
  set pin [sta::get_port_pin $port]
  foreach edge {rise fall} {
    puts $sink [format "set_input_transition -%s %.2f \[get_ports {%s}\]" $edge \
      [get_property $pin slew_max_$edge] $name]
  }
}
close $sink
