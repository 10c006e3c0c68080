// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam real PERIOD = 40.0;
  localparam int REPORT_LIMIT = 5;

  // Shift this many bits beyond the longest chain, so that every flop has
  // passed at least that many known bits before the check ends.
  localparam int EXTRA_BITS = 200;

  // Both clocks shift at 25 MHz. The ring clock runs in phase with the core
  // clock, since each chain stays on one clock.
  logic clk = 1'b0;
  logic ring_clk;

  always #(PERIOD / 2.0) clk = ~clk;
  assign ring_clk = clk;

  // test controls and quiet inputs
  logic       rst_n = 1'b1;
  logic       ring_rst_n = 1'b1;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic       bist_mode = 1'b0;
  logic [7:0] ring_in = '0;
  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_out;
  logic       ring_out_valid;

`ifdef SCAN_LANE
  localparam string LEVEL = "tcf_lane";
  logic [79:0] adc_sample = '0;
  logic        adc_strobe = 1'b0;
  logic        sample_out_valid;
  logic [2:0]  sample_out_channel;
  logic [12:0] sample_out_value;
  logic        record_valid;
  logic [31:0] record_data;
  logic        record_ready = 1'b0;
  logic        bist_command_enable = 1'b0;
  logic        bist_command_access = 1'b0;
  logic        bist_command_write = 1'b0;
  logic [7:0]  bist_command_address = '0;
  logic        bist_command_data = 1'b0;
  logic        bist_command_compare = 1'b0;
  logic [5:0]  bist_fail;

  tcf_lane dut (.*);
`else
  localparam string LEVEL = "tcf_top";
  logic [319:0] adc_sample = '0;
  logic         adc_strobe = 1'b0;
  logic [31:0]  rd_data;
  logic         rd_valid;
  logic         rd_ready = 1'b0;
  logic         bist_done;
  logic         bist_fail;

  tcf_top dut (.*);
`endif

  // expected lengths and patterns
  int length [CHAINS];
  int longest = 0;
  bit pattern [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  // Give each chain its own pseudo-random sequence, so that a chain that is
  // longer or shorter than expected, or crosses into another, shows.
  function automatic bit [31:0] next_state(input bit [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    bit [31:0] state [CHAINS];
    int cycles;
    int failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("scan: no expected length for chain %0d (+length%0d=N)", chain, chain);
        $error("SCAN SHIFT FAIL");
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
      state[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      mismatches[chain] = 0;
      compared[chain] = 0;
      first_mismatch[chain] = -1;
    end
    failed = 0;
    cycles = longest + EXTRA_BITS;
    $display("scan: %s, test_mode = 1, scan_en = 1, %0d shift cycles", LEVEL, cycles);

    // Drive each bit at the falling edge, and read scan_out just before the
    // rising edge, after the lockup latch has passed the last flop's value.
    for (int bit_index = 0; bit_index < cycles; bit_index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = state[chain][0];
        pattern[chain].push_back(state[chain][0]);
        state[chain] = next_state(state[chain]);
      end
      #(PERIOD / 2.0 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (bit_index >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern[chain][bit_index - length[chain]]) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = bit_index - length[chain];
            if (mismatches[chain] <= REPORT_LIMIT)
              $display("scan: chain %0d bit %0d came out as %b, sent %b", chain,
                       bit_index - length[chain], scan_out[chain], pattern[chain][bit_index - length[chain]]);
          end
        end
      end
      if ((bit_index + 1) % 1000 == 0)
        $display("scan: %0d of %0d cycles shifted", bit_index + 1, cycles);
    end

    // report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] > 0) begin
        $display("scan: chain %0d PASS, %0d flops, %0d bits compared", chain, length[chain], compared[chain]);
      end else begin
        $display("scan: chain %0d FAIL, %0d flops, %0d of %0d bits wrong, first at bit %0d", chain,
                 length[chain], mismatches[chain], compared[chain], first_mismatch[chain]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
      $error("%0d of %0d chains failed", failed, CHAINS);
    end
    $finish;
  end

endmodule
