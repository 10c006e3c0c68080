# Spare-cell map of one level

read_db $::env(SPARE_DATABASE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# list each spare cell with its place and the nets on its inputs
set rows {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+_\d+)_} [$inst getName] -> group]} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getMTerm] getName]:[[$iterm getNet] getName]
    }
  }
  lassign [$inst getLocation] x y
  lappend rows [list [$inst getName] $group [[$inst getMaster] getName] [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [$inst getOrient] ${group}_low ${group}_high [join $inputs " "]]
}

# add the spares of each partition, moved to its instance's place
if {[info exists ::env(SPARE_PARTITION_MAP)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SPARE_PARTITION)} {
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      error "spare map: [$inst getName] stands in [$inst getOrient], not R0"
    }
    set name [$inst getName]
    lassign [$inst getLocation] x0 y0
    set stream [open $::env(SPARE_PARTITION_MAP)]
    gets $stream header
    while {[gets $stream line] >= 0} {
      lassign [split $line ,] cell group master x y orient low high inputs
      set inputs [lmap input [split $inputs " "] {regsub {:} $input ":$name/"}]
      lappend rows [list $name/$cell $name/$group $master [expr {$x + $x0 / double($dbu)}] \
        [expr {$y + $y0 / double($dbu)}] $orient $name/$low $name/$high [join $inputs " "]]
    }
    close $stream
  }
}

# write the map
set stream [open $::env(SPARE_MAP) w]
puts $stream "instance,group,cell,x_um,y_um,orientation,tie_low_net,tie_high_net,inputs"
foreach row [lsort -index 0 $rows] {
  lassign $row name group master x y orient low high inputs
  puts $stream [format "%s,%s,%s,%.3f,%.3f,%s,%s,%s,%s" $name $group $master $x $y $orient $low $high $inputs]
}
close $stream
set groups [llength [lsort -unique [lmap row $rows {lindex $row 1}]]]
puts "spare map: $groups groups, [llength $rows] cells in $::env(SPARE_MAP)"
