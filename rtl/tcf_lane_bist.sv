// Lane BIST command register

module tcf_lane_bist
  import tcf_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                reset_sync_n,
  input  logic                bist_mode,
  input  logic                bist_command_enable,
  input  logic                bist_command_access,
  input  logic                bist_command_write,
  input  logic [7:0]          bist_command_address,
  input  logic                bist_command_data,
  input  logic                bist_command_compare,
  input  logic [TAIL_SLOTS:0] macro_fail,
  output logic                bist_hold,
  output logic                bist_start,
  output logic                command_enable,
  output logic                command_access,
  output logic                command_write,
  output logic [7:0]          command_address,
  output logic                command_data,
  output logic                command_compare,
  output logic [TAIL_SLOTS:0] bist_fail
);

  logic [2:0] enable_history;

  // register the mode and mark its rising edge
  // The hold is set in reset and stays up for three cycles after the command
  // enable falls, which covers the strip register and its enable guard. A reset
  // of the top or of this lane alone then leaves no datapath running while a
  // strip still has its BIST enable up.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bist_hold <= 1'b1;
      bist_start <= 1'b0;
    end else begin
      bist_hold <= bist_mode || command_enable || (|enable_history);
      bist_start <= bist_mode && !bist_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      enable_history <= '0;
    end else begin
      enable_history <= {enable_history[1:0], command_enable};
    end
  end

  // register the command bus for the strips
  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      command_enable <= 1'b0;
      command_access <= 1'b0;
      command_write <= 1'b0;
      command_address <= '0;
      command_data <= 1'b0;
      command_compare <= 1'b0;
    end else begin
      command_enable <= bist_command_enable;
      command_access <= bist_command_access;
      command_write <= bist_command_write;
      command_address <= bist_command_address;
      command_data <= bist_command_data;
      command_compare <= bist_command_compare;
    end
  end

  // register the fail flags for the port
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= macro_fail;
    end
  end

endmodule
