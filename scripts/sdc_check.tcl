# Hand-off constraints in a clean session

set corner $::env(SDC_CHECK_CORNER)
set sdc $::env(SDC_CHECK_FILE)

# read the netlist and its Liberty views only
foreach lib $::env(SDC_CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SDC_CHECK_NETLIST)
link_design tcf_top

# The caller fails the file on any message between these two lines.
puts "sdc-check: reading $sdc at $corner"
if {[catch {read_sdc $sdc} message]} {
  puts "sdc-check: ERROR $message"
  exit 1
}
puts "sdc-check: read $sdc"

# report what the file set
set clocks [lmap clock [all_clocks] {get_name $clock}]
puts "sdc-check: clocks [join $clocks {, }], [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
