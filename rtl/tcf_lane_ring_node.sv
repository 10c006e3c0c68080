// Lane ring node and registers

module tcf_lane_ring_node
  import tcf_pkg::*;
(
  input  logic                clk,
  input  logic                core_reset_n,
  input  logic                core_reset_sync_n,
  input  logic                core_hold,
  input  logic                ring_clk,
  input  logic                ring_reset_n,
  input  logic [7:0]          ring_in,
  input  logic                ring_in_valid,
  output logic [7:0]          ring_out,
  output logic                ring_out_valid,
  output logic                run,
  output logic [11:0]         hysteresis,
  output logic [79:0]         pedestals,
  output logic [95:0]         thresholds,
  input  logic                in_step,
  input  logic [11:0]         frame_number,
  input  logic [7:0]          overflow_event,
  input  logic                pulse_event,
  input  logic                record_drop_event,
  input  logic                strobe_error_event,
  input  logic [TAIL_SLOTS:0] bist_fail,
  output logic                template_strobe,
  output logic [2:0]          template_index,
  output logic [7:0]          template_byte,
  output logic                template_commit,
  output logic                template_read,
  output logic [2:0]          template_copy,
  output logic [7:0]          template_address,
  output logic [1:0]          template_readback_select,
  input  logic [15:0]         template_readback
);

  localparam logic [15:0] BIST_FAIL_ADDRESS = 16'h0038;
  localparam logic [11:0] THRESHOLD_RESET = 12'd4095;

  // ring side
  logic [15:0]         parser_address;
  logic                local_hit;
  logic [15:0]         local_data;
  logic                ring_up;
  logic                write_ready;
  logic                write_push;
  logic [5:0]          write_address;
  logic [15:0]         write_data;
  logic                read_start;
  logic [5:0]          read_address;
  logic                read_waiting;
  logic [15:0]         read_data;
  logic                read_refused;
  logic [TAIL_SLOTS:0] bist_fail_synced;

  // core side
  logic                core_write;
  logic [5:0]          core_write_address;
  logic [15:0]         core_write_data;
  logic                core_read;
  logic [5:0]          core_read_address;
  logic                core_busy;
  logic                core_answer;
  logic [15:0]         core_answer_data;
  logic                core_answer_refused;

  tcf_ring_parser #(
    .LANE_NODE(1'b1)
  ) u_parser (
    .ring_clk(ring_clk),
    .ring_reset_n(ring_reset_n),
    .ring_in(ring_in),
    .ring_in_valid(ring_in_valid),
    .ring_out(ring_out),
    .ring_out_valid(ring_out_valid),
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

  // Serve BIST_FAIL from the ring domain, because the core counts as in reset during BIST.
  tcf_sync #(
    .WIDTH(TAIL_SLOTS + 1)
  ) u_bist_fail_sync (
    .clk(ring_clk),
    .rst_n(ring_reset_n),
    .d(bist_fail),
    .q(bist_fail_synced)
  );

  assign local_hit = parser_address == BIST_FAIL_ADDRESS;
  assign local_data = 16'(bist_fail_synced);

  tcf_ring_crossing u_crossing (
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
    .core_busy(core_busy),
    .core_answer(core_answer),
    .core_answer_data(core_answer_data),
    .core_answer_refused(core_answer_refused)
  );

  // decode writes
  logic       write_control;
  logic       write_status;
  logic       write_hysteresis;
  logic [7:0] write_pedestal;
  logic [7:0] write_threshold;
  logic [7:0] clear_overflow;
  logic       clear_pulse;
  logic       clear_record_drop;
  logic       clear_strobe_error;
  logic       write_template_address;
  logic       write_template_copy;
  logic       write_template_data;
  logic       copy_allowed;

  assign write_control = core_write && core_write_address == 6'h00;
  assign write_status = core_write && core_write_address == 6'h01;
  assign write_hysteresis = core_write && core_write_address == 6'h02;
  assign clear_pulse = core_write && core_write_address == 6'h28;
  assign clear_record_drop = core_write && core_write_address == 6'h29;
  assign clear_strobe_error = core_write && core_write_address == 6'h2A;
  assign write_template_address = core_write && core_write_address == 6'h30;
  assign write_template_copy = core_write && core_write_address == 6'h31;
  assign write_template_data = core_write && core_write_address[5:2] == 4'b1101;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel_decode
    assign write_pedestal[channel] = core_write && core_write_address == 6'(16 + channel);
    assign write_threshold[channel] = core_write && core_write_address == 6'(24 + channel);
    assign clear_overflow[channel] = core_write && core_write_address == 6'(32 + channel);
  end

  assign copy_allowed = !run && core_write_data[2:0] < 3'(TAIL_SLOTS);

  // hold the configuration
  logic [7:0][PEDESTAL_BITS-1:0]  pedestal_registers;
  logic [7:0][THRESHOLD_BITS-1:0] threshold_registers;
  logic                           template_write_refused;
  logic                           template_read_refused;
  logic [1:0]                     template_step;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      run <= 1'b0;
      hysteresis <= '0;
      pedestal_registers <= '0;
      threshold_registers <= {8{THRESHOLD_RESET}};
    end else if (core_hold) begin
      run <= 1'b0;
      hysteresis <= '0;
      pedestal_registers <= '0;
      threshold_registers <= {8{THRESHOLD_RESET}};
    end else begin
      if (write_control) begin
        run <= core_write_data[0];
      end
      if (write_hysteresis) begin
        hysteresis <= core_write_data[11:0];
      end
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (write_pedestal[channel]) begin
          pedestal_registers[channel] <= core_write_data[PEDESTAL_BITS-1:0];
        end
        if (write_threshold[channel]) begin
          threshold_registers[channel] <= core_write_data[THRESHOLD_BITS-1:0];
        end
      end
    end
  end

  assign pedestals = pedestal_registers;
  assign thresholds = threshold_registers;

  // keep the sticky template flags
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      template_write_refused <= 1'b0;
      template_read_refused <= 1'b0;
    end else if (core_hold) begin
      template_write_refused <= 1'b0;
      template_read_refused <= 1'b0;
    end else begin
      if (template_step == 2'd2 && run) begin
        template_write_refused <= 1'b1;
      end else if (write_status) begin
        template_write_refused <= 1'b0;
      end
      if (write_template_copy && !copy_allowed) begin
        template_read_refused <= 1'b1;
      end else if (write_status) begin
        template_read_refused <= 1'b0;
      end
    end
  end

  // count events
  logic [7:0][15:0] overflow_count;
  logic [15:0]      pulse_count;
  logic [15:0]      record_drop_count;
  logic [15:0]      strobe_error_count;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_overflow
    tcf_ring_counter u_counter (
      .clk(clk),
      .reset_n(core_reset_n),
      .hold(core_hold),
      .increment(overflow_event[channel]),
      .clear(clear_overflow[channel]),
      .count(overflow_count[channel])
    );
  end

  tcf_ring_counter u_pulse_counter (
    .clk(clk),
    .reset_n(core_reset_n),
    .hold(core_hold),
    .increment(pulse_event),
    .clear(clear_pulse),
    .count(pulse_count)
  );

  tcf_ring_counter u_record_drop_counter (
    .clk(clk),
    .reset_n(core_reset_n),
    .hold(core_hold),
    .increment(record_drop_event),
    .clear(clear_record_drop),
    .count(record_drop_count)
  );

  tcf_ring_counter u_strobe_error_counter (
    .clk(clk),
    .reset_n(core_reset_n),
    .hold(core_hold),
    .increment(strobe_error_event),
    .clear(clear_strobe_error),
    .count(strobe_error_count)
  );

  // Step through a template data write: low byte, high byte, then the commit after TEMPLATE_DATA3.
  // The entry stays in core_write_data meanwhile, since the crossing pops nothing while busy.
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      template_step <= 2'd0;
    end else if (core_hold) begin
      template_step <= 2'd0;
    end else if (write_template_data) begin
      template_step <= 2'd1;
    end else if (template_step == 2'd1 && core_write_address[1:0] == 2'd3) begin
      template_step <= 2'd2;
    end else begin
      template_step <= 2'd0;
    end
  end

  // decode reads
  logic        read_template_data;
  logic [1:0]  read_wait;
  logic [15:0] register_data;

  assign read_template_data = core_read && core_read_address[5:2] == 4'b1101;

  // drive the template bus
  always_ff @(posedge clk) begin
    if (!core_reset_sync_n || core_hold) begin
      template_strobe <= 1'b0;
      template_index <= '0;
      template_byte <= '0;
      template_commit <= 1'b0;
      template_read <= 1'b0;
      template_copy <= '0;
      template_address <= '0;
      template_readback_select <= '0;
    end else begin
      template_strobe <= write_template_data || template_step == 2'd1;
      if (write_template_data) begin
        template_index <= {core_write_address[1:0], 1'b0};
        template_byte <= core_write_data[7:0];
      end else if (template_step == 2'd1) begin
        template_index <= {core_write_address[1:0], 1'b1};
        template_byte <= core_write_address[1:0] == 2'd3 ? {4'b0, core_write_data[11:8]} : core_write_data[15:8];
      end
      template_commit <= template_step == 2'd2 && !run;
      template_read <= write_template_copy && copy_allowed;
      if (write_template_copy && copy_allowed) begin
        template_copy <= core_write_data[2:0];
      end
      if (write_template_address) begin
        template_address <= core_write_data[7:0];
      end else if (template_commit) begin
        template_address <= template_address + 8'd1;
      end
      if (read_template_data) begin
        template_readback_select <= core_read_address[1:0];
      end
    end
  end

  // Wait three cycles after setting the read-back select, one more than the strips need to
  // present the selected half.
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_wait <= 2'd0;
    end else if (core_hold) begin
      read_wait <= 2'd0;
    end else if (read_template_data) begin
      read_wait <= 2'd3;
    end else if (read_wait != 2'd0) begin
      read_wait <= read_wait - 2'd1;
    end
  end

  // select the register to read
  always_comb begin
    register_data = '0;
    case (core_read_address[5:3])
      3'b000: begin
        case (core_read_address[2:0])
          3'd0: register_data = {15'b0, run};
          3'd1: register_data = {12'b0, template_read_refused, template_write_refused, in_step, run};
          3'd2: register_data = {4'b0, hysteresis};
          3'd3: register_data = {4'b0, frame_number};
          default: register_data = '0;
        endcase
      end
      3'b010: register_data = 16'(pedestal_registers[core_read_address[2:0]]);
      3'b011: register_data = 16'(threshold_registers[core_read_address[2:0]]);
      3'b100: register_data = overflow_count[core_read_address[2:0]];
      3'b101: begin
        case (core_read_address[2:0])
          3'd0: register_data = pulse_count;
          3'd1: register_data = record_drop_count;
          3'd2: register_data = strobe_error_count;
          default: register_data = '0;
        endcase
      end
      3'b110: register_data = core_read_address[2:0] == 3'd0 ? {8'b0, template_address} : '0;
      default: register_data = '0;
    endcase
  end

  // A read of TEMPLATE_DATAi while TEMPLATE_COPY was refused answers refused, since the
  // read-back register still holds the older word.
  assign core_answer = (core_read && !read_template_data) || read_wait == 2'd1;
  assign core_answer_refused = read_wait == 2'd1 && template_read_refused;
  assign core_answer_data = read_wait == 2'd1 ? (template_read_refused ? 16'b0 : template_readback) : register_data;
  assign core_busy = template_step != 2'd0 || read_wait != 2'd0;

endmodule
