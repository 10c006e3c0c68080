# Top wire length by net class

read_db $::env(WIRE_DATABASE)
source flow/common.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "wire classes: [$block getName] from $::env(WIRE_DATABASE)"

# Take the units of the top's fences in release 1.1 for both releases, so
# that a class holds the same logic in each.
set units [assign_units {
  column0 {g_zero_suppress?0?.*} column1 {g_zero_suppress?1?.*}
  column2 {g_zero_suppress?2?.*} column3 {g_zero_suppress?3?.*}
  packer {u_packer.* u_mbist.* u_reset_sync.* u_ring_ends.*}
  readout {u_readout_fifo.* u_readout_port.*} other {*}
}]

proc unit_of {inst} {
  global units
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [expr {[$master getName] eq "tcf_lane" ? "lane" : "fifo"}]
  }
  if {[dict exists $units [$inst getName]]} {
    return [dict get $units [$inst getName]]
  }
  return other
}

proc value_of {entries key default} {
  if {[dict exists $entries $key]} {
    return [dict get $entries $key]
  }
  return $default
}

proc find_root {net} {
  global parent
  while {[dict get $parent $net] ne $net} {
    set net [dict get $parent $net]
  }
  return $net
}

# Join the nets on either side of every buffer, inverter and delay cell
# outside the clock tree into one logical net. A wire that repair cut into
# repeated pieces, or that a port buffer or hold buffer splits, then counts
# once, with the span of its real pins.
set parent {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set parent [$net getName] [$net getName]
  }
}
set repeaters {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
    continue
  }
  set sides {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$net getSigType] eq "SIGNAL"} {
      lappend sides [$net getName]
    }
  }
  if {[llength $sides] != 2} {
    continue
  }
  dict set repeaters [$inst getName] 1
  set first [find_root [lindex $sides 0]]
  set second [find_root [lindex $sides 1]]
  if {$first ne $second} {
    dict set parent $second $first
  }
}
puts "wire classes: [dict size $repeaters] buffers, inverters and delay cells joined into logical nets"

# gather each logical net's wire, ports, pin places and units
set logical {}
set total 0.0
foreach net [$block getNets] {
  if {![dict exists $parent [$net getName]]} {
    continue
  }
  set root [find_root [$net getName]]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
  set total [expr {$total + $length}]
  dict update logical $root entry {
    dict incr entry nets
    dict set entry wire [expr {[value_of $entry wire 0.0] + $length}]
    if {[$net getSigType] eq "CLOCK"} {
      dict set entry clock 1
    }
    foreach bterm [$net getBTerms] {
      dict lappend entry ports [$bterm getName]
      set box [$bterm getBBox]
      dict lappend entry points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      dict set entry units port 1
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $repeaters [$inst getName]]} {
        if {[$iterm isOutputSignal]} {
          dict incr entry repeaters
        }
        continue
      }
      if {!([$iterm isInputSignal] || [$iterm isOutputSignal]) || [[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      dict lappend entry points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      dict set entry units [unit_of $inst] 1
    }
  }
}
if {$total <= 0.0} {
  puts "wire classes: FAIL, no routed wire in $::env(WIRE_DATABASE)"
  exit 1
}

# Class each logical net, first match wins: the clock tree, the readout
# pins, a span over 800 um (the wires that the routing stage of release 1.1
# repeats), the packer's fence block alone, and the rest.
set long_wire 800.0
set classes {clock readout long packer rest}
set sums {}
set widest {}
dict for {root entry} $logical {
  set span 0.0
  if {[dict exists $entry points]} {
    set xs [lmap point [dict get $entry points] {lindex $point 0}]
    set ys [lmap point [dict get $entry points] {lindex $point 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  set owners [lsort [dict keys [value_of $entry units {}]]]
  set ports [value_of $entry ports {}]
  if {[dict exists $entry clock]} {
    set class clock
  } elseif {[lsearch -glob $ports rd_*] >= 0} {
    set class readout
  } elseif {$span > $long_wire} {
    set class long
  } elseif {$owners eq "packer"} {
    set class packer
  } else {
    set class rest
  }
  set figures [list 1 [dict get $entry nets] [value_of $entry repeaters 0] [dict get $entry wire] $span]
  foreach key [list $class [expr {$class eq "long" ? "long [join $owners +]" : ""}]] {
    if {$key eq ""} {
      continue
    }
    set sum [value_of $sums $key {0 0 0 0.0 0.0}]
    dict set sums $key [lmap a $sum b $figures {expr {$a + $b}}]
  }
  if {$class eq "long" && $span > [lindex [value_of $widest [join $owners +] {{} 0.0}] 1]} {
    dict set widest [join $owners +] [list $root $span]
  }
}

# report and write the classes, then the links of the long class
set stream [open $::env(WIRE_CLASSES) w]
puts $stream "class,units,logical_nets,nets,buffers,wire_um,span_um"
puts "wire classes: class     logical nets     nets    buffers   wire (m)  share"
foreach class $classes {
  lassign [value_of $sums $class {0 0 0 0.0 0.0}] count nets driven wire span
  puts [format "wire classes: %-8s %13d %8d %10d %10.3f %5.1f%%" $class $count $nets $driven \
    [expr {$wire / 1e6}] [expr {100.0 * $wire / $total}]]
  puts $stream [format "%s,all,%d,%d,%d,%.0f,%.0f" $class $count $nets $driven $wire $span]
}
puts [format "wire classes: total %30.3f m" [expr {$total / 1e6}]]
puts "wire classes: long wires by the units that they join, with the widest of each (links of 5 mm or more)"
set long_links {}
dict for {key sum} $sums {
  if {[string match "long *" $key]} {
    lappend long_links [list [lindex $key 1] {*}$sum]
  }
}
foreach link [lsort -real -decreasing -index 4 $long_links] {
  lassign $link owners count nets driven wire span
  if {$wire >= 5000.0} {
    lassign [dict get $widest $owners] root reach
    puts [format "wire classes:   %7.3f m, spans %7.3f m, %4d nets, %5d buffers: %s (widest %s, %.0f um)" \
      [expr {$wire / 1e6}] [expr {$span / 1e6}] $count $driven $owners $root $reach]
  }
  puts $stream [format "long,%s,%d,%d,%d,%.0f,%.0f" $owners $count $nets $driven $wire $span]
}
close $stream
puts "wire classes: wrote $::env(WIRE_CLASSES)"
