# Spare-cell map of one level

read_db $::env(SPARE_DATABASE)
set block [ord::get_db_block]
set level [$block getName]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Take the cells' fanout limit from the kit's Liberty, its default_max_fanout.
if {![info exists ::env(SPARE_LIBERTY)]} {
  puts "spare map: FAIL, SPARE_LIBERTY names no Liberty file for the fanout limit"
  exit 1
}
if {[catch {open $::env(SPARE_LIBERTY)} stream]} {
  puts "spare map: FAIL, cannot read $::env(SPARE_LIBERTY) for the fanout limit"
  exit 1
}
set limits [regexp -all -inline -line {^\s*default_max_fanout\s*:\s*([^;\s]*)\s*;} [read $stream]]
close $stream
set fanout_limit [lindex $limits 1]
if {[llength $limits] != 2 || ![string is integer -strict $fanout_limit] || $fanout_limit < 1} {
  puts "spare map: FAIL, no single whole default_max_fanout in $::env(SPARE_LIBERTY)"
  exit 1
}
puts "spare map: fanout limit $fanout_limit, the default_max_fanout of $::env(SPARE_LIBERTY)"

# Read the spares that a metal change has put to use, one instance a line.
set used {}
set marked [info exists ::env(SPARE_USED)]
if {[info exists ::env(SPARE_USED)]} {
  if {[catch {open $::env(SPARE_USED)} stream]} {
    puts "spare map: FAIL, cannot read the list of used spares $::env(SPARE_USED)"
    exit 1
  }
  foreach line [split [read $stream] \n] {
    if {[string trim $line] ne ""} {
      dict set used [string trim $line] 1
    }
  }
  close $stream
  foreach name [dict keys $used] {
    set inst [$block findInst $name]
    if {![regexp {^spare_\d+_\d+_\d+$} $name] || $inst eq "NULL"} {
      puts "spare map: FAIL, $::env(SPARE_USED) names $name, which is no spare gate or flop of $level"
      exit 1
    }
  }
  puts "spare map: [dict size $used] spares listed as used in $::env(SPARE_USED)"
}

# Findings that a released level keeps, as pairs of kind and count. They are
# listed, and the level passes only while it holds exactly these.
set kinds {untied fanout listed unlisted}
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

# Count the loads of a net other than a driver pin: cell inputs and output ports.
proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    incr count [$iterm isInputSignal]
  }
  foreach bterm [$net getBTerms] {
    incr count [expr {[$bterm getIoType] eq "OUTPUT"}]
  }
  return $count
}

