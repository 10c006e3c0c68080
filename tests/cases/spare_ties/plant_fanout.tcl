# Spare group planted on one tie-low net over the fanout limit

read_db $::env(SPARE_DATABASE)
set block [ord::get_db_block]

# join the parted tie-low nets of the first group back onto its own
set group spare_0_0
set low [$block findNet ${group}_low]
if {$low eq "NULL"} {
  puts "plant: no net ${group}_low in [$block getName]"
  exit 1
}
set moved 0
$low setDoNotTouch 0
foreach net [$block getNets] {
  if {![regexp "^${group}_low\\d+$" [$net getName]]} {
    continue
  }
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $low
    $inst setDoNotTouch $kept
    incr moved
  }
}
puts "plant: $moved pins of ${group}'s parted tie-low nets moved onto [$low getName], [llength [$low getITerms]] pins"
write_db $::env(SPARE_CASE)
