// Four-state reset check

`timescale 1ns/1ps

module tcf_xcheck_tb;

  localparam real CLK_PERIOD = 6.25;
  localparam real RING_PERIOD = 40.0;
  localparam int LANES = 4;
  localparam int FAIL_BITS = 6;
  localparam int RESET_RING_CYCLES = 6;
  localparam int RUN_CYCLES = 2000;
  localparam logic [7:0] ZS_THRESHOLD = 8'd64;
  localparam int REPORT_LIMIT = 10;

  // Start the core checks on the fourth edge of the reset. The BIST flags are
  // cleared by the reset copy that asserts through two stages, and bist_fail is
  // the registered OR of the flags, so it is unknown until then.
  localparam int CORE_SETTLE_CYCLES = 4;
  localparam int RING_SETTLE_CYCLES = 1;

  // clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // keep the ring edges away from the core edges
  initial begin
    #13.7;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // design
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [319:0] adc_sample = '0;
  logic         adc_strobe = 1'b0;
  logic [31:0]  rd_data;
  logic         rd_valid;
  logic         rd_ready = 1'b1;
  logic [7:0]   ring_in = 8'h00;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out;
  logic         ring_out_valid;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;
  logic         bist_mode = 1'b0;
  logic         bist_done;
  logic         bist_fail;

  tcf_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .adc_sample(adc_sample),
    .adc_strobe(adc_strobe),
    .rd_data(rd_data),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_in_valid(ring_in_valid),
    .ring_out(ring_out),
    .ring_out_valid(ring_out_valid),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_mode(bist_mode),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // lane boundaries
  // Port names are used, so the same references hold in the netlists.
  logic [LANES-1:0]                lane_sample_valid;
  logic [LANES-1:0][2:0]           lane_sample_channel;
  logic [LANES-1:0][12:0]          lane_sample_value;
  logic [LANES-1:0]                lane_record_valid;
  logic [LANES-1:0][31:0]          lane_record_data;
  logic [LANES-1:0]                lane_ring_valid;
  logic [LANES-1:0][7:0]           lane_ring_byte;
  logic [LANES-1:0][FAIL_BITS-1:0] lane_bist_fail;

  assign lane_sample_valid = {dut.u_lane3.sample_out_valid, dut.u_lane2.sample_out_valid,
                              dut.u_lane1.sample_out_valid, dut.u_lane0.sample_out_valid};
  assign lane_sample_channel = {dut.u_lane3.sample_out_channel, dut.u_lane2.sample_out_channel,
                                dut.u_lane1.sample_out_channel, dut.u_lane0.sample_out_channel};
  assign lane_sample_value = {dut.u_lane3.sample_out_value, dut.u_lane2.sample_out_value,
                              dut.u_lane1.sample_out_value, dut.u_lane0.sample_out_value};
  assign lane_record_valid = {dut.u_lane3.record_valid, dut.u_lane2.record_valid,
                              dut.u_lane1.record_valid, dut.u_lane0.record_valid};
  assign lane_record_data = {dut.u_lane3.record_data, dut.u_lane2.record_data,
                             dut.u_lane1.record_data, dut.u_lane0.record_data};
  assign lane_ring_valid = {dut.u_lane3.ring_out_valid, dut.u_lane2.ring_out_valid,
                            dut.u_lane1.ring_out_valid, dut.u_lane0.ring_out_valid};
  assign lane_ring_byte = {dut.u_lane3.ring_out, dut.u_lane2.ring_out,
                           dut.u_lane1.ring_out, dut.u_lane0.ring_out};
  assign lane_bist_fail = {dut.u_lane3.bist_fail, dut.u_lane2.bist_fail,
                           dut.u_lane1.bist_fail, dut.u_lane0.bist_fail};

  // check state
  bit core_checking = 1'b0;
  bit ring_checking = 1'b0;
  int core_checks = 0;
  int ring_checks = 0;
  int unknowns = 0;
  int valid_words = 0;
  int valid_ring_bytes = 0;
  int valid_lane_samples = 0;

  // count and report one unknown value
  function automatic void check_known(input string name, input logic [63:0] value, input bit domain_ring);
    if (!$isunknown(value))
      return;
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("xcheck: %0t: %s is unknown (%0b) in %s cycle %0d", $realtime, name, value,
               domain_ring ? "ring" : "core", domain_ring ? ring_checks : core_checks);
    if (unknowns == REPORT_LIMIT)
      $display("xcheck: further unknown values are counted, not shown");
  endfunction

  // check core outputs between edges
  always @(negedge clk) begin
    if (core_checking) begin
      core_checks++;
      check_known("rd_valid", rd_valid, 1'b0);
      if (rd_valid === 1'b1) begin
        valid_words++;
        check_known("rd_data", rd_data, 1'b0);
      end
      check_known("bist_done", bist_done, 1'b0);
      check_known("bist_fail", bist_fail, 1'b0);
      for (int lane = 0; lane < LANES; lane++) begin
        check_known($sformatf("u_lane%0d.sample_out_valid", lane), lane_sample_valid[lane], 1'b0);
        if (lane_sample_valid[lane] === 1'b1) begin
          valid_lane_samples++;
          check_known($sformatf("u_lane%0d.sample_out_channel", lane), lane_sample_channel[lane], 1'b0);
          check_known($sformatf("u_lane%0d.sample_out_value", lane), lane_sample_value[lane], 1'b0);
        end
        check_known($sformatf("u_lane%0d.record_valid", lane), lane_record_valid[lane], 1'b0);
        if (lane_record_valid[lane] === 1'b1)
          check_known($sformatf("u_lane%0d.record_data", lane), lane_record_data[lane], 1'b0);
        check_known($sformatf("u_lane%0d.bist_fail", lane), lane_bist_fail[lane], 1'b0);
      end
    end
  end

  // check ring outputs between edges
  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_checks++;
      check_known("ring_out_valid", ring_out_valid, 1'b1);
      if (ring_out_valid === 1'b1) begin
        valid_ring_bytes++;
        check_known("ring_out", ring_out, 1'b1);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        check_known($sformatf("u_lane%0d.ring_out_valid", lane), lane_ring_valid[lane], 1'b1);
        if (lane_ring_valid[lane] === 1'b1)
          check_known($sformatf("u_lane%0d.ring_out", lane), lane_ring_byte[lane], 1'b1);
      end
    end
  end

  // drive core inputs between edges
  int core_cycle = 0;

  always @(negedge clk) begin
    core_cycle++;
    adc_sample <= {10{$urandom()}};
    adc_strobe <= (core_cycle % 8 == 0);
    rd_ready <= ($urandom_range(3) != 0);
  end

  // drive ring bytes between edges
  logic [8:0] ring_queue[$];

  always @(negedge ring_clk) begin
    logic [8:0] next;
    next = (ring_queue.size() > 0) ? ring_queue.pop_front() : 9'h000;
    ring_in_valid <= next[8];
    ring_in <= next[7:0];
  end

  // queue one packet of ring bytes
  task automatic send(input logic [7:0] packet[]);
    foreach (packet[index])
      ring_queue.push_back({1'b1, packet[index]});
    ring_queue.push_back(9'h000);
  endtask

  // run
  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("xcheck: rst_n and ring_rst_n asserted, every input driven");
    fork
      begin
        repeat (CORE_SETTLE_CYCLES) @(posedge clk);
        core_checking = 1'b1;
        $display("xcheck: %0t: checking rd_valid, bist_done, bist_fail and each lane's sample_out_valid, record_valid and bist_fail",
                 $realtime);
      end
      begin
        repeat (RING_SETTLE_CYCLES) @(posedge ring_clk);
        ring_checking = 1'b1;
        $display("xcheck: %0t: checking ring_out_valid at the top and each lane", $realtime);
      end
    join

    repeat (RESET_RING_CYCLES - RING_SETTLE_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("xcheck: %0t: ring_rst_n released", $realtime);
    @(negedge clk);
    rst_n = 1'b1;
    $display("xcheck: %0t: rst_n released", $realtime);

    // lower every zero-suppression threshold so that the readout carries words
    repeat (8) @(posedge ring_clk);
    $display("xcheck: %0t: ring traffic: ZS_THRESHOLD writes, broadcast CONTROL.run, top and lane STATUS reads",
             $realtime);
    for (int lane = 0; lane < LANES; lane++) begin
      logic [7:0] packet[] = new[19];
      packet[0] = 8'h47;
      packet[1] = 8'h00;
      packet[2] = 8'h20 + 8 * lane;
      for (int channel = 0; channel < 8; channel++) begin
        packet[3 + 2 * channel] = 8'h00;
        packet[4 + 2 * channel] = ZS_THRESHOLD;
      end
      send(packet);
    end

    // start every lane and read status from the top and a lane
    send('{8'hC0, 8'h00, 8'h00, 8'h00, 8'h01});
    send('{8'h80, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    send('{8'h88, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});

    repeat (RUN_CYCLES) @(posedge clk);

    $display("xcheck: %0d core and %0d ring cycles checked", core_checks, ring_checks);
    $display("xcheck: %0d readout words, %0d ring bytes and %0d lane samples seen with valid high",
             valid_words, valid_ring_bytes, valid_lane_samples);
    // fail also when no valid data was seen, since its checks then did not run
    if (valid_words == 0 || valid_ring_bytes == 0 || valid_lane_samples == 0) begin
      $display("XCHECK FAIL: no traffic with valid high on one of the outputs");
      $error("xcheck: data checks did not run");
    end else if (unknowns > 0) begin
      $display("XCHECK FAIL: %0d unknown values", unknowns);
      $error("xcheck: unknown control outputs after reset");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
