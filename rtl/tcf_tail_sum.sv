// Tail sum and subtraction

module tcf_tail_sum
  import tcf_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         reset_n,
  input  logic signed [SUBTRACTED_BITS-1:0]            issue_sample,
  input  logic [TAIL_SLOTS-1:0][PRODUCT_BITS-1:0]      products,
  output logic signed [CORRECTED_BITS-1:0]             corrected
);

  localparam int SAMPLE_DELAY = 8;
  localparam int TAIL_SHIFT = 7;
  localparam int ROUNDING = 1 << (TAIL_SHIFT - 1);
  localparam int TAIL_BITS = SUM_BITS - TAIL_SHIFT;
  localparam int DIFFERENCE_BITS = TAIL_BITS + 1;

  logic signed [SUBTRACTED_BITS-1:0] sample_pipe [SAMPLE_DELAY];
  logic signed [SUM_BITS-1:0]        sum;
  logic signed [TAIL_BITS-1:0]       tail;
  logic signed [DIFFERENCE_BITS-1:0] difference;

  // delay the sample to meet its tail
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < SAMPLE_DELAY; i++) begin
        sample_pipe[i] <= '0;
      end
    end else begin
      sample_pipe[0] <= issue_sample;
      for (int i = 1; i < SAMPLE_DELAY; i++) begin
        sample_pipe[i] <= sample_pipe[i-1];
      end
    end
  end

  // add the products and the rounding constant in one tree
  always_comb begin
    sum = SUM_BITS'(ROUNDING);
    for (int s = 0; s < TAIL_SLOTS; s++) begin
      sum = sum + SUM_BITS'($signed(products[s]));
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tail <= '0;
    end else begin
      tail <= TAIL_BITS'(sum >>> TAIL_SHIFT);
    end
  end

  // subtract the rounded tail and saturate
  assign difference = DIFFERENCE_BITS'(sample_pipe[SAMPLE_DELAY-1]) - DIFFERENCE_BITS'(tail);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      corrected <= '0;
    end else if (difference > DIFFERENCE_BITS'(CORRECTED_MAX)) begin
      corrected <= CORRECTED_BITS'(CORRECTED_MAX);
    end else if (difference < DIFFERENCE_BITS'(CORRECTED_MIN)) begin
      corrected <= CORRECTED_BITS'(CORRECTED_MIN);
    end else begin
      corrected <= difference[CORRECTED_BITS-1:0];
    end
  end

endmodule
