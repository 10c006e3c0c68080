// Saturating event counter

module tcf_ring_counter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        hold,
  input  logic        increment,
  input  logic        clear,
  output logic [15:0] count
);

  // A clear in the cycle of an event keeps the event, so the counter restarts at 1.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      count <= '0;
    end else if (hold) begin
      count <= '0;
    end else if (clear) begin
      count <= {15'b0, increment};
    end else if (increment && count != 16'hFFFF) begin
      count <= count + 16'd1;
    end
  end

endmodule
