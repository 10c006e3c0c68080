// Packer budget sweep

module tcf_packer_tb;
  import tcf_pkg::*;

  localparam int FIFO_WORDS = FIFO_ROWS * 4;

  logic                              clk = 1'b0;
  logic                              reset_n = 1'b0;
  logic [LANES-1:0]                  admission_request = '0;
  logic [LANES-1:0]                  admission_grant;
  logic [LANES-1:0]                  sample_word_valid = '0;
  logic [LANES-1:0][WORD_BITS-1:0]   sample_word = '0;
  logic [LANES-1:0]                  trailer_valid = '0;
  logic [LANES-1:0][WORD_BITS-1:0]   trailer_word = '0;
  logic [LANES-1:0]                  record_valid = '0;
  logic [LANES-1:0][RECORD_BITS-1:0] record_data = '0;
  logic [LANES-1:0]                  record_ready;
  logic                              row_write;
  logic [4*WORD_BITS-1:0]            row_data;
  logic                              row_freed = 1'b0;

  tcf_packer dut (
    .clk(clk),
    .reset_n(reset_n),
    .reset_sync_n(reset_n),
    .clear(1'b0),
    .admission_request(admission_request),
    .admission_grant(admission_grant),
    .sample_word_valid(sample_word_valid),
    .sample_word(sample_word),
    .trailer_valid(trailer_valid),
    .trailer_word(trailer_word),
    .record_valid(record_valid),
    .record_data(record_data),
    .record_ready(record_ready),
    .row_write(row_write),
    .row_data(row_data),
    .row_freed(row_freed)
  );

  always #5 clk = ~clk;

  // count the rows in the FIFO, which frees them when asked
  int rows_held = 0;
  int granted = 0;
  int open_clusters = 0;
  int lowest = FIFO_WORDS;
  int highest = 0;
  int visited [int];
  bit releasing = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_n) begin
      rows_held <= rows_held + int'(row_write) - int'(row_freed);
      if (int'(dut.budget) < lowest) lowest <= int'(dut.budget);
      if (int'(dut.budget) > highest) highest <= int'(dut.budget);
      visited[int'(dut.budget) / 64] = 1;
    end
  end

  // Drive one cycle: requests while filling, trailers that close the
  // granted clusters, and rows freed while draining.
  task automatic step(input bit draining);
    @(negedge clk);
    admission_request = '0;
    trailer_valid = '0;
    sample_word_valid = '0;
    record_valid = '0;
    row_freed = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!draining && $urandom_range(0, 3) == 0) begin
        admission_request[lane] = 1'b1;
      end
      // A trailer alone closes a cluster of no sample words, which
      // releases all but the trailer's own word.
      if (open_clusters > 0 && $urandom_range(0, 5) == 0) begin
        trailer_valid[lane] = 1'b1;
        trailer_word[lane] = '0;
        open_clusters--;
      end
      if (record_ready[lane] && $urandom_range(0, 15) == 0) begin
        record_valid[lane] = 1'b1;
        record_data[lane] = $urandom;
      end
    end
    if (draining && rows_held > 0 && $urandom_range(0, 1) == 0) begin
      row_freed = 1'b1;
    end
    @(posedge clk);
    #1;
    foreach (admission_grant[lane]) begin
      if (admission_grant[lane]) begin
        granted++;
        open_clusters++;
      end
    end
  endtask

  initial begin
    $display("packer: sweeping the budget down and up three times");
    repeat (4) @(posedge clk);
    reset_n = 1'b1;
    for (int sweep = 0; sweep < 3; sweep++) begin
      while (int'(dut.budget) > 2 * CLUSTER_MAX_WORDS) step(1'b0);
      repeat (200) step(1'b0);
      while (rows_held > 0 || open_clusters > 0) step(1'b1);
      repeat (50) step(1'b1);
      $display("packer: sweep %0d done, budget %0d, %0d clusters granted", sweep, dut.budget, granted);
    end
    $display("packer: budget from %0d to %0d, %0d of %0d bands of 64 words visited", lowest, highest,
             visited.num(), FIFO_WORDS / 64 + 1);
    if (lowest > CLUSTER_MAX_WORDS || highest < FIFO_WORDS - CLUSTER_MAX_WORDS || visited.num() < FIFO_WORDS / 64) begin
      $display("PACKER FAIL: the sweep missed part of the budget's range");
      $finish;
    end
    $display("PACKER PASS");
    $finish;
  end

endmodule
