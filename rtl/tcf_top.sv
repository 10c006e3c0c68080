// Komarom-TCF top level

module tcf_top
  import tcf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [LANES*CHANNELS*SAMPLE_BITS-1:0] adc_sample,
  input  logic                                  adc_strobe,
  output logic [WORD_BITS-1:0]                  rd_data,
  output logic                                  rd_valid,
  input  logic                                  rd_ready,
  input  logic                                  ring_clk,
  input  logic                                  ring_rst_n,
  input  logic [7:0]                            ring_in,
  input  logic                                  ring_in_valid,
  output logic [7:0]                            ring_out,
  output logic                                  ring_out_valid,
  input  logic                                  test_mode,
  input  logic                                  scan_en,
  input  logic [SCAN_CHAINS-1:0]                scan_in,
  output logic [SCAN_CHAINS-1:0]                scan_out,
  input  logic                                  bist_mode,
  output logic                                  bist_done,
  output logic                                  bist_fail
);

  localparam int LANE_SAMPLE_BITS = CHANNELS * SAMPLE_BITS;
  localparam int LANE_THRESHOLD_BITS = CHANNELS * THRESHOLD_BITS;
  localparam int LANE_FAIL_BITS = TAIL_SLOTS + 1;

  // resets
  logic reset_n;
  logic reset_sync_n;
  logic ring_reset_n;

  tcf_reset_sync u_reset_sync (
    .clk(clk),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset_n(reset_n),
    .reset_sync_n(reset_sync_n)
  );

  tcf_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .reset_in_n(ring_rst_n),
    .test_mode(test_mode),
    .reset_n(ring_reset_n),
    .reset_sync_n()
  );

  // memory BIST
  logic                          bist_hold;
  logic                          bist_start;
  logic                          command_enable;
  logic                          command_access;
  logic                          command_write;
  logic [BIST_ADDRESS_BITS-1:0]  command_address;
  logic                          command_data;
  logic                          command_compare;
  logic                          top_command_enable;
  logic                          top_command_access;
  logic                          top_command_write;
  logic [BIST_ADDRESS_BITS-1:0]  top_command_address;
  logic                          top_command_data;
  logic                          top_command_compare;
  logic [1:0]                    fifo_fail;
  logic [LANES*LANE_FAIL_BITS-1:0] lane_fail;

  tcf_mbist u_mbist (
    .clk(clk),
    .reset_n(reset_n),
    .reset_sync_n(reset_sync_n),
    .bist_mode(bist_mode),
    .bist_hold(bist_hold),
    .bist_start(bist_start),
    .command_enable(command_enable),
    .command_access(command_access),
    .command_write(command_write),
    .command_address(command_address),
    .command_data(command_data),
    .command_compare(command_compare),
    .top_command_enable(top_command_enable),
    .top_command_access(top_command_access),
    .top_command_write(top_command_write),
    .top_command_address(top_command_address),
    .top_command_data(top_command_data),
    .top_command_compare(top_command_compare),
    .fifo_fail(fifo_fail),
    .lane_fail(lane_fail),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // ring ends and top registers
  logic [LANES:0][7:0]                      chain_byte;
  logic [LANES:0]                           chain_valid;
  logic [LANES*LANE_THRESHOLD_BITS-1:0]     zs_thresholds;
  logic [LANES-1:0]                         cluster_drop_event;
  logic [8:0]                               fifo_level;

  tcf_ring_ends u_ring_ends (
    .clk(clk),
    .core_reset_n(reset_n),
    .core_hold(bist_hold),
    .ring_clk(ring_clk),
    .ring_reset_n(ring_reset_n),
    .ring_in(ring_in),
    .ring_in_valid(ring_in_valid),
    .ring_out(ring_out),
    .ring_out_valid(ring_out_valid),
    .chain_out(chain_byte[0]),
    .chain_out_valid(chain_valid[0]),
    .chain_in(chain_byte[LANES]),
    .chain_in_valid(chain_valid[LANES]),
    .zs_thresholds(zs_thresholds),
    .cluster_drop_event(cluster_drop_event),
    .fifo_level(fifo_level),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .fifo_bist_fail(fifo_fail)
  );

  // lanes
  logic [LANES:0][SCAN_CHAINS-1:0]          lane_scan;
  logic [LANES-1:0]                         sample_valid;
  logic [LANES-1:0][2:0]                    sample_channel;
  logic [LANES-1:0][CORRECTED_BITS-1:0]     sample_value;
  logic [LANES-1:0]                         record_valid;
  logic [LANES-1:0][RECORD_BITS-1:0]        record_data;
  logic [LANES-1:0]                         record_ready;
  logic [LANES-1:0]                         admission_request;
  logic [LANES-1:0]                         admission_grant;
  logic [LANES-1:0]                         sample_word_valid;
  logic [LANES-1:0][WORD_BITS-1:0]          sample_word;
  logic [LANES-1:0]                         trailer_valid;
  logic [LANES-1:0][WORD_BITS-1:0]          trailer_word;

  assign lane_scan[0] = scan_in;

  tcf_lane u_lane0 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .adc_sample(adc_sample[0 +: LANE_SAMPLE_BITS]),
    .adc_strobe(adc_strobe),
    .sample_out_valid(sample_valid[0]),
    .sample_out_channel(sample_channel[0]),
    .sample_out_value(sample_value[0]),
    .record_valid(record_valid[0]),
    .record_data(record_data[0]),
    .record_ready(record_ready[0]),
    .ring_in(chain_byte[0]),
    .ring_in_valid(chain_valid[0]),
    .ring_out(chain_byte[1]),
    .ring_out_valid(chain_valid[1]),
    .bist_mode(bist_hold),
    .bist_command_enable(command_enable),
    .bist_command_access(command_access),
    .bist_command_write(command_write),
    .bist_command_address(command_address),
    .bist_command_data(command_data),
    .bist_command_compare(command_compare),
    .bist_fail(lane_fail[0 +: LANE_FAIL_BITS]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(lane_scan[0]),
    .scan_out(lane_scan[1])
  );

  tcf_lane u_lane1 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .adc_sample(adc_sample[LANE_SAMPLE_BITS +: LANE_SAMPLE_BITS]),
    .adc_strobe(adc_strobe),
    .sample_out_valid(sample_valid[1]),
    .sample_out_channel(sample_channel[1]),
    .sample_out_value(sample_value[1]),
    .record_valid(record_valid[1]),
    .record_data(record_data[1]),
    .record_ready(record_ready[1]),
    .ring_in(chain_byte[1]),
    .ring_in_valid(chain_valid[1]),
    .ring_out(chain_byte[2]),
    .ring_out_valid(chain_valid[2]),
    .bist_mode(bist_hold),
    .bist_command_enable(command_enable),
    .bist_command_access(command_access),
    .bist_command_write(command_write),
    .bist_command_address(command_address),
    .bist_command_data(command_data),
    .bist_command_compare(command_compare),
    .bist_fail(lane_fail[LANE_FAIL_BITS +: LANE_FAIL_BITS]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(lane_scan[1]),
    .scan_out(lane_scan[2])
  );

  tcf_lane u_lane2 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .adc_sample(adc_sample[2*LANE_SAMPLE_BITS +: LANE_SAMPLE_BITS]),
    .adc_strobe(adc_strobe),
    .sample_out_valid(sample_valid[2]),
    .sample_out_channel(sample_channel[2]),
    .sample_out_value(sample_value[2]),
    .record_valid(record_valid[2]),
    .record_data(record_data[2]),
    .record_ready(record_ready[2]),
    .ring_in(chain_byte[2]),
    .ring_in_valid(chain_valid[2]),
    .ring_out(chain_byte[3]),
    .ring_out_valid(chain_valid[3]),
    .bist_mode(bist_hold),
    .bist_command_enable(command_enable),
    .bist_command_access(command_access),
    .bist_command_write(command_write),
    .bist_command_address(command_address),
    .bist_command_data(command_data),
    .bist_command_compare(command_compare),
    .bist_fail(lane_fail[2*LANE_FAIL_BITS +: LANE_FAIL_BITS]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(lane_scan[2]),
    .scan_out(lane_scan[3])
  );

  tcf_lane u_lane3 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .adc_sample(adc_sample[3*LANE_SAMPLE_BITS +: LANE_SAMPLE_BITS]),
    .adc_strobe(adc_strobe),
    .sample_out_valid(sample_valid[3]),
    .sample_out_channel(sample_channel[3]),
    .sample_out_value(sample_value[3]),
    .record_valid(record_valid[3]),
    .record_data(record_data[3]),
    .record_ready(record_ready[3]),
    .ring_in(chain_byte[3]),
    .ring_in_valid(chain_valid[3]),
    .ring_out(chain_byte[4]),
    .ring_out_valid(chain_valid[4]),
    .bist_mode(bist_hold),
    .bist_command_enable(command_enable),
    .bist_command_access(command_access),
    .bist_command_write(command_write),
    .bist_command_address(command_address),
    .bist_command_data(command_data),
    .bist_command_compare(command_compare),
    .bist_fail(lane_fail[3*LANE_FAIL_BITS +: LANE_FAIL_BITS]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(lane_scan[3]),
    .scan_out(lane_scan[4])
  );

  // zero suppression
  for (genvar lane = 0; lane < LANES; lane++) begin : g_zero_suppress
    tcf_zero_suppress #(
      .LANE(lane)
    ) u_zero_suppress (
      .clk(clk),
      .reset_n(reset_n),
      .clear(bist_hold),
      .sample_valid(sample_valid[lane]),
      .sample_channel(sample_channel[lane]),
      .sample_value(sample_value[lane]),
      .thresholds(zs_thresholds[LANE_THRESHOLD_BITS*lane +: LANE_THRESHOLD_BITS]),
      .admission_request(admission_request[lane]),
      .admission_grant(admission_grant[lane]),
      .sample_word_valid(sample_word_valid[lane]),
      .sample_word(sample_word[lane]),
      .trailer_valid(trailer_valid[lane]),
      .trailer_word(trailer_word[lane]),
      .cluster_drop_event(cluster_drop_event[lane])
    );
  end

  // Scan is inserted after the floorplan, so the chains end here for now.
  assign scan_out = '0;

  // packer, FIFO and port
  logic                   row_write;
  logic [4*WORD_BITS-1:0] row_data;
  logic                   row_freed;
  logic                   read_request;
  logic                   read_start;
  logic                   read_valid;
  logic [2*WORD_BITS-1:0] read_data;

  tcf_packer u_packer (
    .clk(clk),
    .reset_n(reset_n),
    .reset_sync_n(reset_sync_n),
    .clear(bist_hold),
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

  tcf_readout_fifo u_readout_fifo (
    .clk(clk),
    .reset_n(reset_n),
    .reset_sync_n(reset_sync_n),
    .clear(bist_hold),
    .row_write(row_write),
    .row_data(row_data),
    .read_request(read_request),
    .read_start(read_start),
    .read_valid(read_valid),
    .read_data(read_data),
    .row_freed(row_freed),
    .fifo_level(fifo_level),
    .bist_start(bist_start),
    .command_enable(top_command_enable),
    .command_access(top_command_access),
    .command_write(top_command_write),
    .command_address(top_command_address),
    .command_data(top_command_data),
    .command_compare(top_command_compare),
    .bist_fail(fifo_fail)
  );

  tcf_readout_port u_readout_port (
    .clk(clk),
    .reset_n(reset_n),
    .reset_sync_n(reset_sync_n),
    .clear(bist_hold),
    .read_request(read_request),
    .read_start(read_start),
    .read_valid(read_valid),
    .read_data(read_data),
    .rd_data(rd_data),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready)
  );

endmodule
