# CHANGE FILE COMMANDS
# A change file under eco/ reconnects pins of cells that are already placed,
# spare cells (spare_*) among them. It never makes, removes, moves or resizes
# an instance, and the stage fails if one of them changed.

proc eco_pin {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "metal eco: $inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    error "metal eco: $inst_name/$pin_name is a supply pin"
  }
  return $iterm
}

# Spares and their tie nets are dont_touch, which refuses any connection, so
# the flags are lifted for the one change and set again.
proc eco_unlocked {objects body} {
  set locked [lmap object $objects {if {[$object isDoNotTouch]} {set object} else continue}]
  foreach object $locked {
    $object setDoNotTouch 0
  }
  uplevel 1 $body
  foreach object $locked {
    $object setDoNotTouch 1
  }
}

proc eco_disconnect {inst_name pin_name} {
  set iterm [eco_pin $inst_name $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "metal eco: $inst_name/$pin_name is not connected"
  }
  eco_unlocked [list [$iterm getInst] $net] {
    $iterm disconnect
  }
  puts "eco_disconnect $inst_name/$pin_name from [$net getName]"
}

# The pin must be free, so that every change of net is written out as a
# disconnect first.
proc eco_connect {inst_name pin_name net_name} {
  set iterm [eco_pin $inst_name $pin_name]
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "metal eco: no net $net_name (eco_new_net makes one)"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "metal eco: $net_name is a supply or special net"
  }
  set current [$iterm getNet]
  if {$current ne "NULL"} {
    error "metal eco: $inst_name/$pin_name is on [$current getName], disconnect it first"
  }
  eco_unlocked [list [$iterm getInst] $net] {
    $iterm connect $net
  }
  puts "eco_connect $inst_name/$pin_name to $net_name"
}

proc eco_new_net {net_name} {
  set block [ord::get_db_block]
  if {[$block findNet $net_name] ne "NULL"} {
    error "metal eco: net $net_name exists already"
  }
  odb::dbNet_create $block $net_name
  puts "eco_new_net $net_name"
}
