# Lane partition, scan shift mode

set sdc_mode shift
source [file join [file dirname [info script]] tcf_lane.sdc]
