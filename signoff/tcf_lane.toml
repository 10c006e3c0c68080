# Lane partition sign-off, 160 MHz

include = ["signoff/tcf_lane.limits.toml", "signoff/tcf_lane.common.toml"]
design = "designs/tcf_lane.json"

[[mode]]
name = "func"
sdc = ["constraints/tcf_lane.sdc"]
vars = { CORE_PERIOD_NS = "6.25" }

[[mode]]
name = "shift"
sdc = ["constraints/tcf_lane.shift.sdc"]
vars = { CORE_PERIOD_NS = "6.25" }

[[mode]]
name = "bist"
sdc = ["constraints/tcf_lane.bist.sdc"]
vars = { CORE_PERIOD_NS = "6.25" }
