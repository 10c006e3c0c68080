# Scan flop swap

set scan_flops {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Replace every plain flop by its mux-D twin with the same reset pin. The
# scan enable goes to SCE. SCD takes the flop's own output until the chains
# are stitched, so that no scan input floats and no extra net is made.
proc swap_scan_flops {enable_port} {
  global scan_flops
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [$block findNet $enable_port]
  if {$enable eq "NULL"} {
    error "no net $enable_port for the scan enable"
  }
  set swapped 0
  foreach {plain scan} $scan_flops {
    set scan_master [$db findMaster $scan]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $plain} {
        continue
      }
      set name [$inst getName]
      set connections {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          lappend connections [[$iterm getMTerm] getName] $net
        }
      }
      set orient [$inst getOrient]
      set location [$inst getLocation]
      set status [$inst getPlacementStatus]
      odb::dbInst_destroy $inst
      set new [odb::dbInst_create $block $scan_master $name]
      foreach {pin net} $connections {
        [$new findITerm $pin] connect $net
      }
      [$new findITerm SCE] connect $enable
      foreach pin {Q Q_N D} {
        if {[dict exists $connections $pin]} {
          [$new findITerm SCD] connect [dict get $connections $pin]
          break
        }
      }
      if {$status ne "NONE"} {
        $new setOrient $orient
        $new setLocation {*}$location
        $new setPlacementStatus $status
      }
      incr swapped
    }
  }
  puts "swapped $swapped flops for scan flops"
  return $swapped
}
