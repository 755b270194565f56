# LIBRARIES
# Same flavours and exclusions as synthesis in flow/config.mk
set design_name operand_gather
set vt_flavours {LVT RVT SLVT}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# The kit's hold cells fall under *xp*. They are freed only for the hold
# repair of the endpoints held from wb_data, which took chains of two or
# three BUFx2 (2,431 on those endpoints in trial t6). With all four freed,
# repair takes HB4xp67 (about 40 ps at FF, 0.102 um2) for every endpoint;
# with HB1xp67 and HB2xp67 alone, HB2xp67 (about 22 ps), 401 more hold
# buffers and 0.5 um2 more of their area at global route (trials t2 and t3
# of release 1.2.2). So each endpoint gets the smallest one that covers its
# need, 18.8 um2 less than HB4xp67 alone (trial t5): cell, delay at FF taken
# as its reach (ps, with a light load), area (um2).
set hold_delay_tiers {
  HB4xp67_ASAP7* 30.0 0.102
  HB3xp67_ASAP7* 22.0 0.087
  HB2xp67_ASAP7* 15.0 0.073
  HB1xp67_ASAP7*  0.0 0.058
}
set macro_master fakeram_256x64

# FLOORPLAN
# The outline was fixed at RTL freeze: the core was sized from the synthesized
# netlist at 53% utilization and an aspect of 1.5, and snapped to the site and
# row grid. The floorplan stage reports the utilization that each netlist
# reaches in it, but no longer sizes the core.
set core_utilization 0.53       ;# std cells with taps, plus macros, over the core
set core_aspect 1.5             ;# width over height
set core_width 217.836          ;# um, 2,017 sites of 0.108 um
set core_height 145.26          ;# um, 538 rows of 0.27 um
set die_margin 2.16             ;# pin ring between core and die edge
set grid_x 0.108                ;# site width and M1/M3 pitch in common
set grid_y 0.27                 ;# row height
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# MACROS
set macro_west_room 8.1         ;# rows west of bank 0 for the writeback registers
set macro_channel 10.0          ;# shared pin channel between facing banks
set macro_halo 1.08             ;# rows cut on every side of a macro
set mouth_depth 6.48            ;# band strip kept sparse in front of each channel

# PINS
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_depth 0.2
set north_pin_pitch 0.5
set south_pin_pitch 1.0

# POWER
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set mesh_width 2.0              ;# M8 and M9, the widest strap the deck allows
set mesh_spacing 1.0
set mesh_pitch 6.0
set mesh_offset 2.0
set stack_cut_pitch {0.08 0.08} ;# M5 to M8 via stack, V6 spacing
set stack_rows 3               ;# cuts a stack, so that M6 loses few tracks
set mesh_cut_pitch {0.114 0.114};# M8 to M9

# PLACEMENT
set place_density 0.60

# GLOBAL ROUTE
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25
