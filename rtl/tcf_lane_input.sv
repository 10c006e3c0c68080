// Lane input and channel sequencer

module tcf_lane_input
  import tcf_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              hold,
  input  logic                              run,
  input  logic [CHANNELS*SAMPLE_BITS-1:0]   adc_sample,
  input  logic                              adc_strobe,
  input  logic                              config_strobe,
  input  logic                              config_high,
  input  logic [7:0]                        config_byte,
  input  logic [7:0]                        config_address,
  input  logic                              config_read,
  output logic [15:0]                       readback,
  output logic                              issue_valid,
  output logic [2:0]                        issue_channel,
  output logic                              issue_fresh,
  output logic                              issue_settled,
  output logic signed [SUBTRACTED_BITS-1:0] issue_sample,
  output logic                              in_step,
  output logic                              strobe_error_event
);

  localparam int FRAME_CYCLES = CHANNELS;
  localparam int IDLE_SPACING = 2 * CHANNELS + 1;
  localparam logic [4:0] PEDESTAL_PAGE = 5'b00010;

  logic [CHANNELS*SAMPLE_BITS-1:0] sample_q;
  logic                            strobe_q;
  logic [CHANNELS*SAMPLE_BITS-1:0] frame_shift;
  logic                            issuing;
  logic [2:0]                      next_channel;
  logic [4:0]                      spacing;
  logic                            tracking;
  logic [1:0]                      frames_since_restart;

  logic strobe;
  logic strobe_in_step;
  logic restart;
  logic issue_now;
  logic [SAMPLE_BITS-1:0] sample_now;
  logic [PEDESTAL_BITS-1:0] pedestal_now;

  logic [CHANNELS-1:0][PEDESTAL_BITS-1:0] pedestal_registers;
  logic [PEDESTAL_BITS-9:0]               high_bits;
  logic                                   write_pedestal;

  // capture the ADC bus at the south edge
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_q <= '0;
      strobe_q <= 1'b0;
    end else begin
      sample_q <= adc_sample;
      strobe_q <= adc_strobe;
    end
  end

  // classify the strobe
  assign strobe = strobe_q && run && !hold;
  assign strobe_in_step = strobe && tracking && (spacing == 5'(FRAME_CYCLES));
  assign restart = strobe && !strobe_in_step;

  // track the strobe spacing
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      spacing <= '0;
      tracking <= 1'b0;
      in_step <= 1'b0;
      frames_since_restart <= '0;
      strobe_error_event <= 1'b0;
    end else if (hold || !run) begin
      spacing <= '0;
      tracking <= 1'b0;
      in_step <= 1'b0;
      frames_since_restart <= '0;
      strobe_error_event <= 1'b0;
    end else begin
      strobe_error_event <= restart && tracking;
      if (strobe) begin
        spacing <= 5'd1;
        tracking <= 1'b1;
        in_step <= strobe_in_step;
      end else begin
        if (spacing != 5'(IDLE_SPACING)) begin
          spacing <= spacing + 5'd1;
        end

        // A strobe at the idle spacing or later is a first strobe, and is not counted.
        if (spacing == 5'(IDLE_SPACING - 1)) begin
          tracking <= 1'b0;
          in_step <= 1'b0;
        end
      end
      if (restart) begin
        frames_since_restart <= '0;
      end else if (strobe_in_step && frames_since_restart != 2'd2) begin
        frames_since_restart <= frames_since_restart + 2'd1;
      end
    end
  end

  // hold the frame and shift one channel out per cycle
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_shift <= '0;
      issuing <= 1'b0;
      next_channel <= '0;
    end else if (hold || !run) begin
      issuing <= 1'b0;
      next_channel <= '0;
    end else if (strobe) begin
      frame_shift <= sample_q;
      issuing <= 1'b1;
      next_channel <= '0;
    end else if (issuing) begin
      frame_shift <= frame_shift >> SAMPLE_BITS;
      issuing <= (next_channel != 3'd7);
      next_channel <= next_channel + 3'd1;
    end
  end

  // keep the high byte until the low byte completes the write
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      high_bits <= '0;
    end else if (config_strobe && config_high) begin
      high_bits <= config_byte[PEDESTAL_BITS-9:0];
    end
  end

  // hold the pedestals
  assign write_pedestal = config_strobe && !config_high && config_address[7:3] == PEDESTAL_PAGE;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pedestal_registers <= '0;
    end else if (hold) begin
      pedestal_registers <= '0;
    end else if (write_pedestal) begin
      pedestal_registers[config_address[2:0]] <= {high_bits, config_byte};
    end
  end

  // answer reads of the pedestals
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      readback <= '0;
    end else if (config_read && config_address[7:3] == PEDESTAL_PAGE) begin
      readback <= 16'(pedestal_registers[config_address[2:0]]);
    end else begin
      readback <= '0;
    end
  end

  // subtract the pedestal of the issued channel
  assign issue_now = issuing && run && !hold;
  assign sample_now = frame_shift[SAMPLE_BITS-1:0];
  assign pedestal_now = pedestal_registers[next_channel];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
      issue_channel <= '0;
      issue_fresh <= 1'b0;
      issue_settled <= 1'b0;
      issue_sample <= '0;
    end else begin
      issue_valid <= issue_now;
      issue_channel <= next_channel;
      issue_fresh <= (frames_since_restart == 2'd0);
      issue_settled <= (frames_since_restart == 2'd2);
      issue_sample <= $signed({1'b0, sample_now}) - $signed({1'b0, pedestal_now});
    end
  end

endmodule
