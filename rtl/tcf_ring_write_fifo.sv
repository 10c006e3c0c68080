// Ring write FIFO

module tcf_ring_write_fifo #(
  parameter int WIDTH = 22,
  parameter int INDEX_BITS = 2
) (
  input  logic             write_clk,
  input  logic             write_reset_n,
  input  logic             write_clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  input  logic             read_clk,
  input  logic             read_reset_n,
  input  logic             read_clear,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty
);

  localparam int DEPTH = 1 << INDEX_BITS;
  localparam int POINTER_BITS = INDEX_BITS + 1;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic                    write_accept;

  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] write_gray_seen;
  logic                    read_accept;

  // compare Gray pointers for full and empty
  assign full = write_gray == {~read_gray_synced[POINTER_BITS-1:POINTER_BITS-2], read_gray_synced[POINTER_BITS-3:0]};
  assign empty = read_gray == write_gray_seen;

  assign write_accept = push && !full && !write_clear;
  assign read_accept = pop && !empty && !read_clear;

  assign write_binary_next = write_binary + 1'b1;
  assign read_binary_next = read_binary + 1'b1;

  // advance the write pointer
  always_ff @(posedge write_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // store the entry
  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      storage[write_binary[INDEX_BITS-1:0]] <= push_data;
    end
  end

  tcf_sync #(
    .WIDTH(POINTER_BITS)
  ) u_read_gray_sync (
    .clk(write_clk),
    .rst_n(write_reset_n),
    .d(read_gray),
    .q(read_gray_synced)
  );

  // advance the read pointer
  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_accept) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  tcf_sync #(
    .WIDTH(POINTER_BITS)
  ) u_write_gray_sync (
    .clk(read_clk),
    .rst_n(read_reset_n),
    .d(write_gray),
    .q(write_gray_synced)
  );

  // Delay the write pointer by one more register. A write reset jumps the pointer in several bits,
  // and this way the read side sees the jump no earlier than its read_clear.
  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      write_gray_seen <= '0;
    end else begin
      write_gray_seen <= write_gray_synced;
    end
  end

  // Entries are held until the read side has seen the write pointer, so the head is stable when popped.
  assign head = storage[read_binary[INDEX_BITS-1:0]];

endmodule
