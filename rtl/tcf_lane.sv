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

  logic                                    run;
  logic [THRESHOLD_BITS-1:0]               hysteresis;
  logic [CHANNELS*PEDESTAL_BITS-1:0]       pedestals;
  logic [CHANNELS*THRESHOLD_BITS-1:0]      thresholds;
  logic                                    template_strobe;
  logic [2:0]                              template_index;
  logic [7:0]                              template_byte;
  logic                                    template_commit;
  logic                                    template_read;
  logic [2:0]                              template_copy;
  logic [7:0]                              template_address;
  logic [1:0]                              template_readback_select;
  logic [15:0]                             template_readback;
  logic [TAIL_SLOTS-1:0][15:0]             slot_readback;
  logic [15:0]                             readback_any;

  logic                              issue_valid;
  logic [2:0]                        issue_channel;
  logic                              issue_fresh;
  logic                              issue_settled;
  logic [5:0]                        issue_frame;
  logic signed [SUBTRACTED_BITS-1:0] issue_sample;
  logic                              in_step;
  logic [FRAME_BITS-1:0]             frame_number;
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
  logic [CHANNELS-1:0]              overflow_event;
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
    .hysteresis(hysteresis),
    .pedestals(pedestals),
    .thresholds(thresholds),
    .in_step(in_step),
    .frame_number(frame_number),
    .overflow_event(overflow_event),
    .pulse_event(record_push),
    .record_drop_event(record_drop_event),
    .strobe_error_event(strobe_error_event),
    .bist_fail(bist_fail),
    .template_strobe(template_strobe),
    .template_index(template_index),
    .template_byte(template_byte),
    .template_commit(template_commit),
    .template_read(template_read),
    .template_copy(template_copy),
    .template_address(template_address),
    .template_readback_select(template_readback_select),
    .template_readback(template_readback)
  );

  // ADC capture, sequencer and pedestals
  tcf_lane_input u_input (
    .clk(clk),
    .reset_n(reset_n),
    .hold(hold),
    .run(run),
    .adc_sample(adc_sample),
    .adc_strobe(adc_strobe),
    .pedestals(pedestals),
    .issue_valid(issue_valid),
    .issue_channel(issue_channel),
    .issue_fresh(issue_fresh),
    .issue_settled(issue_settled),
    .issue_frame(issue_frame),
    .issue_sample(issue_sample),
    .in_step(in_step),
    .frame_number(frame_number),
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
      .template_strobe(template_strobe),
      .template_index(template_index),
      .template_byte(template_byte),
      .template_commit(template_commit),
      .template_read(template_read),
      .template_copy(template_copy),
      .template_address(template_address),
      .template_readback_select(template_readback_select),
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

  // collect the read-back word of the selected copy
  always_comb begin
    readback_any = '0;
    for (int s = 0; s < TAIL_SLOTS; s++) begin
      readback_any = readback_any | slot_readback[s];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      template_readback <= '0;
    end else begin
      template_readback <= readback_any;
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
    .issue_frame(issue_frame),
    .issue_free(issue_free),
    .thresholds(thresholds),
    .hysteresis(hysteresis),
    .corrected(corrected),
    .sample_valid(sample_valid),
    .sample_channel(sample_channel),
    .pending_valid(pending_valid),
    .pending_slot(pending_slot),
    .pending_amplitude(pending_amplitude),
    .pending_phase(pending_phase),
    .record_push(record_push),
    .record_word(record_word),
    .overflow_event(overflow_event)
  );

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
