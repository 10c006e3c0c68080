# Timing repair in every mode

set test_mode_constraints [list shift constraints/$design.shift.sdc bist constraints/$design.bist.sdc]

# Worst slack of a mode over its scenes, in ns.
proc mode_slack {mode side} {
  set worst {}
  foreach scene [get_scenes -modes $mode] {
    set slack [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Libraries of one flow corner. The macros name their fast view at -55 C.
proc corner_libraries {corner} {
  set names {}
  foreach library [get_libs *] {
    set name [get_name $library]
    if {[string match *_$corner $name] || [string match *_[macro_corner $corner] $name]} {
      lappend names $name
    }
  }
  return $names
}

# Repair setup, then hold, in the functional and test modes at once, each
# at every corner of the session, so that a buffer on a test path is weighed
# against functional setup too. The estimate is the stage's (-placement or
# -global_routing). An empty setup margin skips the setup repair, whose
# further options follow. The setup guard is the stage's setup margin in ns.
# A path can be longer in a test mode than in func, where case analysis
# cuts some of the datapaths' arcs: in BIST mode a slot's product adder
# lost 0.38 ns at 5.55 ns that the functional repair never saw.
proc repair_in_every_mode {folder stage estimate setup_margin hold_margin setup_guard args} {
  global corners test_mode_constraints

  # keep the functional constraints as the session has them
  # The first set_mode drops every constraint of the session's first mode,
  # and read_sdc adds to a mode without clearing it, so the functional
  # mode is taken back from its own written copy.
  set functional $folder/${stage}_func.sdc
  write_sdc $functional
  set_mode func
  read_sdc $functional

  # add a mode and its scenes for each test mode
  set modes {func}
  foreach {mode constraints} $test_mode_constraints {
    set_mode $mode
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
    }
    lappend modes $mode
  }

  # New scenes have no wire values or estimates. Set them before the test
  # constraints are read, because those take the port delays from the
  # clock arrivals at the registers.
  source $::platform/setRC.tcl
  if {[info commands correct_layer_rc] ne ""} {
    correct_layer_rc
  }
  estimate_parasitics $estimate
  foreach {mode constraints} $test_mode_constraints {
    set_mode $mode
    set_timing_context $constraints
    if {[info exists ::macro_latency] && !([info exists ::clock_tree_built] && $::clock_tree_built)} {
      advance_macro_clocks {*}$::macro_latency
    }
  }
  set_mode func
  estimate_parasitics $estimate

  # repair setup over the modes
  if {$setup_margin ne ""} {
    foreach mode $modes {
      set setup_first($mode) [mode_slack $mode max]
    }
    repair_timing -setup -setup_margin $setup_margin {*}$args
    foreach mode $modes {
      puts [format "setup in %s: WNS %.3f ns before repair, %.3f ns after" $mode $setup_first($mode) \
        [mode_slack $mode max]]
    }
  }

  # repair hold over the modes
  if {$hold_margin ne ""} {
    # record the slack ahead of the hold repair
    foreach mode $modes {
      set before($mode) [mode_slack $mode min]
    }
    set setup_before [expr {[sta::worst_slack_cmd max] * 1e9}]

    # Hold buffers may take setup slack only down to the worst setup slack
    # as it stands, and never below the stage's own setup margin. The
    # estimates at global route read long wires up to 0.7 ns too fast, and a
    # 0.7 ns delay cell that the estimate allowed on a lane's BIST fail flag
    # left it 0.36 ns short once extracted.
    repair_timing -hold -hold_margin $hold_margin -setup_margin [expr {max($setup_guard, $setup_before)}]

    # report each mode
    set setup_after [expr {[sta::worst_slack_cmd max] * 1e9}]
    foreach mode $modes {
      puts [format "hold in %s: WNS %.3f ns before repair, %.3f ns after" $mode $before($mode) \
        [mode_slack $mode min]]
    }
    puts [format "setup over the modes: WNS %.3f ns before hold repair, %.3f ns after" \
      $setup_before $setup_after]
  }

  # End in the functional constraints. A scene can't be removed, so each
  # test mode loses its clocks and port bounds, and with them every check.
  foreach {mode constraints} $test_mode_constraints {
    set_mode $mode
    delete_clock -all
    unset_path_exceptions -from [all_inputs]
    foreach side {max min} {
      if {[mode_slack $mode $side] < 1e6} {
        error "timing repair: mode $mode is still timed after its constraints went"
      }
    }
  }
  set_mode func
}
