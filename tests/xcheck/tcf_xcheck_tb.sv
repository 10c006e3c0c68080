// Four-state reset check

`timescale 1ns/1ps

module tcf_xcheck_tb;

  localparam real CLK_PERIOD = 6.25;
  localparam real RING_PERIOD = 40.0;
  localparam int LANES = 4;
  localparam int FAIL_BITS = 6;
  localparam int RESET_RING_CYCLES = 6;
  localparam int RUN_CYCLES = 2000;
  localparam int BIST_LIMIT_CYCLES = 40000;
  localparam logic [7:0] ZS_THRESHOLD = 8'd64;
  localparam logic [15:0] FIT_THRESHOLD = 16'd512;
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
  int valid_records = 0;
  bit bist_finished = 1'b0;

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
        if (lane_record_valid[lane] === 1'b1) begin
          valid_records++;
          check_known($sformatf("u_lane%0d.record_data", lane), lane_record_data[lane], 1'b0);
        end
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
  // The planted case feeds unknown samples for one frame, which the check must
  // find in the lane and readout outputs.
  int core_cycle = 0;
  int unknown_sample_cycles = 0;

  always @(negedge clk) begin
    core_cycle++;
    if (unknown_sample_cycles > 0) begin
      unknown_sample_cycles--;
      adc_sample <= 'x;
    end else begin
      adc_sample <= {10{$urandom()}};
    end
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

  // write every ZS_THRESHOLD, every lane's THRESHOLD when asked, and set CONTROL.run
  task automatic start_traffic(input bit fit_pulses);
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
    if (fit_pulses) begin
      logic [7:0] packet[] = new[19];
      packet[0] = 8'hC7;
      packet[1] = 8'h00;
      packet[2] = 8'h18;
      for (int channel = 0; channel < 8; channel++) begin
        packet[3 + 2 * channel] = FIT_THRESHOLD[15:8];
        packet[4 + 2 * channel] = FIT_THRESHOLD[7:0];
      end
      send(packet);
    end
    send('{8'hC0, 8'h00, 8'h00, 8'h00, 8'h01});
  endtask

  // wait until every queued ring byte has been sent
  task automatic wait_ring_sent();
    while (ring_queue.size() > 0)
      @(posedge ring_clk);
  endtask

  // read the top STATUS, the STATUS of u_lane0 and every BIST_FAIL
  task automatic read_status();
    send('{8'h80, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    send('{8'h88, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    send('{8'h80, 8'h00, 8'h10, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    for (int lane = 0; lane < LANES; lane++)
      send('{8'h80 | 8'(8 * (lane + 1)), 8'h00, 8'h38, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
             8'h00});
  endtask

  // close a phase, which must have seen valid data on every output it names
  int phase_failures = 0;
  int phase_words = 0;
  int phase_ring_bytes = 0;
  int phase_samples = 0;
  int phase_records = 0;

  task automatic close_phase(input string name, input bit need_records);
    int words;
    int ring_bytes;
    int samples;
    int records;
    words = valid_words - phase_words;
    ring_bytes = valid_ring_bytes - phase_ring_bytes;
    samples = valid_lane_samples - phase_samples;
    records = valid_records - phase_records;
    $display("xcheck: %0t: %s: %0d readout words, %0d ring bytes, %0d lane samples, %0d records, %0d unknown values so far",
             $realtime, name, words, ring_bytes, samples, records, unknowns);
    if (words == 0 || ring_bytes == 0 || samples == 0 || (need_records && records == 0)) begin
      $display("xcheck: %s: an output carried no valid data, so its checks did not run", name);
      phase_failures++;
    end
    phase_words = valid_words;
    phase_ring_bytes = valid_ring_bytes;
    phase_samples = valid_lane_samples;
    phase_records = valid_records;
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
    $display("xcheck: %0t: ring traffic: ZS_THRESHOLD writes, broadcast CONTROL.run, STATUS and BIST_FAIL reads",
             $realtime);
    start_traffic(1'b0);
    read_status();
    repeat (RUN_CYCLES) @(posedge clk);
    close_phase("after both resets", 1'b0);

    // run BIST in mid-traffic
    // BIST leaves every macro at zero, so the templates are known from here on
    // and pulses can be fitted without loading them.
    @(negedge clk);
    bist_mode = 1'b1;
    $display("xcheck: %0t: bist_mode raised", $realtime);
    for (int cycle = 0; cycle < BIST_LIMIT_CYCLES && bist_done !== 1'b1; cycle++)
      @(posedge clk);
    bist_finished = bist_done === 1'b1;
    $display("xcheck: %0t: bist_done %b, bist_fail %b", $realtime, bist_done, bist_fail);
    read_status();
    repeat (16) @(posedge ring_clk);
    @(negedge clk);
    bist_mode = 1'b0;
    $display("xcheck: %0t: bist_mode lowered, THRESHOLD broadcast so that pulses are fitted", $realtime);
    start_traffic(1'b1);
    read_status();
    wait_ring_sent();
    repeat (RUN_CYCLES / 2) @(posedge clk);
    if ($test$plusargs("xcheck_plant=sample")) begin
      $display("xcheck: %0t: planted case: one frame of unknown ADC samples", $realtime);
      unknown_sample_cycles = 8;
    end
    repeat (RUN_CYCLES / 2) @(posedge clk);
    close_phase("after BIST, with records", 1'b1);

    // assert rst_n alone in mid-traffic, with a read sent into the reset
    @(negedge clk);
    rst_n = 1'b0;
    $display("xcheck: %0t: rst_n asserted alone", $realtime);
    read_status();
    repeat (40) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("xcheck: %0t: rst_n released", $realtime);
    start_traffic(1'b1);
    read_status();
    wait_ring_sent();
    repeat (RUN_CYCLES) @(posedge clk);
    close_phase("after rst_n alone", 1'b1);

    // assert ring_rst_n alone in mid-traffic, with a packet half sent
    read_status();
    repeat (5) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_queue.delete();
    $display("xcheck: %0t: ring_rst_n asserted alone", $realtime);
    repeat (3) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("xcheck: %0t: ring_rst_n released", $realtime);
    read_status();
    repeat (RUN_CYCLES) @(posedge clk);
    close_phase("after ring_rst_n alone", 1'b1);

    $display("xcheck: %0d core and %0d ring cycles checked", core_checks, ring_checks);
    $display("xcheck: %0d readout words, %0d ring bytes, %0d lane samples and %0d records seen with valid high",
             valid_words, valid_ring_bytes, valid_lane_samples, valid_records);
    // fail also when no valid data was seen, since its checks then did not run
    if (!bist_finished) begin
      $display("XCHECK FAIL: bist_done did not rise");
      $error("xcheck: BIST did not finish");
    end else if (phase_failures > 0) begin
      $display("XCHECK FAIL: no traffic with valid high on one of the outputs");
      $error("xcheck: data checks did not run");
    end else if (unknowns > 0) begin
      $display("XCHECK FAIL: %0d unknown values", unknowns);
      $error("xcheck: unknown outputs");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
