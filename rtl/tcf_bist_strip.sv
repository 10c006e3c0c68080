// Memory BIST strip

module tcf_bist_strip
  import tcf_pkg::*;
#(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             checking,
  input  logic             reset_sync_n,
  input  logic             bist_start,
  input  logic             command_enable,
  input  logic             command_access,
  input  logic             command_write,
  input  logic [7:0]       command_address,
  input  logic             command_data,
  input  logic             command_compare,
  output logic             macro_bist_enable,
  output logic             macro_bist_access,
  output logic             macro_bist_write,
  output logic [7:0]       macro_bist_address,
  output logic [WIDTH-1:0] macro_bist_data,
  input  logic [WIDTH-1:0] read_data_q,
  output logic             fail
);

  logic data_issued;
  logic compare_issued;
  logic compare_accessed;
  logic compare_due;
  logic expected_accessed;
  logic expected_due;
  logic mismatch;

  // drive the macro pins
  // The enable follows the command only while this access and the next one
  // are idle, so a reset in mid-run drops the enable one cycle after the access.
  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      macro_bist_access <= 1'b0;
      macro_bist_write <= 1'b0;
      macro_bist_address <= '0;
      data_issued <= 1'b0;
      if (!macro_bist_access) begin
        macro_bist_enable <= 1'b0;
      end
    end else begin
      macro_bist_access <= command_access;
      macro_bist_write <= command_write;
      macro_bist_address <= command_address;
      data_issued <= command_data;
      if (!macro_bist_access && !command_access) begin
        macro_bist_enable <= command_enable;
      end
    end
  end

  // expand the background from one register
  assign macro_bist_data = {WIDTH{data_issued}};

  // follow each compared read to its data register
  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      compare_issued <= 1'b0;
      compare_accessed <= 1'b0;
      compare_due <= 1'b0;
      expected_accessed <= 1'b0;
      expected_due <= 1'b0;
    end else begin
      compare_issued <= command_compare;
      compare_accessed <= compare_issued;
      compare_due <= compare_accessed;
      expected_accessed <= data_issued;
      expected_due <= expected_accessed;
    end
  end

  // compare against the background
  assign mismatch = read_data_q != {WIDTH{expected_due}};

  // keep the fail flag until the next run
  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      fail <= 1'b0;
    end else if (bist_start) begin
      fail <= 1'b0;
    end else if (compare_due && mismatch) begin
      fail <= 1'b1;
    end
  end

  // check that only BIST reads are compared
  // The owner holds checking low until both its resets have acted, because
  // the synchronous reset copy starts unknown.
  property compare_on_read;
    @(posedge clk) disable iff (!checking)
      command_compare |-> (command_enable && command_access && !command_write);
  endproperty

  assert_compare_on_read: assert property (compare_on_read)
    else $error("tcf_bist_strip: compare without a BIST read");

endmodule
