// Pulse fit and record

module tcf_pulse_fit
  import tcf_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                hold,
  input  logic                                run,
  input  logic                                issue_valid,
  input  logic [2:0]                          issue_channel,
  input  logic                                issue_fresh,
  input  logic [TAIL_SLOTS-1:0]               issue_free,
  input  logic                                config_strobe,
  input  logic                                config_high,
  input  logic [7:0]                          config_byte,
  input  logic [7:0]                          config_address,
  input  logic                                config_read,
  input  logic [15:0]                         readback_in,
  output logic [15:0]                         readback,
  input  logic signed [CORRECTED_BITS-1:0]    corrected,
  output logic                                sample_valid,
  output logic [2:0]                          sample_channel,
  output logic                                pending_valid,
  output logic [TAIL_SLOTS-1:0]               pending_slot,
  output logic [AMP_BITS-1:0]                 pending_amplitude,
  output logic [PHASE_BITS-1:0]               pending_phase,
  output logic                                record_push,
  output logic [RECORD_BITS-1:0]              record_word
);

  localparam int SEQUENCE_STAGES = 9;
  localparam int CURVATURE_BITS = 14;
  localparam int RISE_BITS = 13;
  localparam int REMAINDER_BITS = CURVATURE_BITS;
  localparam int TRIAL_BITS = CURVATURE_BITS + 4;
  localparam int GAIN_BITS = 5;
  localparam int RAW_AMP_BITS = AMP_BITS + 1;
  localparam int PENDING_STAGES = 3;
  localparam logic [7:0] HYSTERESIS_ADDRESS = 8'h02;
  localparam logic [7:0] FRAME_ADDRESS = 8'h03;
  localparam logic [4:0] THRESHOLD_PAGE = 5'b00011;
  localparam logic [THRESHOLD_BITS-1:0] THRESHOLD_RESET = '1;

  localparam logic [1:0] ARMED = 2'd0;
  localparam logic [1:0] RISING = 2'd1;
  localparam logic [1:0] FALLING = 2'd2;

  typedef struct packed {
    logic                  valid;
    logic [2:0]            channel;
    logic                  fresh;
    logic [TAIL_SLOTS-1:0] free;
  } sequence_t;

  typedef struct packed {
    logic                      valid;
    logic [2:0]                channel;
    logic [5:0]                frame;
    logic [TAIL_SLOTS-1:0]     free;
    logic [AMP_BITS-1:0]       peak;
    logic [CURVATURE_BITS-1:0] curvature;
  } fit_t;

  typedef struct packed {
    logic                  valid;
    logic [TAIL_SLOTS-1:0] slot;
    logic [AMP_BITS-1:0]   amplitude;
    logic [PHASE_BITS-1:0] phase;
  } pending_t;

  sequence_t sequence_pipe [SEQUENCE_STAGES];

  logic [CHANNELS-1:0][THRESHOLD_BITS-1:0] threshold_registers;
  logic [THRESHOLD_BITS-1:0]               hysteresis;
  logic [THRESHOLD_BITS-9:0]               high_bits;
  logic                                    write_low;
  logic [15:0]                             own_readback;
  logic [FRAME_BITS-1:0]                   frame_number;
  logic [5:0]                              head_frame;

  logic [THRESHOLD_BITS-1:0]        threshold_next;
  logic [THRESHOLD_BITS-1:0]        threshold_q;
  logic signed [THRESHOLD_BITS:0]   rearm_q;

  logic [CHANNELS-1:0][1:0]                       state;
  logic [CHANNELS-1:0][CORRECTED_BITS-1:0]        previous;
  logic [CHANNELS-1:0][CORRECTED_BITS-1:0]        older;

  logic [1:0]                        head_state;
  logic signed [CORRECTED_BITS-1:0]  head_previous;
  logic signed [CORRECTED_BITS-1:0]  head_older;
  logic [1:0]                        next_state;
  logic                              fit;
  logic [CURVATURE_BITS-1:0]         curvature;
  logic [RISE_BITS-1:0]              rise;

  fit_t                        numerator_q;
  logic [RISE_BITS-1:0]        rise_q;
  fit_t                        divide_q;
  logic [REMAINDER_BITS-1:0]   remainder_q;
  logic [1:0]                  quotient_high_q;
  fit_t                        quotient_q;
  logic [PHASE_BITS-1:0]       phase_q;

  logic [CURVATURE_BITS+1:0]   curvature_triple;
  logic [CURVATURE_BITS+1:0]   curvature_triple_q;
  logic [TRIAL_BITS*3-1:0]     trials_high;
  logic [TRIAL_BITS*3-1:0]     trials_low;

  logic [GAIN_BITS-1:0]              gain;
  logic [AMP_BITS+8:0]               corrected_amplitude;
  logic [RAW_AMP_BITS-1:0]           raw_amplitude;
  logic                              amplitude_valid;
  logic [2:0]                        amplitude_channel;
  logic [5:0]                        amplitude_frame;
  logic [TAIL_SLOTS-1:0]             amplitude_free;
  logic [AMP_BITS-1:0]               amplitude_q;
  logic [PHASE_BITS-1:0]             amplitude_phase;

  logic [TAIL_SLOTS-1:0]       lowest_free;
  pending_t                    pending_pipe [PENDING_STAGES];

  function automatic logic [GAIN_BITS-1:0] phase_gain(input logic [PHASE_BITS-1:0] phase);
    case (phase)
      4'd0: phase_gain = 5'd28;
      4'd1: phase_gain = 5'd21;
      4'd2: phase_gain = 5'd15;
      4'd3: phase_gain = 5'd10;
      4'd4: phase_gain = 5'd6;
      4'd5: phase_gain = 5'd3;
      4'd6: phase_gain = 5'd1;
      4'd7: phase_gain = 5'd0;
      4'd8: phase_gain = 5'd0;
      4'd9: phase_gain = 5'd1;
      4'd10: phase_gain = 5'd3;
      4'd11: phase_gain = 5'd6;
      4'd12: phase_gain = 5'd10;
      4'd13: phase_gain = 5'd15;
      4'd14: phase_gain = 5'd21;
      default: phase_gain = 5'd28;
    endcase
  endfunction

  // keep the high byte until the low byte completes the write
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      high_bits <= '0;
    end else if (config_strobe && config_high) begin
      high_bits <= config_byte[THRESHOLD_BITS-9:0];
    end
  end

  // hold the thresholds and the hysteresis
  assign write_low = config_strobe && !config_high;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      threshold_registers <= {CHANNELS{THRESHOLD_RESET}};
      hysteresis <= '0;
    end else if (hold) begin
      threshold_registers <= {CHANNELS{THRESHOLD_RESET}};
      hysteresis <= '0;
    end else begin
      if (write_low && config_address[7:3] == THRESHOLD_PAGE) begin
        threshold_registers[config_address[2:0]] <= {high_bits, config_byte};
      end
      if (write_low && config_address == HYSTERESIS_ADDRESS) begin
        hysteresis <= {high_bits, config_byte};
      end
    end
  end

  // Merge the read-back words of the units south of the band with this unit's own, so that
  // one word crosses to the ring node.
  always_comb begin
    own_readback = '0;
    if (config_read && config_address[7:3] == THRESHOLD_PAGE) begin
      own_readback = 16'(threshold_registers[config_address[2:0]]);
    end else if (config_read && config_address == HYSTERESIS_ADDRESS) begin
      own_readback = 16'(hysteresis);
    end else if (config_read && config_address == FRAME_ADDRESS) begin
      own_readback = 16'(frame_number);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      readback <= '0;
    end else begin
      readback <= own_readback | readback_in;
    end
  end

  // carry the issue fields alongside the tail pipeline
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < SEQUENCE_STAGES; i++) begin
        sequence_pipe[i] <= '0;
      end
    end else begin
      sequence_pipe[0].valid <= issue_valid && run && !hold;
      sequence_pipe[0].channel <= issue_channel;
      sequence_pipe[0].fresh <= issue_fresh;
      sequence_pipe[0].free <= issue_free;
      for (int i = 1; i < SEQUENCE_STAGES; i++) begin
        sequence_pipe[i] <= sequence_pipe[i-1];
        sequence_pipe[i].valid <= sequence_pipe[i-1].valid && run && !hold;
      end
    end
  end

  assign sample_valid = sequence_pipe[SEQUENCE_STAGES-1].valid;
  assign sample_channel = sequence_pipe[SEQUENCE_STAGES-1].channel;

  // Count a frame when its channel 0 leaves on the corrected stream, as the top counts it. A
  // sample issued before run falls can still be dropped on its way here.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_number <= '0;
    end else if (hold) begin
      frame_number <= '0;
    end else if (sample_valid && run && sample_channel == 3'd0) begin
      frame_number <= frame_number + 1'b1;
    end
  end

  assign head_frame = (sample_channel == 3'd0) ? frame_number[5:0] : frame_number[5:0] - 6'd1;

  // select the thresholds one cycle ahead
  assign threshold_next = threshold_registers[sequence_pipe[SEQUENCE_STAGES-2].channel];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      threshold_q <= '0;
      rearm_q <= '0;
    end else begin
      threshold_q <= threshold_next;
      rearm_q <= $signed({1'b0, threshold_next}) - $signed({1'b0, hysteresis});
    end
  end

  // read the channel state, cleared after a restart
  assign head_state = sequence_pipe[SEQUENCE_STAGES-1].fresh ? ARMED : state[0];
  assign head_previous = sequence_pipe[SEQUENCE_STAGES-1].fresh ? '0 : $signed(previous[0]);
  assign head_older = sequence_pipe[SEQUENCE_STAGES-1].fresh ? '0 : $signed(older[0]);

  // test for onset, peak and re-arm
  always_comb begin
    next_state = head_state;
    fit = 1'b0;
    case (head_state)
      ARMED: begin
        if ((THRESHOLD_BITS+2)'(corrected) > $signed({2'b00, threshold_q})) begin
          next_state = RISING;
        end
      end
      RISING: begin
        if (corrected <= head_previous) begin
          next_state = FALLING;
          fit = 1'b1;
        end
      end
      default: begin
        if (corrected < rearm_q) begin
          next_state = ARMED;
        end
      end
    endcase
  end

  // Form the fit numerators from a = older, b = previous and c = corrected. Both are positive
  // in a fit and fit their widths, so the sums are taken modulo those widths.
  assign curvature = (CURVATURE_BITS'(head_previous) << 1)
                   - CURVATURE_BITS'(head_older)
                   - CURVATURE_BITS'(corrected);
  assign rise = RISE_BITS'(head_previous) - RISE_BITS'(head_older);

  // rotate the channel states by one per sample
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= '0;
    end else if (hold || !run) begin
      state <= '0;
    end else if (sample_valid) begin
      for (int c = 0; c < CHANNELS - 1; c++) begin
        state[c] <= state[c+1];
      end
      state[CHANNELS-1] <= next_state;
    end
  end

  // rotate the sample history with them
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      previous <= '0;
      older <= '0;
    end else if (sample_valid) begin
      for (int c = 0; c < CHANNELS - 1; c++) begin
        previous[c] <= previous[c+1];
        older[c] <= older[c+1];
      end
      previous[CHANNELS-1] <= corrected;
      older[CHANNELS-1] <= head_previous;
    end
  end

  // register the fit and its numerators
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      numerator_q <= '0;
      rise_q <= '0;
    end else begin
      numerator_q.valid <= sample_valid && fit && run && !hold;
      numerator_q.channel <= sequence_pipe[SEQUENCE_STAGES-1].channel;
      numerator_q.frame <= head_frame;
      numerator_q.free <= sequence_pipe[SEQUENCE_STAGES-1].free;
      numerator_q.peak <= head_previous[AMP_BITS-1:0];
      numerator_q.curvature <= curvature;
      rise_q <= rise;
    end
  end

  // Take two restoring division steps at once. The three trials 2r - D, 4r - D and 4r - 3D
  // are formed side by side, so a step costs one subtraction and a choice.
  function automatic logic [TRIAL_BITS*3-1:0] divide_trials(
    input logic [REMAINDER_BITS-1:0] remainder,
    input logic [CURVATURE_BITS-1:0] divisor,
    input logic [CURVATURE_BITS+1:0] divisor_triple
  );
    logic [TRIAL_BITS-1:0] double_trial;
    logic [TRIAL_BITS-1:0] quad_trial;
    logic [TRIAL_BITS-1:0] quad_triple_trial;
    double_trial = (TRIAL_BITS'(remainder) << 1) - TRIAL_BITS'(divisor);
    quad_trial = (TRIAL_BITS'(remainder) << 2) - TRIAL_BITS'(divisor);
    quad_triple_trial = (TRIAL_BITS'(remainder) << 2) - TRIAL_BITS'(divisor_triple);
    divide_trials = {double_trial, quad_trial, quad_triple_trial};
  endfunction

  function automatic logic [1:0] quotient_bits(input logic [TRIAL_BITS*3-1:0] trials);
    logic high;
    logic low;
    high = !trials[TRIAL_BITS*3-1];
    low = high ? !trials[TRIAL_BITS-1] : !trials[TRIAL_BITS*2-1];
    quotient_bits = {high, low};
  endfunction

  function automatic logic [REMAINDER_BITS-1:0] next_remainder(
    input logic [REMAINDER_BITS-1:0] remainder,
    input logic [TRIAL_BITS*3-1:0]   trials
  );
    case (quotient_bits(trials))
      2'b11: next_remainder = trials[REMAINDER_BITS-1:0];
      2'b10: next_remainder = REMAINDER_BITS'(trials[TRIAL_BITS*2 +: REMAINDER_BITS] << 1);
      2'b01: next_remainder = trials[TRIAL_BITS +: REMAINDER_BITS];
      default: next_remainder = REMAINDER_BITS'(remainder << 2);
    endcase
  endfunction

  // Divide 16 * rise by the curvature, two quotient bits per cycle. Since rise never exceeds
  // the curvature, rise equal to it gives all ones, which is the clamp to 15.
  assign curvature_triple = (CURVATURE_BITS+2)'(numerator_q.curvature)
                          + ((CURVATURE_BITS+2)'(numerator_q.curvature) << 1);
  assign trials_high = divide_trials(REMAINDER_BITS'(rise_q), numerator_q.curvature, curvature_triple);
  assign trials_low = divide_trials(remainder_q, divide_q.curvature, curvature_triple_q);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      divide_q <= '0;
      remainder_q <= '0;
      quotient_high_q <= '0;
      curvature_triple_q <= '0;
      quotient_q <= '0;
      phase_q <= '0;
    end else begin
      divide_q <= numerator_q;
      divide_q.valid <= numerator_q.valid && run && !hold;
      remainder_q <= next_remainder(REMAINDER_BITS'(rise_q), trials_high);
      quotient_high_q <= quotient_bits(trials_high);
      curvature_triple_q <= curvature_triple;
      quotient_q <= divide_q;
      quotient_q.valid <= divide_q.valid && run && !hold;
      phase_q <= {quotient_high_q, quotient_bits(trials_low)};
    end
  end

  // correct the amplitude for the phase
  assign gain = phase_gain(phase_q);
  assign corrected_amplitude = {quotient_q.peak, 8'h00} + (AMP_BITS+9)'(quotient_q.curvature) * gain;
  assign raw_amplitude = RAW_AMP_BITS'(corrected_amplitude >> 8);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      amplitude_valid <= 1'b0;
      amplitude_channel <= '0;
      amplitude_frame <= '0;
      amplitude_free <= '0;
      amplitude_q <= '0;
      amplitude_phase <= '0;
    end else begin
      amplitude_valid <= quotient_q.valid && run && !hold;
      amplitude_channel <= quotient_q.channel;
      amplitude_frame <= quotient_q.frame;
      amplitude_free <= quotient_q.free;
      amplitude_q <= raw_amplitude[AMP_BITS] ? '1 : raw_amplitude[AMP_BITS-1:0];
      amplitude_phase <= phase_q;
    end
  end

  // allocate the lowest slot that will be free at the insertion
  always_comb begin
    lowest_free = '0;
    for (int s = TAIL_SLOTS - 1; s >= 0; s--) begin
      if (amplitude_free[s]) begin
        lowest_free = '0;
        lowest_free[s] = 1'b1;
      end
    end
  end

  // queue the record, flagged when no slot is free
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      record_push <= 1'b0;
      record_word <= '0;
    end else begin
      record_push <= amplitude_valid && run && !hold;
      record_word <= {WORD_RECORD, 2'b00, amplitude_channel, !(|amplitude_free), 1'b0,
                      amplitude_q, amplitude_phase, amplitude_frame};
    end
  end

  // Hold the allocated pulse for the two spare cycles of the loop, until sample n+2 of the
  // channel reads its slots.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < PENDING_STAGES; i++) begin
        pending_pipe[i] <= '0;
      end
    end else begin
      pending_pipe[0].valid <= amplitude_valid && (|amplitude_free) && run && !hold;
      pending_pipe[0].slot <= lowest_free;
      pending_pipe[0].amplitude <= amplitude_q;
      pending_pipe[0].phase <= amplitude_phase;
      for (int i = 1; i < PENDING_STAGES; i++) begin
        pending_pipe[i] <= pending_pipe[i-1];
        pending_pipe[i].valid <= pending_pipe[i-1].valid && run && !hold;
      end
    end
  end

  assign pending_valid = pending_pipe[PENDING_STAGES-1].valid;
  assign pending_slot = pending_pipe[PENDING_STAGES-1].slot;
  assign pending_amplitude = pending_pipe[PENDING_STAGES-1].amplitude;
  assign pending_phase = pending_pipe[PENDING_STAGES-1].phase;

endmodule
