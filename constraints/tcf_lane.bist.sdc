# Lane partition, memory BIST mode

set sdc_mode bist
source [file join [file dirname [info script]] tcf_lane.sdc]
