// Memory BIST controller

module tcf_mbist
  import tcf_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        reset_sync_n,
  input  logic                        bist_mode,
  output logic                        bist_hold,
  output logic                        bist_start,
  output logic                        command_enable,
  output logic                        command_access,
  output logic                        command_write,
  output logic [7:0]                  command_address,
  output logic                        command_data,
  output logic                        command_compare,
  output logic                        top_command_enable,
  output logic                        top_command_access,
  output logic                        top_command_write,
  output logic [7:0]                  top_command_address,
  output logic                        top_command_data,
  output logic                        top_command_compare,
  input  logic [1:0]                  fifo_fail,
  input  logic [4*(TAIL_SLOTS+1)-1:0] lane_fail,
  output logic                        bist_done,
  output logic                        bist_fail
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_SETTLE,
    STATE_OPEN,
    STATE_MARCH,
    STATE_DRAIN,
    STATE_CLOSE,
    STATE_DONE
  } state_t;

  // state lengths in cycles
  // The datapath holds within three cycles of bist_hold, and the strip pins
  // follow the command two cycles later. A compared read reaches bist_fail
  // seven cycles after its command, and bist_done rises three cycles later.
  localparam logic [3:0] SETTLE_CYCLES = 4'd8;
  localparam logic [3:0] OPEN_CYCLES = 4'd2;
  localparam logic [3:0] DRAIN_CYCLES = 4'd3;
  localparam logic [3:0] CLOSE_CYCLES = 4'd6;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t state;
  logic mode_q;
  logic busy;
  logic [3:0] wait_count;
  logic [2:0] element;
  logic [7:0] address_count;
  logic second_access;
  logic completed;
  logic element_single;
  logic element_down;
  logic access_write;
  logic access_data;
  logic [7:0] access_address;
  logic last_address;

  // register the mode and hold the datapath until the exit is clean
  // The hold is set in reset, so a lane that leaves reset before the top
  // stays held until the top has left it too.
  assign busy = (state != STATE_IDLE) && (state != STATE_DONE);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      mode_q <= 1'b0;
      bist_hold <= 1'b1;
      bist_start <= 1'b0;
    end else begin
      mode_q <= bist_mode;
      bist_hold <= mode_q || busy;
      bist_start <= (mode_q || busy) && !bist_hold;
    end
  end

  // decode the March C- element
  assign element_single = (element == 3'd0) || (element == LAST_ELEMENT);
  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign access_write = (element == 3'd0) || second_access;
  assign access_data = access_write ? element[0] : !element[0];
  assign access_address = element_down ? ~address_count : address_count;
  assign last_address = address_count == 8'hFF;

  // sequence the run
  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      state <= STATE_IDLE;
      wait_count <= '0;
      element <= '0;
      address_count <= '0;
      second_access <= 1'b0;
      completed <= 1'b0;
      command_enable <= 1'b0;
      command_access <= 1'b0;
      command_write <= 1'b0;
      command_address <= '0;
      command_data <= 1'b0;
      command_compare <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (mode_q) begin
            state <= STATE_SETTLE;
            wait_count <= '0;
            completed <= 1'b0;
          end
        end

        STATE_SETTLE: begin
          wait_count <= wait_count + 4'd1;
          if (!mode_q) begin
            state <= STATE_IDLE;
          end else if (wait_count == SETTLE_CYCLES - 4'd1) begin
            state <= STATE_OPEN;
            wait_count <= '0;
            command_enable <= 1'b1;
          end
        end

        STATE_OPEN: begin
          wait_count <= wait_count + 4'd1;
          element <= '0;
          address_count <= '0;
          second_access <= 1'b0;
          if (!mode_q) begin
            state <= STATE_DRAIN;
            wait_count <= '0;
          end else if (wait_count == OPEN_CYCLES - 4'd1) begin
            state <= STATE_MARCH;
          end
        end

        STATE_MARCH: begin
          if (!mode_q) begin
            state <= STATE_DRAIN;
            wait_count <= '0;
            command_access <= 1'b0;
            command_write <= 1'b0;
            command_compare <= 1'b0;
          end else begin
            command_access <= 1'b1;
            command_write <= access_write;
            command_address <= access_address;
            command_data <= access_data;
            command_compare <= !access_write;
            if (element_single || second_access) begin
              second_access <= 1'b0;
              address_count <= address_count + 8'd1;
              if (last_address) begin
                element <= element + 3'd1;
              end
            end else begin
              second_access <= 1'b1;
            end
            if (element == LAST_ELEMENT && last_address) begin
              state <= STATE_DRAIN;
              wait_count <= '0;
              completed <= 1'b1;
            end
          end
        end

        STATE_DRAIN: begin
          wait_count <= wait_count + 4'd1;
          command_access <= 1'b0;
          command_write <= 1'b0;
          command_compare <= 1'b0;
          if (wait_count == DRAIN_CYCLES - 4'd1) begin
            state <= STATE_CLOSE;
            wait_count <= '0;
            command_enable <= 1'b0;
          end
        end

        STATE_CLOSE: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == CLOSE_CYCLES - 4'd1) begin
            state <= STATE_DONE;
          end
        end

        STATE_DONE: begin
          if (!mode_q) begin
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // delay the command for the top strips to match the lane register
  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      top_command_enable <= 1'b0;
      top_command_access <= 1'b0;
      top_command_write <= 1'b0;
      top_command_address <= '0;
      top_command_data <= 1'b0;
      top_command_compare <= 1'b0;
    end else begin
      top_command_enable <= command_enable;
      top_command_access <= command_access;
      top_command_write <= command_write;
      top_command_address <= command_address;
      top_command_data <= command_data;
      top_command_compare <= command_compare;
    end
  end

  // report the result
  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= (state == STATE_DONE) && completed && mode_q;
      bist_fail <= (|lane_fail) || (|fifo_fail);
    end
  end

  // check the BIST enable rule at the command bus
  property access_needs_enable;
    @(posedge clk) disable iff (!reset_n || !reset_sync_n)
      command_access |-> command_enable;
  endproperty

  property enable_switch_quiet;
    @(posedge clk) disable iff (!reset_n || !reset_sync_n)
      (command_enable != $past(command_enable)) |-> (!command_access && !$past(command_access));
  endproperty

  assert_access_needs_enable: assert property (access_needs_enable)
    else $error("tcf_mbist: BIST access without the BIST enable");

  assert_enable_switch_quiet: assert property (enable_switch_quiet)
    else $error("tcf_mbist: BIST enable changed next to an access");

endmodule
