# Diagnostic: static drop of the top's grid under the lanes' own current,
# with that current put where the top's TopVia2 arrays land on the lanes'
# supply pins.
#
# The sign-off's drop check feeds each lane's whole power into one node,
# which its voltage file lists on Metal1 at one of the lane's pins. This
# script puts the lane's power, in equal shares, on sink cells (one pin on
# TopMetal1) at every TopVia2 landing on the lane's pins, sets every other
# instance to no power, and solves the grid from the same source points.
# The solver lists these sinks on Metal1 too, and gave the same drop as the
# sign-off, so it does not stand in for a check: it is kept to show how the
# solver attaches the current (its current file shows the path).
#
# It runs in OpenROAD, from the DEF and LEFs, since the layout tool has no
# psm::set_inst_power.
#
# Environment: IR_LIBS (the Liberty of the cells, macros and lane),
# IR_LEFS (the technology, cell, macro and lane LEFs), IR_DEF
# (the top's final DEF), IR_LANE_MW (one lane's power), IR_SOURCES (net
# layer x y, in um, one source a line), IR_FOLDER.

set lane_mw $::env(IR_LANE_MW)
set folder $::env(IR_FOLDER)
set volts 1.2
file mkdir $folder
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
# one sink cell for each supply net, with a 1 um pin on TopMetal1
set stream [open $folder/ir_sinks.lef w]
foreach {net use} {VDD POWER VSS GROUND} {
  puts $stream "MACRO ir_sink_$net\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 1 BY 1 ;"
  puts $stream "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER TopMetal1 ;"
  puts $stream "        RECT 0 0 1 1 ;\n    END\n  END $net\nEND ir_sink_$net\n"
}
puts $stream "END LIBRARY"
close $stream
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_lef -library $folder/ir_sinks.lef
read_def $::env(IR_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
foreach net {VDD VSS} {
  set sink_master($net) [$db findMaster ir_sink_$net]
}

# sinks where the top's TopVia2 arrays land on each lane's supply pins
proc via_bottom_layer {sbox} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} {
    set via [$sbox getTechVia]
  }
  if {$via eq "NULL"} {
    return ""
  }
  return [[$via getBottomLayer] getName]
}
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tcf_lane"} {
    lappend lanes $inst
  }
}
if {[llength $lanes] != 4} {
  error "found [llength $lanes] lanes, not 4"
}
set sinks {VDD {} VSS {}}
foreach lane $lanes {
  if {[$lane getOrient] ne "R0"} {
    error "[$lane getName] is placed [$lane getOrient], not R0"
  }
  lassign [$lane getLocation] lane_x lane_y
  foreach mterm [[$lane getMaster] getMTerms] {
    set net [$mterm getName]
    if {$net ni {VDD VSS}} {
      continue
    }
    set pins {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend pins [list [expr {$lane_x + [$box xMin]}] [expr {$lane_y + [$box yMin]}] \
            [expr {$lane_x + [$box xMax]}] [expr {$lane_y + [$box yMax]}]]
        }
      }
    }
    set made {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [via_bottom_layer $sbox] ne "TopMetal1"} {
          continue
        }
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        foreach pin $pins {
          lassign $pin x1 y1 x2 y2
          if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            set sink [odb::dbInst_create $block $sink_master($net) "ir_sink_[$lane getName]_${net}_[llength $made]"]
            $sink setLocation [expr {$x - $dbu / 2}] [expr {$y - $dbu / 2}]
            $sink setPlacementStatus FIRM
            [$sink findITerm $net] connect [$block findNet $net]
            lappend made $sink
            break
          }
        }
      }
    }
    if {[llength $made] == 0} {
      error "no TopVia2 lands on a $net pin of [$lane getName]"
    }
    dict lappend sinks $net {*}$made
    puts [format "ir: %s %s: %d sinks on %d pin shapes" [$lane getName] $net [llength $made] [llength $pins]]
  }
}

# the sources, as the pins of each net
foreach line [split [string trim $::env(IR_SOURCES)] "\n"] {
  lassign $line net layer x y
  dict lappend sources $net [list $layer $x $y]
}

foreach {net voltage} [list VDD $volts VSS 0] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
}
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
set scene [sta::cmd_scene]
foreach inst [$block getInsts] {
  psm::set_inst_power $inst $scene 0.0
}
set per_lane_sink [dict create]
foreach net {VDD VSS} {
  set count [expr {[llength [dict get $sinks $net]] / 4}]
  set watts [expr {$lane_mw * 1e-3 / $count}]
  foreach sink [dict get $sinks $net] {
    psm::set_inst_power $sink $scene $watts
  }
}

foreach net {VDD VSS} {
  set supply [$block findNet $net]
  # The solver feeds a net at its pins: turn the net's pins into wires and
  # make the source points its only pin.
  set wire [odb::dbSWire_create $supply ROUTED]
  foreach bterm [$supply getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$supply getBTerms] 0]
  set bpin [odb::dbBPin_create $bterm]
  foreach source [dict get $sources $net] {
    lassign $source layer x y
    set half [expr {5 * $dbu}]
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] \
      [expr {$cx + $half}] [expr {$cy + $half}]
  }
  $bpin setPlacementStatus FIRM
  analyze_power_grid -net $net -voltage_file $folder/$net.voltage.csv -enable_em -em_outfile $folder/$net.current.csv
}
