// Cluster word staging buffer

module tcf_staging_buffer
  import tcf_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 clear,
  input  logic                 first_valid,
  input  logic [WORD_BITS-1:0] first_word,
  input  logic                 second_valid,
  input  logic [WORD_BITS-1:0] second_word,
  output logic                 head_valid,
  output logic [WORD_BITS-1:0] head_word,
  output logic                 overflow
);

  localparam int POINTER_BITS = $clog2(STAGING_DEPTH);
  localparam int LEVEL_BITS = POINTER_BITS + 1;

  // The head register is emptied in every cycle, because the packer always
  // has a place for it. A lane can stage two words in each of 16 cycles in a
  // row (a capped cluster and a continuation that closes at once, on all eight
  // channels), which fills the 16 places behind the head exactly.
  logic [STAGING_DEPTH-1:0][WORD_BITS-1:0] entries;
  logic [POINTER_BITS-1:0]                 write_pointer;
  logic [POINTER_BITS-1:0]                 read_pointer;
  logic [LEVEL_BITS-1:0]                   level;

  // refill the head from the buffer, or from the input when it is empty
  logic                 empty;
  logic                 keep_first;
  logic                 write_valid;
  logic                 write_second_valid;
  logic [WORD_BITS-1:0] write_word;
  logic                 buffer_pop;
  logic [LEVEL_BITS:0]  level_next;

  assign empty = level == '0;
  assign buffer_pop = !empty;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      head_word <= '0;
    end else if (clear) begin
      head_valid <= 1'b0;
      head_word <= '0;
    end else begin
      head_valid <= !empty || first_valid;
      head_word <= empty ? first_word : entries[read_pointer];
    end
  end

  // write the words that do not go to the head
  assign keep_first = first_valid && !empty;
  assign write_valid = keep_first || second_valid;
  assign write_word = keep_first ? first_word : second_word;
  assign write_second_valid = keep_first && second_valid;

  assign level_next = (LEVEL_BITS + 1)'(level) + write_valid + write_second_valid - buffer_pop;
  assign overflow = level_next > (LEVEL_BITS + 1)'(STAGING_DEPTH);

  always_ff @(posedge clk) begin
    if (write_valid) begin
      entries[write_pointer] <= write_word;
    end
    if (write_second_valid) begin
      entries[write_pointer + 1'b1] <= second_word;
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
      write_pointer <= write_pointer + write_valid + write_second_valid;
      read_pointer <= read_pointer + buffer_pop;
      level <= level_next[LEVEL_BITS-1:0];
    end
  end

endmodule
