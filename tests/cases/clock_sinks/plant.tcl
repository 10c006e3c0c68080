# Clock buffer planted without a load

read_db $::env(CLOCK_DATABASE)
set block [ord::get_db_block]

# Hang a new buffer on the first leaf clock net, its output on a net of its own
foreach net [$block getNets] {
  if {[string match clknet_leaf_* [$net getName]]} {
    break
  }
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] planted_clock_buffer]
set output [odb::dbNet_create $block planted_clock_net]
[$buffer findITerm A] connect $net
[$buffer findITerm X] connect $output
puts "planted a buffer on [$net getName]"
write_db $::env(CLOCK_CASE)
