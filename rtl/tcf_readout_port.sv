// Readout port

module tcf_readout_port
  import tcf_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   reset_sync_n,
  input  logic                   clear,
  output logic                   read_request,
  input  logic                   read_start,
  input  logic                   read_valid,
  input  logic [2*WORD_BITS-1:0] read_data,
  output logic [WORD_BITS-1:0]   rd_data,
  output logic                   rd_valid,
  input  logic                   rd_ready
);

  localparam int ENTRY_BITS = 2 * WORD_BITS;
  // Three entries cover the four-cycle read loop with one cycle to spare, so
  // an entry read that waits behind a row write costs no output cycle.
  localparam int PREFETCH_ENTRIES = 3;
  localparam int PLACE_BITS = 2;

  logic                                        sync_pending;
  logic                                        second_valid;
  logic [WORD_BITS-1:0]                        second_word;
  logic [PREFETCH_ENTRIES-1:0][ENTRY_BITS-1:0] prefetch;
  logic [PLACE_BITS-1:0]                       prefetch_count;
  logic [PLACE_BITS-1:0]                       prefetch_head;
  logic [PLACE_BITS-1:0]                       prefetch_tail;
  logic [PLACE_BITS-1:0]                       reads_in_flight;

  // choose the next word
  // The choice runs on registered state alone. rd_ready only pops the
  // two-word output stage, because the port's input budget leaves little of
  // the cycle for logic behind it.
  logic                  advance;
  logic                  take_sync;
  logic                  take_second;
  logic                  take_prefetch;
  logic                  take_landed;
  logic                  push_landed;
  logic                  word_valid;
  logic [WORD_BITS-1:0]  word_data;
  logic [ENTRY_BITS-1:0] head_entry;

  always_comb begin
    case (prefetch_head)
      2'd1: head_entry = prefetch[1];
      2'd2: head_entry = prefetch[2];
      default: head_entry = prefetch[0];
    endcase
  end

  assign take_sync = advance && sync_pending;
  assign take_second = advance && !sync_pending && second_valid;
  assign take_prefetch = advance && !sync_pending && !second_valid && prefetch_count != '0;
  assign take_landed = advance && !sync_pending && !second_valid && prefetch_count == '0
                       && read_valid;
  assign push_landed = read_valid && !take_landed;
  assign word_valid = take_sync || take_second || take_prefetch || take_landed;

  always_comb begin
    if (take_sync) begin
      word_data = WORD_SYNC;
    end else if (take_second) begin
      word_data = second_word;
    end else if (take_prefetch) begin
      word_data = head_entry[WORD_BITS-1:0];
    end else begin
      word_data = read_data[WORD_BITS-1:0];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sync_pending <= 1'b1;
      second_valid <= 1'b0;
      second_word <= '0;
    end else if (clear) begin
      sync_pending <= 1'b1;
      second_valid <= 1'b0;
      second_word <= '0;
    end else if (advance) begin
      sync_pending <= 1'b0;
      if (take_second) begin
        second_valid <= 1'b0;
      end else if (take_prefetch) begin
        second_word <= head_entry[ENTRY_BITS-1:WORD_BITS];
        second_valid <= 1'b1;
      end else if (take_landed) begin
        second_word <= read_data[ENTRY_BITS-1:WORD_BITS];
        second_valid <= 1'b1;
      end
    end
  end

  // output stage of two words
  logic                 spare_valid;
  logic [WORD_BITS-1:0] spare_data;
  logic                 pop;

  assign advance = !spare_valid;
  assign pop = rd_valid && rd_ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rd_valid <= 1'b0;
      rd_data <= '0;
      spare_valid <= 1'b0;
      spare_data <= '0;
    end else if (clear) begin
      rd_valid <= 1'b0;
      rd_data <= '0;
      spare_valid <= 1'b0;
      spare_data <= '0;
    end else if (pop || !rd_valid) begin
      if (spare_valid) begin
        rd_valid <= 1'b1;
        rd_data <= spare_data;
        spare_valid <= 1'b0;
      end else begin
        rd_valid <= word_valid;
        rd_data <= word_data;
      end
    end else if (word_valid) begin
      spare_valid <= 1'b1;
      spare_data <= word_data;
    end
  end

  // hold entries that arrive while the output is busy
  always_ff @(posedge clk) begin
    for (int place = 0; place < PREFETCH_ENTRIES; place++) begin
      if (push_landed && prefetch_tail == PLACE_BITS'(place)) begin
        prefetch[place] <= read_data;
      end
    end
  end

  logic [PLACE_BITS-1:0] prefetch_count_next;
  logic [PLACE_BITS-1:0] reads_in_flight_next;
  logic [PLACE_BITS-1:0] head_next;
  logic [PLACE_BITS-1:0] tail_next;

  assign prefetch_count_next = prefetch_count + push_landed - take_prefetch;
  assign reads_in_flight_next = reads_in_flight + read_start - read_valid;

  // step the ring pointers, wrapping at the last place
  always_comb begin
    head_next = prefetch_head;
    tail_next = prefetch_tail;
    if (take_prefetch) begin
      head_next = (prefetch_head == PLACE_BITS'(PREFETCH_ENTRIES - 1)) ? '0 : prefetch_head + 1'b1;
    end
    if (push_landed) begin
      tail_next = (prefetch_tail == PLACE_BITS'(PREFETCH_ENTRIES - 1)) ? '0 : prefetch_tail + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      prefetch_count <= '0;
      prefetch_head <= '0;
      prefetch_tail <= '0;
      reads_in_flight <= '0;
    end else if (clear) begin
      prefetch_count <= '0;
      prefetch_head <= '0;
      prefetch_tail <= '0;
      reads_in_flight <= '0;
    end else begin
      prefetch_count <= prefetch_count_next;
      prefetch_head <= head_next;
      prefetch_tail <= tail_next;
      reads_in_flight <= reads_in_flight_next;
    end
  end

  // ask for an entry while a place is free for it
  always_ff @(posedge clk) begin
    if (!reset_sync_n || clear) begin
      read_request <= 1'b0;
    end else begin
      read_request <= (PLACE_BITS + 1)'(prefetch_count_next) + (PLACE_BITS + 1)'(reads_in_flight_next)
                      < (PLACE_BITS + 1)'(PREFETCH_ENTRIES);
    end
  end

  // checks
  assert_prefetch_room: assert property (@(posedge clk) disable iff (!reset_n)
                                         push_landed |-> prefetch_count < PLACE_BITS'(PREFETCH_ENTRIES)
                                                         || take_prefetch)
    else $error("tcf_readout_port: entry arrived with the prefetch full");

  assert_hold_word: assert property (@(posedge clk) disable iff (!reset_n)
                                     rd_valid && !rd_ready && !clear |=> rd_valid && $stable(rd_data))
    else $error("tcf_readout_port: word changed before it was taken");

endmodule
