// Ring start, ring end and top registers

module tcf_ring_ends
  import tcf_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         core_hold,
  input  logic         ring_clk,
  input  logic         ring_reset_n,
  input  logic [7:0]   ring_in,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out,
  output logic         ring_out_valid,
  output logic [7:0]   chain_out,
  output logic         chain_out_valid,
  input  logic [7:0]   chain_in,
  input  logic         chain_in_valid,
  output logic [383:0] zs_thresholds,
  input  logic [3:0]   cluster_drop_event,
  input  logic [8:0]   fifo_level,
  input  logic         bist_done,
  input  logic         bist_fail,
  input  logic [1:0]   fifo_bist_fail
);

  localparam logic [15:0] STATUS_ADDRESS = 16'h0001;
  localparam logic [15:0] BIST_FAIL_ADDRESS = 16'h0010;
  localparam logic [11:0] THRESHOLD_RESET = 12'd4095;
  localparam int TOP_CHANNELS = LANES * CHANNELS;

  // ring side
  logic [15:0] parser_address;
  logic        local_hit;
  logic [15:0] local_data;
  logic        ring_up;
  logic        write_ready;
  logic        write_push;
  logic [5:0]  write_address;
  logic [11:0] write_data;
  logic        read_start;
  logic [5:0]  read_address;
  logic        read_waiting;
  logic [15:0] read_data;
  logic        read_refused;
  logic        bist_done_synced;
  logic        bist_fail_synced;
  logic [1:0]  fifo_bist_fail_synced;

  // core side
  logic        core_write;
  logic [5:0]  core_write_address;
  logic [11:0] core_write_data;
  logic        core_read;
  logic [5:0]  core_read_address;
  logic [15:0] register_data;

  tcf_ring_parser #(
    .LANE_NODE(1'b0),
    .WRITE_BITS(12)
  ) u_parser (
    .ring_clk(ring_clk),
    .ring_reset_n(ring_reset_n),
    .ring_in(ring_in),
    .ring_in_valid(ring_in_valid),
    .ring_out(chain_out),
    .ring_out_valid(chain_out_valid),
    .address(parser_address),
    .local_hit(local_hit),
    .local_data(local_data),
    .ring_up(ring_up),
    .write_ready(write_ready),
    .write_push(write_push),
    .write_address(write_address),
    .write_data(write_data),
    .read_start(read_start),
    .read_address(read_address),
    .read_waiting(read_waiting),
    .read_data(read_data),
    .read_refused(read_refused)
  );

  // register the ring end
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_out <= '0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out <= chain_in;
      ring_out_valid <= chain_in_valid;
    end
  end

  // Serve the BIST status from the ring domain, because the core counts as in reset during BIST.
  tcf_sync #(
    .WIDTH(4)
  ) u_bist_sync (
    .clk(ring_clk),
    .rst_n(ring_reset_n),
    .d({fifo_bist_fail, bist_fail, bist_done}),
    .q({fifo_bist_fail_synced, bist_fail_synced, bist_done_synced})
  );

  assign local_hit = parser_address == STATUS_ADDRESS || parser_address == BIST_FAIL_ADDRESS;
  assign local_data = parser_address == STATUS_ADDRESS ? {14'b0, bist_fail_synced, bist_done_synced}
                                                      : {14'b0, fifo_bist_fail_synced};

  tcf_ring_crossing #(
    .WRITE_BITS(12)
  ) u_crossing (
    .ring_clk(ring_clk),
    .ring_reset_n(ring_reset_n),
    .ring_up(ring_up),
    .write_push(write_push),
    .write_address(write_address),
    .write_data(write_data),
    .write_ready(write_ready),
    .read_start(read_start),
    .read_address(read_address),
    .read_waiting(read_waiting),
    .read_data(read_data),
    .read_refused(read_refused),
    .clk(clk),
    .core_reset_n(core_reset_n),
    .core_hold(core_hold),
    .core_write(core_write),
    .core_write_address(core_write_address),
    .core_write_data(core_write_data),
    .core_read(core_read),
    .core_read_address(core_read_address),
    .core_busy(1'b0),
    .core_answer(core_read),
    .core_answer_data(register_data),
    .core_answer_refused(1'b0)
  );

  // decode writes
  logic       write_high_water;
  logic [3:0] clear_cluster_drop;
  logic       write_threshold;

  assign write_high_water = core_write && core_write_address == 6'h02;
  assign write_threshold = core_write && core_write_address[5];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_decode
    assign clear_cluster_drop[lane] = core_write && core_write_address == 6'(8 + lane);
  end

  // hold the zero-suppression thresholds
  logic [TOP_CHANNELS-1:0][THRESHOLD_BITS-1:0] threshold_registers;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      threshold_registers <= {TOP_CHANNELS{THRESHOLD_RESET}};
    end else if (core_hold) begin
      threshold_registers <= {TOP_CHANNELS{THRESHOLD_RESET}};
    end else if (write_threshold) begin
      threshold_registers[core_write_address[4:0]] <= core_write_data;
    end
  end

  assign zs_thresholds = threshold_registers;

  // A clear restarts the mark at the level of its own cycle, not at zero.
  logic [8:0] high_water;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      high_water <= '0;
    end else if (core_hold) begin
      high_water <= '0;
    end else if (write_high_water || fifo_level > high_water) begin
      high_water <= fifo_level;
    end
  end

  // count dropped clusters
  logic [3:0][15:0] cluster_drop_count;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_cluster_drop
    tcf_ring_counter u_counter (
      .clk(clk),
      .reset_n(core_reset_n),
      .hold(core_hold),
      .increment(cluster_drop_event[lane]),
      .clear(clear_cluster_drop[lane]),
      .count(cluster_drop_count[lane])
    );
  end

  // select the register to read
  always_comb begin
    register_data = '0;
    if (core_read_address[5]) begin
      register_data = 16'(threshold_registers[core_read_address[4:0]]);
    end else begin
      case (core_read_address[4:0])
        5'h02: register_data = 16'(high_water);
        5'h03: register_data = 16'(fifo_level);
        5'h08: register_data = cluster_drop_count[0];
        5'h09: register_data = cluster_drop_count[1];
        5'h0A: register_data = cluster_drop_count[2];
        5'h0B: register_data = cluster_drop_count[3];
        default: register_data = '0;
      endcase
    end
  end

endmodule
