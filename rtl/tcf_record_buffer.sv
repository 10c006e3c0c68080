// Lane record buffer

module tcf_record_buffer
  import tcf_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   clear,
  input  logic                   record_valid,
  input  logic [RECORD_BITS-1:0] record_data,
  output logic                   record_ready,
  output logic                   head_valid,
  output logic [WORD_BITS-1:0]   head_word,
  input  logic                   pop,
  output logic                   overflow
);

  localparam logic [1:0] LANE_ID = 2'(LANE);
  localparam int POINTER_BITS = $clog2(RECORD_BUFFER_DEPTH);
  localparam int LEVEL_BITS = POINTER_BITS + 1;
  localparam int READY_LEVEL = RECORD_BUFFER_DEPTH - LINK_READY_ROOM;

  // register the link without the empty lane field
  logic                   link_valid;
  logic [RECORD_BITS-3:0] link_data;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      link_valid <= 1'b0;
      link_data <= '0;
    end else if (clear) begin
      link_valid <= 1'b0;
      link_data <= '0;
    end else begin
      link_valid <= record_valid;
      link_data <= {record_data[31:29], record_data[26:0]};
    end
  end

  // queue the record with its lane number
  logic [RECORD_BUFFER_DEPTH-1:0][WORD_BITS-1:0] entries;
  logic [POINTER_BITS-1:0]                       write_pointer;
  logic [POINTER_BITS-1:0]                       read_pointer;
  logic [LEVEL_BITS-1:0]                         level;
  logic [LEVEL_BITS:0]                           level_pushed;
  logic [LEVEL_BITS:0]                           level_next;
  logic                                          buffer_pop;

  assign head_valid = level != '0;
  assign head_word = entries[read_pointer];
  assign buffer_pop = pop && head_valid;
  assign level_pushed = (LEVEL_BITS + 1)'(level) + link_valid;
  assign level_next = level_pushed - buffer_pop;
  assign overflow = level_next > (LEVEL_BITS + 1)'(RECORD_BUFFER_DEPTH);

  always_ff @(posedge clk) begin
    if (link_valid) begin
      entries[write_pointer] <= {link_data[29:27], LANE_ID, link_data[26:0]};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
    end else begin
      write_pointer <= write_pointer + link_valid;
      read_pointer <= read_pointer + buffer_pop;
      level <= level_next[LEVEL_BITS-1:0];
    end
  end

  // Ready ignores this cycle's pop, so that up to four words in flight still fit.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      record_ready <= 1'b0;
    end else if (clear) begin
      record_ready <= 1'b0;
    end else begin
      record_ready <= (level_pushed <= (LEVEL_BITS + 1)'(READY_LEVEL));
    end
  end

endmodule
