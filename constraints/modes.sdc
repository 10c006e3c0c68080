# Test controls by mode

if {$sdc_mode eq "func"} {
    # Functional mode holds scan and memory BIST off.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports bist_mode]
}

if {$sdc_mode eq "shift"} {
    # Shift mode bypasses the reset synchronizers and opens every clock gate, with the scan muxes on their scan inputs.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
}

if {$sdc_mode eq "bist"} {
    # BIST mode runs the March test at speed with scan held off.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports bist_mode]
}
