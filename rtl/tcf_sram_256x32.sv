// Record queue memory, 256 x 32

module tcf_sram_256x32 (
  input  logic        clk,
  input  logic        checking,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [31:0] bist_data
);

  // tie whole-word masks and the delay select high
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(!write),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_enable),
    .A_BIST_MEN(bist_access),
    .A_BIST_WEN(bist_write),
    .A_BIST_REN(!bist_write),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN(bist_data),
    .A_BIST_BM({32{1'b1}})
  );

  // check that both enables are low around a BIST enable change
  // The owner holds checking low until its resets have acted, because the
  // history below starts unknown.
  logic bist_enable_last;
  logic enables_low_last;

  always_ff @(posedge clk) begin
    bist_enable_last <= bist_enable;
    enables_low_last <= !enable && !bist_access;
  end

  property bist_switch_quiet;
    @(posedge clk) disable iff (!checking)
      (bist_enable != bist_enable_last) |-> (enables_low_last && !enable && !bist_access);
  endproperty

  assert_bist_switch_quiet: assert property (bist_switch_quiet)
    else $error("tcf_sram_256x32: memory enable active around a BIST enable change");

endmodule
