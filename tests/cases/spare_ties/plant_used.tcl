# Spare inverters wired into the logic

read_db $::env(SPARE_DATABASE)
set block [ord::get_db_block]
set group spare_0_0
set spares [list ${group}_5 planted_used_net ${group}_6 planted_unlisted_net]
foreach {name net_name} $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "sg13g2_inv_1"} {
    puts "plant: $name is no spare sg13g2_inv_1 in [$block getName]"
    exit 1
  }
}

# list the gates nearest the group, away from the clock and tie nets
lassign [[$block findInst ${group}_5] getLocation] x0 y0
set near {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]] || [string match *clk* [$inst getName]]
      || ![regexp {^sg13g2_(nand|nor|and|or|a2|o2|xor|xnor|mux)} $master]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend near [list [expr {abs($x - $x0) + abs($y - $y0)}] $inst]
}
set near [lmap entry [lsort -integer -index 0 $near] {lindex $entry 1}]

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match spare_* [$net getName]]} {
    return NULL
  }
  return $net
}

# take the nearest gate's output as the source and one input of each of the next two as loads
set source NULL
set loads {}
foreach inst $near {
  foreach iterm [$inst getITerms] {
    set net [signal_net $iterm]
    if {$net eq "NULL"} {
      continue
    }
    if {$source eq "NULL" && [$iterm isOutputSignal]} {
      set source $net
      set source_inst $inst
      break
    }
    if {$source ne "NULL" && $inst ne $source_inst && [$iterm isInputSignal] && $net ne $source} {
      lappend loads $iterm
      break
    }
  }
  if {[llength $loads] == 2} {
    break
  }
}
if {$source eq "NULL" || [llength $loads] != 2} {
  puts "plant: no source and two loads near $group"
  exit 1
}

# wire each inverter from the source to a load of its own
foreach {name net_name} $spares load $loads {
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  set input [$inst findITerm A]
  [$input getNet] setDoNotTouch 0
  $input disconnect
  $input connect $source
  set net [odb::dbNet_create $block $net_name]
  [$inst findITerm Y] connect $net
  set load_name [[$load getInst] getName]/[[$load getMTerm] getName]
  $load disconnect
  $load connect $net
  $inst setDoNotTouch 1
  puts "plant: $name from [$source getName] to $load_name on $net_name"
}
write_db $::env(SPARE_CASE)
