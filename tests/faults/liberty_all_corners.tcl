source flow/scripts/pnr_settings.tcl

set kit $::env(FAULT_KIT)

# LIBRARIES
# Every corner in one session, the way the views must not be written.
source $kit/liberty_suppressions.tcl
define_corners slow typical fast
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $kit/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_lef $kit/lef/$macro_master.lef
foreach {corner process} {slow SS typical TT fast FF} {
  foreach vt $vt_flavours {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
        SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
    }
  }
  read_liberty -corner $corner $kit/lib/NLDM/$macro_master.lib
}

# DESIGN
read_db $::env(FAULT_DB)
set ::clock_tree_built 0
read_sdc $::env(FAULT_SDC)
read_spef $::env(FAULT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FAULT_SDC)

# VIEW
write_timing_model -scene fast -library_name ${design_name}_FF $::env(FAULT_LIB)
