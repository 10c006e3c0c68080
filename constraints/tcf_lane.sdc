# Lane partition constraints

# Functional mode unless a mode file has chosen another.
if {![info exists sdc_mode]} {
    set sdc_mode func
}
set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]
source [file join $constraints modes.sdc]
source [file join $constraints tcf_lane_ports.sdc]
source [file join $constraints crossings.sdc]
