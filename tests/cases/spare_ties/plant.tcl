# Spare flop planted behind a buffer

read_db $::env(SPARE_DATABASE)
set block [ord::get_db_block]

# take the first spare flop
set flop NULL
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_\d+_\d+$} [$inst getName]] && [string match *dfrbpq* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq "NULL"} {
  puts "plant: no spare flop in [$block getName]"
  exit 1
}

# put a buffer between its tie net and its D and CLK pins
set tie_net [[$flop findITerm D] getNet]
$tie_net setDoNotTouch 0
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] planted_tie_buffer]
lassign [$flop getLocation] x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
set net [odb::dbNet_create $block planted_tie_net]
[$buffer findITerm A] connect $tie_net
[$buffer findITerm X] connect $net
foreach pin {D CLK} {
  set iterm [$flop findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}
puts "plant: [$flop getName] D and CLK behind planted_tie_buffer on [$tie_net getName]"
write_db $::env(SPARE_CASE)