proc has_input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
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
  set in_use [dict exists $used [$inst getName]]
  set faults {}
  set driven {}
  foreach iterm [$inst getITerms] {
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && [tie_level $inst] ne "" && $net ne "NULL"} {
      set [tie_level $inst] [$net getName]
    }

    # A used spare's output must have a load, and an unused one none.
    if {[$iterm isOutputSignal] && [tie_level $inst] eq ""} {
      set count [expr {$net eq "NULL" ? 0 : [loads $net]}]
      if {$in_use && $count == 0} {
        lappend faults "its output [[$iterm getMTerm] getName] has no load"
      } elseif {!$in_use && $count > 0} {
        lappend findings unlisted "$pin drives [$net getName] with [expr {$count == 1 ? "a load" : "$count loads"}],\
          but [$inst getName] is not listed as used"
      } elseif {$in_use} {
        lappend driven "[[$iterm getMTerm] getName] drives [$net getName] ([expr {$count == 1 ? "1 load" : "$count loads"}])"
      }
    }
    if {![$iterm isInputSignal]} {
      continue
    }

    # A used spare's inputs must come from logic or a port, not from a tie cell.
    if {$in_use} {
      set source [expr {$net eq "NULL" ? "NULL" : [driver $net]}]
      if {$net eq "NULL"} {
        lappend faults "[[$iterm getMTerm] getName] is open"
      } elseif {$source ne "NULL" && [tie_level $source] ne ""} {
        lappend faults "[[$iterm getMTerm] getName] is still on tie net [$net getName] of [$source getName]"
      } elseif {$source eq "NULL" && ![has_input_port $net]} {
        lappend faults "[[$iterm getMTerm] getName] is on net [$net getName], which has no driver"
      } else {
        lappend inputs [[$iterm getMTerm] getName]:[$net getName]
      }
      continue
    }

    incr inputs_checked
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
  if {$in_use && [llength $faults] > 0} {
    lappend findings listed "[$inst getName] ([[$inst getMaster] getName]) is listed as used, but\
      [join $faults {, }]"
  } elseif {$in_use} {
    puts "spare map: used [$inst getName] ([[$inst getMaster] getName]), inputs [join $inputs { }],\
      [join $driven {, }]"
  }
  lassign [$inst getLocation] x y
  lappend rows [list [$inst getName] $group [[$inst getMaster] getName] [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [$inst getOrient] $low $high [join $inputs " "] \
    [expr {$in_use ? "used" : "spare"}]]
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

# Count the spares left by cell and by group. A group's centre is the mean
# place of all its cells, tie cells included, as the flow takes it for the
# farthest row that it reports.
set centres {}
set left {}
set left_count {}
set total {}
foreach row $rows {
  lassign $row name group master x y
  dict lappend centres $group [list $x $y]
  if {[string match sg13g2_tie* $master]} {
    continue
  }
  dict incr total $master
  dict incr total all
  if {![dict exists $used $name]} {
    dict set left $master $group 1
    dict set left all $group 1
    dict incr left_count $master
    dict incr left_count all
  }
}
dict for {group points} $centres {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  dict set centres $group [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Find the farthest row from a group that still holds a spare of one kind.
proc farthest_row {block dbu points} {
  set farthest 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set nearest {}
    foreach point $points {
      lassign $point x y
      set dx [expr {max(0, [$box xMin] / double($dbu) - $x, $x - [$box xMax] / double($dbu))}]
      set dy [expr {max(0, [$box yMin] / double($dbu) - $y, $y - [$box yMax] / double($dbu))}]
      set distance [expr {hypot($dx, $dy)}]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest ne {} && $nearest > $farthest} {
      set farthest $nearest
    }
  }
  return $farthest
}

foreach kind [concat all [lsort [lsearch -all -inline -not [dict keys $total] all]]] {
  if {![dict exists $left_count $kind]} {
    puts "spare map: left [format %-15s $kind] 0 of [dict get $total $kind], in no group"
    continue
  }
  set groups [dict keys [dict get $left $kind]]
  set points [lmap group $groups {dict get $centres $group}]
  puts [format "spare map: left %-15s %3d of %3d in %2d groups, farthest row %.0f um away" $kind \
    [dict get $left_count $kind] [dict get $total $kind] [llength $groups] [farthest_row $block $dbu $points]]
}
foreach group [lsort -dictionary [dict keys $centres]] {
  set members [lsearch -all -inline -index 1 -exact $rows $group]
  set spares [lsearch -all -inline -index 2 -not -regexp $members {^sg13g2_tie(lo|hi)$}]
  set taken [lmap member $spares {
    expr {[dict exists $used [lindex $member 0]] ? [lindex $member 0] : [continue]}
  }]
  lassign [dict get $centres $group] x y
  puts [format "spare group: %-12s at (%.1f, %.1f) um, %2d of %2d left%s" $group $x $y \
    [expr {[llength $spares] - [llength $taken]}] [llength $spares] \
    [expr {[llength $taken] > 0 ? ", used [join $taken {, }]" : ""}]]
}

# judge the findings against the released ones
set names [dict create untied "spare inputs not driven directly by a tie cell" \
  fanout "tie nets over the fanout limit of $fanout_limit" \
  listed "spares listed as used but not wired" unlisted "spare outputs with loads but not listed as used"]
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
    if {[lindex [split $header ,] end] eq "use"} {
      set marked 1
    }
    while {[gets $stream line] >= 0} {
      lassign [split $line ,] cell group master x y orient low high inputs use
      set inputs [lmap input [split $inputs " "] {regsub {:} $input ":$name/"}]
      lappend rows [list $name/$cell $name/$group $master [expr {$x + $x0 / double($dbu)}] \
        [expr {$y + $y0 / double($dbu)}] $orient $name/$low $name/$high [join $inputs " "] \
        [expr {$use eq "" ? "spare" : $use}]]
    }
    close $stream
  }
}

# write the map
# A map made with a list of used spares, or from a partition map made so,
# says for each cell whether it is used.
set stream [open $::env(SPARE_MAP) w]
set header "instance,group,cell,x_um,y_um,orientation,tie_low_net,tie_high_net,inputs"
puts $stream [expr {$marked ? "$header,use" : $header}]
foreach row [lsort -index 0 $rows] {
  lassign $row name group master x y orient low high inputs use
  set line [format "%s,%s,%s,%.3f,%.3f,%s,%s,%s,%s" $name $group $master $x $y $orient $low $high $inputs]
  puts $stream [expr {$marked ? "$line,$use" : $line}]
}
close $stream
set groups [llength [lsort -unique [lmap row $rows {lindex $row 1}]]]
puts "spare map: $groups groups, [llength $rows] cells in $::env(SPARE_MAP)"
