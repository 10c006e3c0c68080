// Lane zero suppression

module tcf_zero_suppress
  import tcf_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               clear,
  input  logic                               sample_valid,
  input  logic [2:0]                         sample_channel,
  input  logic [CORRECTED_BITS-1:0]          sample_value,
  input  logic [CHANNELS*THRESHOLD_BITS-1:0] thresholds,
  output logic                               admission_request,
  input  logic                               admission_grant,
  output logic                               sample_word_valid,
  output logic [WORD_BITS-1:0]               sample_word,
  output logic                               trailer_valid,
  output logic [WORD_BITS-1:0]               trailer_word,
  output logic                               cluster_drop_event
);

  localparam logic [1:0] LANE_ID = 2'(LANE);
  localparam int COUNT_BITS = 4;
  localparam int DROP_BITS = 6;

  // register the lane's stream
  logic                      input_valid;
  logic [2:0]                input_channel;
  logic [CORRECTED_BITS-1:0] input_value;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      input_channel <= '0;
      input_value <= '0;
    end else if (clear) begin
      input_valid <= 1'b0;
      input_channel <= '0;
      input_value <= '0;
    end else begin
      input_valid <= sample_valid;
      input_channel <= sample_channel;
      input_value <= sample_value;
    end
  end

  // compare against the channel threshold
  logic [THRESHOLD_BITS-1:0] threshold;
  logic                      over;
  logic [FRAME_BITS-1:0]     frame;
  logic [FRAME_BITS-1:0]     frame_next;

  assign threshold = thresholds[THRESHOLD_BITS*input_channel +: THRESHOLD_BITS];
  assign over = !input_value[CORRECTED_BITS-1] && (input_value[THRESHOLD_BITS-1:0] > threshold);

  // count frames from the channel-0 samples on the stream
  assign frame_next = (input_valid && input_channel == 3'd0) ? frame + 1'b1 : frame;

  logic                      compare_valid;
  logic [2:0]                compare_channel;
  logic [CORRECTED_BITS-1:0] compare_value;
  logic                      compare_over;
  logic [FRAME_BITS-1:0]     compare_frame;

  // The frame counter starts at all ones, so the first frame after a reset is frame 0.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame <= '1;
      compare_valid <= 1'b0;
      compare_channel <= '0;
      compare_value <= '0;
      compare_over <= 1'b0;
      compare_frame <= '0;
    end else if (clear) begin
      frame <= '1;
      compare_valid <= 1'b0;
      compare_channel <= '0;
      compare_value <= '0;
      compare_over <= 1'b0;
      compare_frame <= '0;
    end else begin
      frame <= frame_next;
      compare_valid <= input_valid;
      compare_channel <= input_channel;
      compare_value <= input_value;
      compare_over <= over;
      compare_frame <= frame_next;
    end
  end

  // cluster state of each channel
  // The frame field holds the frame of the previous sample while the channel is
  // closed, and the frame of the first sample while a cluster is open.
  logic [CHANNELS-1:0]                     open_state;
  logic [CHANNELS-1:0]                     continue_state;
  logic [CHANNELS-1:0]                     continuation_state;
  logic [CHANNELS-1:0]                     previous_valid_state;
  logic [CHANNELS-1:0]                     previous_in_cluster_state;
  logic [CHANNELS-1:0][COUNT_BITS-1:0]     count_state;
  logic [CHANNELS-1:0][CORRECTED_BITS-1:0] previous_state;
  logic [CHANNELS-1:0][FRAME_BITS-1:0]     frame_state;

  // apply the cluster rule to this sample
  logic                      continue_next;
  logic                      opening;
  logic                      appending;
  logic                      pre_sample;
  logic [COUNT_BITS-1:0]     count_after;
  logic                      closing;
  logic                      capped;
  logic                      continuation;
  logic [FRAME_BITS-1:0]     first_frame;
  logic                      pair_complete;
  logic                      word_due;
  logic [CORRECTED_BITS-1:0] first_sample;
  logic [CORRECTED_BITS-1:0] second_sample;

  assign continue_next = continue_state[compare_channel];
  assign opening = compare_valid && !open_state[compare_channel] && (compare_over || continue_next);
  assign appending = opening || (compare_valid && open_state[compare_channel]);
  assign pre_sample = opening && !continue_next && previous_valid_state[compare_channel]
                      && !previous_in_cluster_state[compare_channel];

  always_comb begin
    if (opening) begin
      count_after = pre_sample ? 4'd2 : 4'd1;
    end else begin
      count_after = count_state[compare_channel] + 1'b1;
    end
  end

  assign closing = appending && (!compare_over || count_after == COUNT_BITS'(CLUSTER_MAX_SAMPLES));
  assign capped = closing && compare_over;
  assign continuation = opening ? continue_next : continuation_state[compare_channel];

  always_comb begin
    if (opening && !pre_sample) begin
      first_frame = compare_frame;
    end else begin
      first_frame = frame_state[compare_channel];
    end
  end

  // pair samples into words
  // A pair left half full is always the previous sample, so no half word is kept.
  assign pair_complete = !count_after[0];
  assign word_due = appending && (pair_complete || closing);
  assign first_sample = pair_complete ? previous_state[compare_channel] : compare_value;
  assign second_sample = pair_complete ? compare_value : NO_SAMPLE;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      open_state <= '0;
      continue_state <= '0;
      continuation_state <= '0;
      previous_valid_state <= '0;
      previous_in_cluster_state <= '0;
      count_state <= '0;
      previous_state <= '0;
      frame_state <= '0;
    end else if (clear) begin
      open_state <= '0;
      continue_state <= '0;
      continuation_state <= '0;
      previous_valid_state <= '0;
      previous_in_cluster_state <= '0;
      count_state <= '0;
      previous_state <= '0;
      frame_state <= '0;
    end else if (compare_valid) begin
      open_state[compare_channel] <= appending && !closing;
      continue_state[compare_channel] <= capped;
      continuation_state[compare_channel] <= continuation;
      previous_valid_state[compare_channel] <= 1'b1;
      previous_in_cluster_state[compare_channel] <= appending;
      previous_state[compare_channel] <= compare_value;
      if (appending) begin
        count_state[compare_channel] <= count_after;
        frame_state[compare_channel] <= first_frame;
      end else begin
        frame_state[compare_channel] <= compare_frame;
      end
    end
  end

  // register the words of this step and the admission request
  logic                  decision_opening;
  logic [2:0]            decision_channel;
  logic                  decision_sample_valid;
  logic [WORD_BITS-1:0]  decision_sample_word;
  logic                  decision_trailer_valid;
  logic [13:0]           decision_trailer_head;
  logic [FRAME_BITS-1:0] decision_trailer_frame;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      decision_opening <= 1'b0;
      decision_channel <= '0;
      decision_sample_valid <= 1'b0;
      decision_sample_word <= '0;
      decision_trailer_valid <= 1'b0;
      decision_trailer_head <= '0;
      decision_trailer_frame <= '0;
    end else if (clear) begin
      decision_opening <= 1'b0;
      decision_channel <= '0;
      decision_sample_valid <= 1'b0;
      decision_sample_word <= '0;
      decision_trailer_valid <= 1'b0;
      decision_trailer_head <= '0;
      decision_trailer_frame <= '0;
    end else begin
      decision_opening <= opening;
      decision_channel <= compare_channel;
      decision_sample_valid <= word_due;
      decision_sample_word <= {1'b0, LANE_ID, compare_channel, first_sample, second_sample};
      decision_trailer_valid <= closing;
      decision_trailer_head <= {WORD_TRAILER, LANE_ID, compare_channel, continuation, capped,
                                count_after};
      decision_trailer_frame <= first_frame;
    end
  end

  assign admission_request = decision_opening;

  // admit or drop the cluster
  logic [CHANNELS-1:0]                admitted_state;
  logic [CHANNELS-1:0][DROP_BITS-1:0] captured_drops;
  logic [DROP_BITS-1:0]               pending_drops;
  logic                               admitted;
  logic [DROP_BITS-1:0]               trailer_drops;

  assign admitted = decision_opening ? admission_grant : admitted_state[decision_channel];
  assign trailer_drops = decision_opening ? pending_drops : captured_drops[decision_channel];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      admitted_state <= '0;
      captured_drops <= '0;
      pending_drops <= '0;
    end else if (clear) begin
      admitted_state <= '0;
      captured_drops <= '0;
      pending_drops <= '0;
    end else if (decision_opening) begin
      admitted_state[decision_channel] <= admission_grant;
      if (admission_grant) begin
        captured_drops[decision_channel] <= pending_drops;
        pending_drops <= '0;
      end else if (pending_drops != '1) begin
        pending_drops <= pending_drops + 1'b1;
      end
    end
  end

  // drive the staging buffer
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_word_valid <= 1'b0;
      sample_word <= '0;
      trailer_valid <= 1'b0;
      trailer_word <= '0;
      cluster_drop_event <= 1'b0;
    end else if (clear) begin
      sample_word_valid <= 1'b0;
      sample_word <= '0;
      trailer_valid <= 1'b0;
      trailer_word <= '0;
      cluster_drop_event <= 1'b0;
    end else begin
      sample_word_valid <= decision_sample_valid && admitted;
      sample_word <= decision_sample_word;
      trailer_valid <= decision_trailer_valid && admitted;
      trailer_word <= {decision_trailer_head, trailer_drops, decision_trailer_frame};
      cluster_drop_event <= decision_opening && !admission_grant;
    end
  end

endmodule
