// Lane partition

module tcf_lane
  import tcf_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            ring_clk,
  input  logic                            ring_rst_n,
  input  logic [CHANNELS*SAMPLE_BITS-1:0] adc_sample,
  input  logic                            adc_strobe,
  output logic                            sample_out_valid,
  output logic [2:0]                      sample_out_channel,
  output logic [CORRECTED_BITS-1:0]       sample_out_value,
  output logic                            record_valid,
  output logic [RECORD_BITS-1:0]          record_data,
  input  logic                            record_ready,
  input  logic [7:0]                      ring_in,
  input  logic                            ring_in_valid,
  output logic [7:0]                      ring_out,
  output logic                            ring_out_valid,
  input  logic                            bist_mode,
  input  logic                            bist_command_enable,
  input  logic                            bist_command_access,
  input  logic                            bist_command_write,
  input  logic [BIST_ADDRESS_BITS-1:0]    bist_command_address,
  input  logic                            bist_command_data,
  input  logic                            bist_command_compare,
  output logic [TAIL_SLOTS:0]             bist_fail,
  input  logic                            test_mode,
  input  logic                            scan_en,
  input  logic [SCAN_CHAINS-1:0]          scan_in,
  output logic [SCAN_CHAINS-1:0]          scan_out
);

  logic reset_n;
  logic reset_sync_n;
  logic ring_reset_n;

  logic                         hold;
  logic                         bist_start;
  logic                         command_enable;
  logic                         command_access;
  logic                         command_write;
  logic [BIST_ADDRESS_BITS-1:0] command_address;
  logic                         command_data;
  logic                         command_compare;
  logic [TAIL_SLOTS:0]          macro_fail;

  logic                        run;
  logic                        config_strobe;
  logic                        config_high;
  logic [7:0]                  config_byte;
  logic [7:0]                  config_address;
  logic                        config_commit;
  logic                        config_copy_read;
  logic                        config_read;
  logic [15:0]                 input_readback;
  logic [TAIL_SLOTS-1:0][15:0] slot_readback;
  logic [15:0]                 south_readback;
  logic [15:0]                 fit_readback;
  logic [15:0]                 readback;

  logic                              issue_valid;
  logic [2:0]                        issue_channel;
  logic                              issue_fresh;
  logic                              issue_settled;
  logic signed [SUBTRACTED_BITS-1:0] issue_sample;
  logic                              in_step;
  logic                              strobe_error_event;

  logic [TAIL_SLOTS-1:0]                 slot_read;
  logic [TAIL_SLOTS-1:0][7:0]            slot_address;
  logic [TAIL_SLOTS-1:0][1:0]            slot_tap;
  logic [TAIL_SLOTS-1:0][AMP_BITS-1:0]   slot_amplitude;
  logic [TAIL_SLOTS-1:0][PHASE_BITS-1:0] slot_phase;
  logic [TAIL_SLOTS-1:0]                 issue_free;
  logic [TAIL_SLOTS-1:0][PRODUCT_BITS-1:0] products;

  logic signed [CORRECTED_BITS-1:0] corrected;
  logic                             sample_valid;
  logic [2:0]                       sample_channel;
  logic                             pending_valid;
  logic [TAIL_SLOTS-1:0]            pending_slot;
  logic [AMP_BITS-1:0]              pending_amplitude;
  logic [PHASE_BITS-1:0]            pending_phase;
  logic                             record_push;
  logic [RECORD_BITS-1:0]           record_word;
  logic                             record_drop_event;

  // reset synchronizers
  tcf_reset_sync u_core_reset (
    .clk(clk),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset_n(reset_n),
    .reset_sync_n(reset_sync_n)
  );

  tcf_reset_sync u_ring_reset (
    .clk(ring_clk),
    .reset_in_n(ring_rst_n),
    .test_mode(test_mode),
    .reset_n(ring_reset_n),
    .reset_sync_n()
  );

  // BIST command register and hold
  tcf_lane_bist u_bist (
    .clk(clk),
    .reset_n(reset_n),
    .reset_sync_n(reset_sync_n),
    .bist_mode(bist_mode),
    .bist_command_enable(bist_command_enable),
    .bist_command_access(bist_command_access),
    .bist_command_write(bist_command_write),
    .bist_command_address(bist_command_address),
    .bist_command_data(bist_command_data),
    .bist_command_compare(bist_command_compare),
    .macro_fail(macro_fail),
    .bist_hold(hold),
    .bist_start(bist_start),
    .command_enable(command_enable),
    .command_access(command_access),
    .command_write(command_write),
    .command_address(command_address),
    .command_data(command_data),
    .command_compare(command_compare),
    .bist_fail(bist_fail)
  );

  // ring node and lane registers
  tcf_lane_ring_node u_ring_node (
    .clk(clk),
    .core_reset_n(reset_n),
    .core_reset_sync_n(reset_sync_n),
    .core_hold(hold),
    .ring_clk(ring_clk),
    .ring_reset_n(ring_reset_n),
    .ring_in(ring_in),
    .ring_in_valid(ring_in_valid),
    .ring_out(ring_out),
    .ring_out_valid(ring_out_valid),
    .run(run),
    .in_step(in_step),
    .pulse_event(record_push),
    .pulse_channel(record_word[26:24]),
    .pulse_not_subtracted(record_word[23]),
    .record_drop_event(record_drop_event),
    .strobe_error_event(strobe_error_event),
    .bist_fail(bist_fail),
    .config_strobe(config_strobe),
    .config_high(config_high),
    .config_byte(config_byte),
    .config_address(config_address),
    .config_commit(config_commit),
    .config_copy_read(config_copy_read),
    .config_read(config_read),
    .readback(readback)
  );

  // ADC capture, sequencer and pedestals
  tcf_lane_input u_input (
    .clk(clk),
    .reset_n(reset_n),
    .hold(hold),
    .run(run),
    .adc_sample(adc_sample),
    .adc_strobe(adc_strobe),
    .config_strobe(config_strobe),
    .config_high(config_high),
    .config_byte(config_byte),
    .config_address(config_address),
    .config_read(config_read),
    .readback(input_readback),
    .issue_valid(issue_valid),
    .issue_channel(issue_channel),
    .issue_fresh(issue_fresh),
    .issue_settled(issue_settled),
    .issue_sample(issue_sample),
    .in_step(in_step),
    .strobe_error_event(strobe_error_event)
  );

  // active-pulse lists
  tcf_slot_store u_slot_store (
    .clk(clk),
    .reset_n(reset_n),
    .hold(hold),
    .run(run),
    .issue_valid(issue_valid),
    .issue_channel(issue_channel),
    .issue_fresh(issue_fresh),
    .issue_settled(issue_settled),
    .pending_valid(pending_valid),
    .pending_slot(pending_slot),
    .pending_amplitude(pending_amplitude),
    .pending_phase(pending_phase),
    .slot_read(slot_read),
    .slot_address(slot_address),
    .slot_tap(slot_tap),
    .slot_amplitude(slot_amplitude),
    .slot_phase(slot_phase),
    .issue_free(issue_free)
  );

  // one template copy and datapath per slot
  for (genvar s = 0; s < TAIL_SLOTS; s++) begin : g_slot
    tcf_slot_datapath #(
      .COPY(s)
    ) u_datapath (
      .clk(clk),
      .reset_n(reset_n),
      .reset_sync_n(reset_sync_n),
      .hold(hold),
      .scan_en(scan_en),
      .slot_read(slot_read[s]),
      .slot_address(slot_address[s]),
      .slot_tap(slot_tap[s]),
      .slot_amplitude(slot_amplitude[s]),
      .slot_phase(slot_phase[s]),
      .product(products[s]),
      .config_strobe(config_strobe),
      .config_high(config_high),
      .config_byte(config_byte),
      .config_address(config_address),
      .config_commit(config_commit),
      .config_copy_read(config_copy_read),
      .config_read(config_read),
      .readback(slot_readback[s]),
      .bist_start(bist_start),
      .command_enable(command_enable),
      .command_access(command_access),
      .command_write(command_write),
      .command_address(command_address),
      .command_data(command_data),
      .command_compare(command_compare),
      .bist_fail(macro_fail[s])
    );
  end

  // gather the read-back words of the units south of the band for the pulse fit to merge
  always_comb begin
    south_readback = input_readback;
    for (int s = 0; s < TAIL_SLOTS - 1; s++) begin
      south_readback = south_readback | slot_readback[s];
    end
  end

  // tail sum and subtraction
  tcf_tail_sum u_tail_sum (
    .clk(clk),
    .reset_n(reset_n),
    .issue_sample(issue_sample),
    .products(products),
    .corrected(corrected)
  );

  // pulse fit and records
  tcf_pulse_fit u_pulse_fit (
    .clk(clk),
    .reset_n(reset_n),
    .hold(hold),
    .run(run),
    .issue_valid(issue_valid),
    .issue_channel(issue_channel),
    .issue_fresh(issue_fresh),
    .issue_free(issue_free),
    .config_strobe(config_strobe),
    .config_high(config_high),
    .config_byte(config_byte),
    .config_address(config_address),
    .config_read(config_read),
    .readback_in(south_readback),
    .readback(fit_readback),
    .corrected(corrected),
    .sample_valid(sample_valid),
    .sample_channel(sample_channel),
    .pending_valid(pending_valid),
    .pending_slot(pending_slot),
    .pending_amplitude(pending_amplitude),
    .pending_phase(pending_phase),
    .record_push(record_push),
    .record_word(record_word)
  );

  // Register the merged word at the north edge with that of the last slot, whose strip lies
  // north of the band.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      readback <= '0;
    end else begin
      readback <= fit_readback | slot_readback[TAIL_SLOTS-1];
    end
  end

  // record queue on its own macro
  tcf_record_queue u_record_queue (
    .clk(clk),
    .reset_n(reset_n),
    .reset_sync_n(reset_sync_n),
    .clear(hold),
    .push(record_push),
    .push_data(record_word),
    .drop(record_drop_event),
    .record_ready(record_ready),
    .record_valid(record_valid),
    .record_data(record_data),
    .bist_start(bist_start),
    .command_enable(command_enable),
    .command_access(command_access),
    .command_write(command_write),
    .command_address(command_address),
    .command_data(command_data),
    .command_compare(command_compare),
    .bist_fail(macro_fail[TAIL_SLOTS])
  );

  // corrected stream output registers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_out_valid <= 1'b0;
      sample_out_channel <= '0;
      sample_out_value <= '0;
    end else begin
      sample_out_valid <= sample_valid && run && !hold;
      sample_out_channel <= sample_channel;
      sample_out_value <= corrected;
    end
  end

  // scan chains are stitched after the floorplan
  assign scan_out = '0;

endmodule
