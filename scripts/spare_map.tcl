# Spare-cell map of one level

read_db $::env(SPARE_DATABASE)
set block [ord::get_db_block]
set level [$block getName]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The cells' fanout limit, the default_max_fanout of the kit's Liberty
set fanout_limit 8

# Findings that a released level keeps, as pairs of kind and count. They are
# listed, and the level passes only while it holds exactly these.
set kinds {untied fanout}
set released {}
if {[info exists ::env(SPARE_RELEASED)]} {
  set released $::env(SPARE_RELEASED)
}
if {[llength $released] % 2 != 0} {
  puts "spare map: FAIL, SPARE_RELEASED must hold kind and count pairs, not '$released'"
  exit 1
}
foreach {kind count} $released {
  if {$kind ni $kinds || ![string is integer -strict $count]} {
    puts "spare map: FAIL, SPARE_RELEASED names '$kind $count', not one of $kinds with a count"
    exit 1
  }
}

proc tie_level {inst} {
  switch [[$inst getMaster] getName] {
    sg13g2_tielo { return low }
    sg13g2_tiehi { return high }
  }
  return ""
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# list each spare cell with its place, its tie nets and the nets on its inputs
set rows {}
set findings {}
set tie_nets {}
set inputs_checked 0
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+_\d+)_} [$inst getName] -> group]} {
    continue
  }
  set inputs {}
  set low ${group}_low
  set high ${group}_high
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [tie_level $inst] ne "" && [$iterm getNet] ne "NULL"} {
      set [tie_level $inst] [[$iterm getNet] getName]
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    incr inputs_checked
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend findings untied "$pin is open"
      continue
    }
    lappend inputs [[$iterm getMTerm] getName]:[$net getName]
    set source [driver $net]
    if {$source eq "NULL"} {
      lappend findings untied "$pin is on net [$net getName], which has no driver"
    } elseif {[tie_level $source] eq ""} {
      lappend findings untied "$pin is on net [$net getName], driven by [$source getName]\
        ([[$source getMaster] getName]), not by a tie cell"
    } else {
      dict set tie_nets [$net getName] $net
      set [tie_level $source] [$net getName]
    }
  }
  lassign [$inst getLocation] x y
  lappend rows [list [$inst getName] $group [[$inst getMaster] getName] [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [$inst getOrient] $low $high [join $inputs " "]]
}
if {[llength $rows] == 0} {
  puts "spare map: FAIL, no spare cell in $level"
  exit 1
}

# hold each tie net to the fanout limit
dict for {name net} $tie_nets {
  set pins 0
  foreach iterm [$net getITerms] {
    incr pins [$iterm isInputSignal]
  }
  if {$pins > $fanout_limit} {
    lappend findings fanout "tie net $name holds $pins pins, over the fanout limit of $fanout_limit"
  }
}
set cells [llength [lsearch -all -index 2 -not -regexp $rows {^sg13g2_tie(lo|hi)$}]]
puts "spare map: $level has $cells spare cells with $inputs_checked inputs on [dict size $tie_nets] tie nets"

# judge the findings against the released ones
set names [dict create untied "spare inputs not driven directly by a tie cell" \
  fanout "tie nets over the fanout limit of $fanout_limit"]
set counts {}
set expected {}
foreach kind $kinds {
  dict set counts $kind 0
  dict set expected $kind [expr {[dict exists $released $kind] ? [dict get $released $kind] : 0}]
}
foreach {kind text} $findings {
  dict incr counts $kind
}
set summary {}
foreach kind $kinds {
  if {[dict get $counts $kind] > 0} {
    lappend summary "[dict get $counts $kind] [dict get $names $kind]"
  }
}
if {$counts ne $expected} {
  foreach {kind text} $findings {
    puts "spare map: FAIL $kind $text"
  }
  set held [expr {[llength $summary] > 0 ? [join $summary {, }] : "no finding"}]
  set listed [expr {[llength $released] > 0 ? ", against the released list ($released)" : ""}]
  puts "spare map: FAIL, $level holds $held$listed"
  exit 1
}
if {[llength $findings] > 0} {
  foreach {kind text} $findings {
    puts "spare map: KNOWN $kind $text"
  }
  puts "spare map: KNOWN, $level was released with [join $summary {, }], listed above and not passed"
} else {
  puts "spare map: PASS, every spare input of $level is driven directly by a tie cell of at most $fanout_limit pins"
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
