// Readout FIFO

module tcf_readout_fifo
  import tcf_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   reset_sync_n,
  input  logic                   clear,
  input  logic                   row_write,
  input  logic [4*WORD_BITS-1:0] row_data,
  input  logic                   read_request,
  output logic                   read_start,
  output logic                   read_valid,
  output logic [2*WORD_BITS-1:0] read_data,
  output logic                   row_freed,
  output logic [8:0]             fifo_level,
  input  logic                   bist_start,
  input  logic                   command_enable,
  input  logic                   command_access,
  input  logic                   command_write,
  input  logic [7:0]             command_address,
  input  logic                   command_data,
  input  logic                   command_compare,
  output logic [1:0]             bist_fail
);

  localparam int ENTRY_BITS = 2 * WORD_BITS;
  localparam int ROW_BITS = $clog2(FIFO_ROWS);
  localparam int ENTRY_COUNT_BITS = ROW_BITS + 2;

  // Every register here resets synchronously, because it drives a macro pin
  // or feeds one.
  logic                        reset_or_clear;
  logic [ROW_BITS-1:0]         write_row;
  logic [ROW_BITS:0]           read_entry;
  logic [ENTRY_COUNT_BITS-1:0] entries_held;
  logic                        read_odd;
  logic                        freeing_row;

  assign reset_or_clear = !reset_sync_n || clear;

  // give a row write the cycle and read between writes
  assign read_start = read_request && !row_write && entries_held != '0;
  assign read_odd = read_entry[0];
  assign freeing_row = read_start && read_odd;

  always_ff @(posedge clk) begin
    if (reset_or_clear) begin
      write_row <= '0;
      read_entry <= '0;
      entries_held <= '0;
      fifo_level <= '0;
      row_freed <= 1'b0;
    end else begin
      write_row <= write_row + row_write;
      read_entry <= read_entry + read_start;
      entries_held <= entries_held + ENTRY_COUNT_BITS'({row_write, 1'b0}) - read_start;
      fifo_level <= fifo_level + row_write - freeing_row;
      row_freed <= freeing_row;
    end
  end

  // register the macro pins
  logic [1:0]                   macro_enable;
  logic [1:0]                   macro_write;
  logic [1:0][7:0]              macro_address;
  logic [1:0][ENTRY_BITS-1:0]   macro_write_data;
  logic [1:0][ENTRY_BITS-1:0]   macro_read_data;
  logic [1:0][ENTRY_BITS-1:0]   read_register;

  always_ff @(posedge clk) begin
    if (reset_or_clear) begin
      macro_enable <= '0;
      macro_write <= '0;
      macro_address <= '0;
      macro_write_data <= '0;
    end else begin
      macro_enable[0] <= row_write || (read_start && !read_odd);
      macro_enable[1] <= row_write || (read_start && read_odd);
      macro_write <= {2{row_write}};
      for (int macro = 0; macro < 2; macro++) begin
        macro_address[macro] <= row_write ? write_row : read_entry[ROW_BITS:1];
      end
      if (row_write) begin
        macro_write_data <= row_data;
      end
    end
  end

  // follow each entry read to its data register
  logic       read_addressed;
  logic       read_accessed;
  logic [1:0] read_macro;
  logic       landed_macro;

  always_ff @(posedge clk) begin
    if (reset_or_clear) begin
      read_addressed <= 1'b0;
      read_accessed <= 1'b0;
      read_valid <= 1'b0;
      read_macro <= '0;
      landed_macro <= 1'b0;
    end else begin
      read_addressed <= read_start;
      read_accessed <= read_addressed;
      read_valid <= read_accessed;
      read_macro <= {read_macro[0], read_odd};
      landed_macro <= read_macro[1];
    end
  end

  assign read_data = read_register[landed_macro];

  // macros with their BIST strips
  logic [1:0]                 bist_enable;
  logic [1:0]                 bist_access;
  logic [1:0]                 bist_write;
  logic [1:0][7:0]            bist_address;
  logic [1:0][ENTRY_BITS-1:0] bist_data;

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    tcf_sram_256x64 u_sram (
      .clk(clk),
      .checking(reset_n && reset_sync_n),
      .enable(macro_enable[macro]),
      .write(macro_write[macro]),
      .address(macro_address[macro]),
      .write_data(macro_write_data[macro]),
      .read_data(macro_read_data[macro]),
      .bist_enable(bist_enable[macro]),
      .bist_access(bist_access[macro]),
      .bist_write(bist_write[macro]),
      .bist_address(bist_address[macro]),
      .bist_data(bist_data[macro])
    );

    // Load the read register in every cycle, since the BIST strip compares it too.
    always_ff @(posedge clk) begin
      read_register[macro] <= macro_read_data[macro];
    end

    tcf_bist_strip #(
      .WIDTH(ENTRY_BITS)
    ) u_bist_strip (
      .clk(clk),
      .checking(reset_n && reset_sync_n),
      .reset_sync_n(reset_sync_n),
      .bist_start(bist_start),
      .command_enable(command_enable),
      .command_access(command_access),
      .command_write(command_write),
      .command_address(command_address),
      .command_data(command_data),
      .command_compare(command_compare),
      .macro_bist_enable(bist_enable[macro]),
      .macro_bist_access(bist_access[macro]),
      .macro_bist_write(bist_write[macro]),
      .macro_bist_address(bist_address[macro]),
      .macro_bist_data(bist_data[macro]),
      .read_data_q(read_register[macro]),
      .fail(bist_fail[macro])
    );
  end

  // checks
  assert_no_overflow: assert property (@(posedge clk) disable iff (!reset_n || !reset_sync_n)
                                       row_write |-> fifo_level < 9'(FIFO_ROWS))
    else $error("tcf_readout_fifo: row written into a full FIFO");

  assert_no_underflow: assert property (@(posedge clk) disable iff (!reset_n || !reset_sync_n)
                                        freeing_row |-> fifo_level != '0)
    else $error("tcf_readout_fifo: row freed from an empty FIFO");

endmodule
