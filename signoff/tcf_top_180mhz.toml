# Top level sign-off, 180 MHz grade

include = ["signoff/tcf_top.limits.toml", "signoff/tcf_top.common.toml"]
design = "designs/tcf_top_180mhz.json"

[[mode]]
name = "func"
sdc = ["constraints/tcf_top.sdc"]
vars = { CORE_PERIOD_NS = "5.55" }

[[mode]]
name = "shift"
sdc = ["constraints/tcf_top.shift.sdc"]
vars = { CORE_PERIOD_NS = "5.55" }

[[mode]]
name = "bist"
sdc = ["constraints/tcf_top.bist.sdc"]
vars = { CORE_PERIOD_NS = "5.55" }

[[macro]]
name = "tcf_lane"
lef = "build/tcf_lane/tcf_lane.lef"
gds = "build/tcf_lane/final.gds"
lib = { slow_1p08V_125C = "build/tcf_lane/tcf_lane_slow_1p08V_125C.lib", typ_1p20V_25C = "build/tcf_lane/tcf_lane_typ_1p20V_25C.lib", fast_1p32V_m40C = "build/tcf_lane/tcf_lane_fast_1p32V_m40C.lib" }
report = "build/signoff/tcf_lane_180mhz/report.json"

# the grade's core period
[[goal]]
figure = "period_ns"
max = 5.55
