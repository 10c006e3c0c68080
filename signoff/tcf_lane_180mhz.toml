# Lane partition sign-off, 180 MHz grade

include = ["signoff/tcf_lane.limits.toml", "signoff/tcf_lane.common.toml"]
design = "designs/tcf_lane_180mhz.json"

[[mode]]
name = "func"
sdc = ["constraints/tcf_lane.sdc"]
vars = { CORE_PERIOD_NS = "5.55" }

[[mode]]
name = "shift"
sdc = ["constraints/tcf_lane.shift.sdc"]
vars = { CORE_PERIOD_NS = "5.55" }

[[mode]]
name = "bist"
sdc = ["constraints/tcf_lane.bist.sdc"]
vars = { CORE_PERIOD_NS = "5.55" }

# the grade's core period
[[goal]]
figure = "period_ns"
max = 5.55
