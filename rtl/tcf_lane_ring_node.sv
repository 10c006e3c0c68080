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
  input  logic                in_step,
  input  logic                pulse_event,
  input  logic [2:0]          pulse_channel,
  input  logic                pulse_not_subtracted,
  input  logic                record_drop_event,
  input  logic                strobe_error_event,
  input  logic [TAIL_SLOTS:0] bist_fail,
  output logic                config_strobe,
  output logic                config_high,
  output logic [7:0]          config_byte,
  output logic [7:0]          config_address,
  output logic                config_commit,
  output logic                config_copy_read,
  output logic                config_read,
  input  logic [15:0]         readback
);

  localparam logic [15:0] BIST_FAIL_ADDRESS = 16'h0038;
  localparam logic [2:0] READBACK_WAIT = 3'd5;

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

  // Pass HYSTERESIS, FRAME, PEDESTAL, THRESHOLD and TEMPLATE_DATA to the units that hold them.
  function automatic logic remote_register(input logic [5:0] address);
    remote_register = address == 6'h02 || address == 6'h03 || address[5:4] == 2'b01 || address[5:2] == 4'b1101;
  endfunction

  // decode writes
  logic       write_control;
  logic       write_status;
  logic [7:0] clear_overflow;
  logic       clear_pulse;
  logic       clear_record_drop;
  logic       clear_strobe_error;
  logic       write_template_address;
  logic       write_template_copy;
  logic       write_remote;
  logic       copy_allowed;

  assign write_control = core_write && core_write_address == 6'h00;
  assign write_status = core_write && core_write_address == 6'h01;
  assign clear_pulse = core_write && core_write_address == 6'h28;
  assign clear_record_drop = core_write && core_write_address == 6'h29;
  assign clear_strobe_error = core_write && core_write_address == 6'h2A;
  assign write_template_address = core_write && core_write_address == 6'h30;
  assign write_template_copy = core_write && core_write_address == 6'h31;
  assign write_remote = core_write && remote_register(core_write_address);

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel_decode
    assign clear_overflow[channel] = core_write && core_write_address == 6'(32 + channel);
  end

  assign copy_allowed = !run && core_write_data[2:0] < 3'(TAIL_SLOTS);

  logic       template_write_refused;
  logic       template_read_refused;
  logic [1:0] write_step;

  // hold the run bit
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      run <= 1'b0;
    end else if (core_hold) begin
      run <= 1'b0;
    end else if (write_control) begin
      run <= core_write_data[0];
    end
  end

  // keep the sticky template flags
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      template_write_refused <= 1'b0;
      template_read_refused <= 1'b0;
    end else if (core_hold) begin
      template_write_refused <= 1'b0;
      template_read_refused <= 1'b0;
    end else begin
      if (write_step == 2'd2 && run) begin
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
  logic [7:0]       overflow_event;
  logic [7:0][15:0] overflow_count;
  logic [15:0]      pulse_count;
  logic [15:0]      record_drop_count;
  logic [15:0]      strobe_error_count;

  // Take the overflows from the record on its way to the queue, because the record carries
  // the channel and the flag in the cycle in which the fit counts the overflow.
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_overflow
    assign overflow_event[channel] = pulse_event && pulse_not_subtracted && pulse_channel == 3'(channel);

    tcf_ring_counter u_counter (
      .clk(clk),
      .reset_n(core_reset_n),
      .hold(core_hold),
      .increment(overflow_event[channel]),
      .clear(clear_overflow[channel]),
      .count(overflow_count[channel])
    );
  end

  // Keep the sticky overflow flag. It takes the counters' increments, so an overflow sets it
  // even when its record is dropped later or its counter has saturated.
  logic slot_overflow;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      slot_overflow <= 1'b0;
    end else if (core_hold) begin
      slot_overflow <= 1'b0;
    end else if (overflow_event != '0) begin
      slot_overflow <= 1'b1;
    end else if (write_status) begin
      slot_overflow <= 1'b0;
    end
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

  // Step through a write to a unit: high byte, low byte, then the commit after TEMPLATE_DATA3.
  // The entry stays in core_write_data meanwhile, since the crossing pops nothing while busy.
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      write_step <= 2'd0;
    end else if (core_hold) begin
      write_step <= 2'd0;
    end else if (write_remote) begin
      write_step <= 2'd1;
    end else if (write_step == 2'd1 && core_write_address == 6'h37) begin
      write_step <= 2'd2;
    end else begin
      write_step <= 2'd0;
    end
  end

  // decode reads
  logic        read_remote;
  logic        read_template_data;
  logic [2:0]  read_wait;
  logic [7:0]  template_address;
  logic [15:0] register_data;

  assign read_remote = core_read && remote_register(core_read_address);
  assign read_template_data = config_address[7:2] == 6'b001101;

  // drive the byte bus
  always_ff @(posedge clk) begin
    if (!core_reset_sync_n || core_hold) begin
      config_strobe <= 1'b0;
      config_high <= 1'b0;
      config_byte <= '0;
      config_address <= '0;
      config_commit <= 1'b0;
      config_copy_read <= 1'b0;
      config_read <= 1'b0;
      template_address <= '0;
    end else begin
      config_strobe <= write_remote || write_step == 2'd1;
      config_commit <= write_step == 2'd2 && !run;
      config_copy_read <= write_template_copy && copy_allowed;
      config_read <= read_remote || (config_read && read_wait != 3'd1);

      if (write_remote) begin
        config_high <= 1'b1;
        config_byte <= core_write_data[15:8];
        config_address <= {2'b00, core_write_address};
      end else if (write_step == 2'd1) begin
        config_high <= 1'b0;
        config_byte <= core_write_data[7:0];
      end else if (write_step == 2'd2 && !run) begin
        config_address <= template_address;
      end else if (write_template_copy && copy_allowed) begin
        config_byte <= core_write_data[7:0];
        config_address <= template_address;
      end else if (read_remote) begin
        config_address <= {2'b00, core_read_address};
      end

      if (write_template_address) begin
        template_address <= core_write_data[7:0];
      end else if (config_commit) begin
        template_address <= template_address + 8'd1;
      end
    end
  end

  // Wait five cycles for the read-back bus. The addressed unit registers its word, the pulse fit
  // merges the units south of the band and the lane registers the total, so the word is ready
  // after four cycles and the fifth is margin.
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_wait <= 3'd0;
    end else if (core_hold) begin
      read_wait <= 3'd0;
    end else if (read_remote) begin
      read_wait <= READBACK_WAIT;
    end else if (read_wait != 3'd0) begin
      read_wait <= read_wait - 3'd1;
    end
  end

  // select the register to read
  always_comb begin
    register_data = '0;
    case (core_read_address[5:3])
      3'b000: begin
        case (core_read_address[2:0])
          3'd0: register_data = {15'b0, run};
          3'd1: register_data = {11'b0, slot_overflow, template_read_refused, template_write_refused, in_step, run};
          default: register_data = '0;
        endcase
      end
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
  assign core_answer = (core_read && !read_remote) || read_wait == 3'd1;
  assign core_answer_refused = read_wait == 3'd1 && read_template_data && template_read_refused;
  assign core_answer_data = read_wait == 3'd1 ? (core_answer_refused ? 16'b0 : readback) : register_data;
  assign core_busy = write_step != 2'd0 || read_wait != 3'd0;

  // checks
  assert_overflow_kept: assert property (@(posedge clk) disable iff (!core_reset_n)
                                         !core_hold && overflow_event != '0 |=> slot_overflow)
    else $error("tcf_lane_ring_node: an overflow left STATUS[4] clear");

  assert_status_read: assert property (@(posedge clk) disable iff (!core_reset_n)
                                       core_read && core_read_address == 6'h01
                                       |-> core_answer_data[4] == slot_overflow)
    else $error("tcf_lane_ring_node: a STATUS read did not answer the flag as it stood");

endmodule
