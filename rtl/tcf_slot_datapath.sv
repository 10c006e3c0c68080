// Slot template datapath

module tcf_slot_datapath
  import tcf_pkg::*;
#(
  parameter int COPY = 0
) (
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             reset_sync_n,
  input  logic                             hold,
  input  logic                             scan_en,
  input  logic                             slot_read,
  input  logic [7:0]                       slot_address,
  input  logic [1:0]                       slot_tap,
  input  logic [AMP_BITS-1:0]              slot_amplitude,
  input  logic [PHASE_BITS-1:0]            slot_phase,
  output logic signed [PRODUCT_BITS-1:0]   product,
  input  logic                             config_strobe,
  input  logic                             config_high,
  input  logic [7:0]                       config_byte,
  input  logic [7:0]                       config_address,
  input  logic                             config_commit,
  input  logic                             config_copy_read,
  input  logic                             config_read,
  output logic [15:0]                      readback,
  input  logic                             bist_start,
  input  logic                             command_enable,
  input  logic                             command_access,
  input  logic                             command_write,
  input  logic [BIST_ADDRESS_BITS-1:0]     command_address,
  input  logic                             command_data,
  input  logic                             command_compare,
  output logic                             bist_fail
);

  localparam int WORD_BITS_USED = TEMPLATE_TAPS * TEMPLATE_BITS;
  localparam int PRODUCT_FULL_BITS = AMP_BITS + INTERP_BITS;
  localparam int PARTIAL_BITS = INTERP_BITS + 4;
  localparam int NIBBLES = AMP_BITS / 4;
  localparam logic [5:0] TEMPLATE_DATA_PAGE = 6'b001101;

  logic                          template_access;
  logic                          copy_read;
  logic                          data_address;
  logic [2:0]                    byte_index;
  logic [7:0]                    address_q;
  logic                          enable_q;
  logic                          write_q;
  logic [TEMPLATE_WORD_BITS-1:0] write_data;
  logic [TEMPLATE_WORD_BITS-1:0] read_data;
  logic [TEMPLATE_WORD_BITS-1:0] read_q;
  logic [WORD_BITS_USED-1:0]     assembly;

  logic                          macro_bist_enable;
  logic                          macro_bist_access;
  logic                          macro_bist_write;
  logic [7:0]                    macro_bist_address;
  logic [TEMPLATE_WORD_BITS-1:0] macro_bist_data;

  logic [2:0]                    valid_pipe;
  logic [2:0][1:0]               tap_pipe;
  logic [3:0][PHASE_BITS-1:0]    phase_pipe;
  logic [4:0][AMP_BITS-1:0]      amplitude_pipe;

  logic signed [TEMPLATE_BITS-1:0]  tap0;
  logic signed [TEMPLATE_BITS-1:0]  tap1;
  logic [2:0]                       next_tap;
  logic signed [TEMPLATE_BITS-1:0]  t1_q;
  logic signed [DIFF_BITS-1:0]      diff_q;
  logic signed [INTERP_BITS-1:0]    interp;
  logic signed [INTERP_BITS-1:0]    interp_q;
  logic signed [PARTIAL_BITS-1:0]   partial_q [NIBBLES];
  logic signed [PRODUCT_FULL_BITS-1:0] product_full;

  logic [2:0]                    readback_pipe;
  logic                          readback_clk;
  logic [TEMPLATE_WORD_BITS-1:0] readback_word;
  logic                          selected;

  // select the macro port, template access first
  assign copy_read = config_copy_read && config_byte[2:0] == 3'(COPY);
  assign template_access = config_commit || copy_read;

  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      address_q <= '0;
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      address_q <= template_access ? config_address : slot_address;
      enable_q <= !hold && (template_access || slot_read);
      write_q <= !hold && config_commit;
    end
  end

  // TEMPLATE_DATAi carries bytes 2i and 2i+1 of the word
  assign data_address = config_address[7:2] == TEMPLATE_DATA_PAGE;
  assign byte_index = {config_address[1:0], config_high};

  // assemble the template word one byte at a time
  for (genvar b = 0; b < TEMPLATE_WORD_BITS / 8; b++) begin : g_byte
    localparam int LOW = 8 * b;
    localparam int WIDTH = (LOW + 8 <= WORD_BITS_USED) ? 8 : WORD_BITS_USED - LOW;

    logic             byte_enable;
    logic             byte_clk;
    logic [WIDTH-1:0] byte_q;

    // keep the gate open in reset so that the synchronous clear takes effect
    assign byte_enable = (config_strobe && data_address && byte_index == 3'(b)) || !reset_sync_n;

    tcf_clock_gate u_gate (
      .clk(clk),
      .enable(byte_enable),
      .test_enable(scan_en),
      .gated_clk(byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      if (!reset_sync_n) begin
        byte_q <= '0;
      end else begin
        byte_q <= config_byte[WIDTH-1:0];
      end
    end

    assign assembly[LOW +: WIDTH] = byte_q;
  end

  assign write_data = {{(TEMPLATE_WORD_BITS - WORD_BITS_USED){1'b0}}, assembly};

  // template memory
  tcf_sram_256x64 u_memory (
    .clk(clk),
    .checking(reset_n && reset_sync_n),
    .enable(enable_q),
    .write(write_q),
    .address(address_q),
    .write_data(write_data),
    .read_data(read_data),
    .bist_enable(macro_bist_enable),
    .bist_access(macro_bist_access),
    .bist_write(macro_bist_write),
    .bist_address(macro_bist_address),
    .bist_data(macro_bist_data)
  );

  // The read data leave the macro late in the cycle, so they go into this register with
  // no logic before it.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_q <= '0;
    end else begin
      read_q <= read_data;
    end
  end

  // BIST pattern and compare beside the macro
  tcf_bist_strip #(
    .WIDTH(TEMPLATE_WORD_BITS)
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
    .macro_bist_enable(macro_bist_enable),
    .macro_bist_access(macro_bist_access),
    .macro_bist_write(macro_bist_write),
    .macro_bist_address(macro_bist_address),
    .macro_bist_data(macro_bist_data),
    .read_data_q(read_q),
    .fail(bist_fail)
  );

  // carry the slot fields to their stages
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_pipe <= '0;
      tap_pipe <= '0;
      phase_pipe <= '0;
      amplitude_pipe <= '0;
    end else begin
      valid_pipe <= hold ? 3'b000 : {valid_pipe[1:0], slot_read};
      tap_pipe <= {tap_pipe[1:0], slot_tap};
      phase_pipe <= {phase_pipe[2:0], slot_phase};
      amplitude_pipe <= {amplitude_pipe[3:0], slot_amplitude};
    end
  end

  // select both taps and take their difference
  assign next_tap = {1'b0, tap_pipe[2]} + 3'd1;
  assign tap0 = read_q[TEMPLATE_BITS*tap_pipe[2] +: TEMPLATE_BITS];
  assign tap1 = read_q[TEMPLATE_BITS*next_tap +: TEMPLATE_BITS];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      t1_q <= '0;
      diff_q <= '0;
    end else if (valid_pipe[2]) begin
      t1_q <= tap1;
      diff_q <= DIFF_BITS'(tap1) - DIFF_BITS'(tap0);
    end else begin
      t1_q <= '0;
      diff_q <= '0;
    end
  end

  // interpolate back from the later tap, since a later peak reads the template earlier
  assign interp = (INTERP_BITS'(t1_q) <<< 4) - INTERP_BITS'(diff_q) * $signed({1'b0, phase_pipe[3]});

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      interp_q <= '0;
    end else begin
      interp_q <= interp;
    end
  end

  // multiply by the amplitude, one nibble per partial product
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < NIBBLES; i++) begin
        partial_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < NIBBLES; i++) begin
        partial_q[i] <= PARTIAL_BITS'(interp_q) * $signed({1'b0, amplitude_pipe[4][4*i +: 4]});
      end
    end
  end

  // sum the partial products and drop eight fraction bits
  assign product_full = PRODUCT_FULL_BITS'(partial_q[0])
                      + (PRODUCT_FULL_BITS'(partial_q[1]) <<< 4)
                      + (PRODUCT_FULL_BITS'(partial_q[2]) <<< 8);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      product <= '0;
    end else begin
      product <= PRODUCT_BITS'(product_full >>> 8);
    end
  end

  // read one word back for the ring
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      readback_pipe <= '0;
      selected <= 1'b0;
    end else begin
      readback_pipe <= {readback_pipe[1:0], !hold && copy_read};
      if (config_copy_read) begin
        selected <= config_byte[2:0] == 3'(COPY);
      end
    end
  end

  tcf_clock_gate u_readback_gate (
    .clk(clk),
    .enable(readback_pipe[2]),
    .test_enable(scan_en),
    .gated_clk(readback_clk)
  );

  always_ff @(posedge readback_clk or negedge reset_n) begin
    if (!reset_n) begin
      readback_word <= '0;
    end else begin
      readback_word <= read_q;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      readback <= '0;
    end else begin
      readback <= (selected && config_read && data_address) ? readback_word[16*config_address[1:0] +: 16] : 16'h0000;
    end
  end

endmodule
