// Reset synchronizer

module tcf_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_n,
  output logic reset_sync_n
);

  logic [1:0] release_stages;
  logic [1:0] assert_stages;

  // assert asynchronously, release on the second edge
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      release_stages <= 2'b00;
    end else begin
      release_stages <= {release_stages[0], 1'b1};
    end
  end

  // synchronize both edges for registers that drive macro pins
  always_ff @(posedge clk) begin
    assert_stages <= {assert_stages[0], release_stages[1]};
  end

  // bypass in test so that scan controls the resets
  assign reset_n = test_mode ? reset_in_n : release_stages[1];
  assign reset_sync_n = test_mode ? reset_in_n : assert_stages[1];

endmodule
