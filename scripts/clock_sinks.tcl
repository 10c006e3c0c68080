# Clock buffers without sinks

read_db $::env(CLOCK_DATABASE)
set block [ord::get_db_block]
set ports [expr {[info exists ::env(CLOCK_PORTS)] ? $::env(CLOCK_PORTS) : "clk ring_clk"}]

# Pass a clock through buffers, inverters and clock gates; anything else is a sink.
proc passes_clock {inst} {
  expr {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Count the sinks below a net, and note every buffer that reaches none.
proc sinks_below {net} {
  global sinkless buffers seen
  set count [llength [lsearch -all -inline -not [lmap bterm [$net getBTerms] {$bterm getIoType}] INPUT]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![passes_clock $inst]} {
      incr count
      continue
    }
    if {[info exists seen([$inst getName])]} {
      continue
    }
    set seen([$inst getName]) 1
    incr buffers
    set output [output_net $inst]
    set below [expr {$output eq "NULL" ? 0 : [sinks_below $output]}]
    if {$below == 0} {
      lappend sinkless "[$inst getName] ([[$inst getMaster] getName])"
    }
    incr count $below
  }
  return $count
}

# Walk each clock from its port
set sinkless {}
set buffers 0
foreach port $ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "clock-sinks: FAIL, no clock port $port in [$block getName]"
    exit 1
  }
  set sinks [sinks_below [$bterm getNet]]
  puts "clock-sinks: $port reaches $sinks sinks"
}

foreach name $sinkless {
  puts "  without sinks: $name"
}
if {$buffers == 0} {
  puts "clock-sinks: FAIL, no clock buffer found in [$block getName]"
  exit 1
}
if {[llength $sinkless] > 0} {
  puts "clock-sinks: FAIL, [llength $sinkless] of $buffers clock buffers in [$block getName] without sinks"
  exit 1
}
puts "clock-sinks: PASS, none of $buffers clock buffers in [$block getName] without sinks"
