// Komarom-TCF top-level testbench

`timescale 1ns/1ps

module tcf_tb;

  import tcf_pkg::*;

  // lane registers
  localparam int CONTROL = 'h00;
  localparam int STATUS = 'h01;
  localparam int HYSTERESIS = 'h02;
  localparam int FRAME = 'h03;
  localparam int PEDESTAL = 'h10;
  localparam int THRESHOLD = 'h18;
  localparam int OVERFLOW_COUNT = 'h20;
  localparam int PULSE_COUNT = 'h28;
  localparam int RECORD_DROP_COUNT = 'h29;
  localparam int STROBE_ERROR_COUNT = 'h2A;
  localparam int TEMPLATE_ADDRESS = 'h30;
  localparam int TEMPLATE_COPY = 'h31;
  localparam int TEMPLATE_DATA = 'h34;
  localparam int LANE_BIST_FAIL = 'h38;
  localparam int RING_STATUS = 'h40;

  // top registers
  localparam int TOP_STATUS = 'h01;
  localparam int FIFO_HIGH_WATER = 'h02;
  localparam int FIFO_LEVEL = 'h03;
  localparam int CLUSTER_DROP_COUNT = 'h08;
  localparam int TOP_BIST_FAIL = 'h10;
  localparam int ZS_THRESHOLD = 'h20;

  // ring script kinds
  localparam int SCRIPT_NO_OPERATION = 0;
  localparam int SCRIPT_WRITE = 1;
  localparam int SCRIPT_BROADCAST = 3;
  localparam int SCRIPT_TEMPLATES = 5;
  localparam int SCRIPT_EXPECT = 7;
  localparam int SCRIPT_EXPECT_DROPS = 8;
  localparam int SCRIPT_SHOW = 9;
  localparam int SCRIPT_EXPECT_RECORD_DROPS = 10;
  localparam int SCRIPT_EXPECT_FLAG = 11;
  localparam int SCRIPT_EXPECT_FLAG_FIRST = 12;
  localparam int FIRST_READ_TRIES = 20;

  // serializer modes
  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;

  localparam real RING_PERIOD = 40.0;
  localparam int QUIET_CYCLES = 400;

  // clocks
  real clk_period;
  logic clk;
  logic ring_clk;

  initial begin
    clk_period = 6.25;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // start the ring clock at an offset that no core edge meets
  initial begin
    ring_clk = 1'b0;
    #13.7;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // design
  logic         rst_n;
  logic         ring_rst_n;
  logic [319:0] adc_sample;
  logic         adc_strobe;
  logic [31:0]  rd_data;
  logic         rd_valid;
  logic         rd_ready;
  logic [7:0]   ring_in;
  logic         ring_in_valid;
  logic [7:0]   ring_out;
  logic         ring_out_valid;
  logic         test_mode;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;
  logic         bist_mode;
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

  tcf_ring_driver u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_in_valid(ring_in_valid),
    .ring_out(ring_out),
    .ring_out_valid(ring_out_valid)
  );

  tcf_adc_driver u_adc (
    .clk(clk),
    .adc_sample(adc_sample),
    .adc_strobe(adc_strobe)
  );

  tcf_readout_checker u_check (
    .clk(clk),
    .rst_n(rst_n),
    .bist_mode(bist_mode),
    .rd_data(rd_data),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready)
  );

  // run state
  string test;
  string folder;
  int errors;
  logic [31:0] plan[16];
  logic [63:0] templates[256];
  logic [63:0] other_templates[256];
  logic [39:0] script_lines[1024];
  int cluster_drops[4];
  int record_drops[4];
  int high_water;
  int highest_level;
  longint transfers;

  // STATUS[4] steps of release 1.2
  string eco_folder;
  logic [31:0] eco_plan[16];
  int flag_checks;

  // Start both resets high and lower them after 1 ns, so that the
  // asynchronous resets see an edge from any start state.
  initial begin
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    bist_mode = 1'b0;
    errors = 0;
    high_water = 0;
    highest_level = 0;
    transfers = 0;
    flag_checks = 0;
    foreach (cluster_drops[index]) begin
      cluster_drops[index] = 0;
      record_drops[index] = 0;
    end
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  always @(posedge clk)
    if (rd_valid && rd_ready)
      transfers <= transfers + 1;

  // BIST outputs outside BIST
  // bist_fail keeps the result of the last BIST run until a core reset clears it.
  int bist_low_cycles;
  bit bist_output_reported;
  bit bist_fail_kept;

  initial begin
    bist_low_cycles = 0;
    bist_output_reported = 1'b0;
    bist_fail_kept = 1'b0;
  end

  always @(posedge clk) begin
    bist_low_cycles <= (bist_mode || !rst_n) ? 0 : bist_low_cycles + 1;
    if (!rst_n)
      bist_fail_kept = 1'b0;
    if (rst_n && !bist_mode && bist_low_cycles > 8 && (bist_done || bist_fail != bist_fail_kept)
        && !bist_output_reported) begin
      fail($sformatf("bist_done %0b bist_fail %0b outside BIST", bist_done, bist_fail));
      bist_output_reported = 1'b1;
    end
  end

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %s: %s (at %0t)", test, text, $time);
  endfunction

  typedef logic [15:0] register_list_t[$];

  // split a template word into its four data registers
  function automatic register_list_t template_data(input logic [63:0] value);
    register_list_t data;
    data.push_back(value[15:0]);
    data.push_back(value[31:16]);
    data.push_back(value[47:32]);
    data.push_back({4'h0, value[59:48]});
    return data;
  endfunction

  function automatic bit read_good(input logic [7:0] status);
    return status[7] && status[1:0] == 2'b00;
  endfunction

  // read a register and compare it
  task automatic expect_register(input int node, input int address, input logic [15:0] value,
                                 input logic [15:0] mask = 16'hFFFF);
    logic [7:0] status;
    logic [15:0] data;
    u_ring.read(node, address, status, data);
    if (!read_good(status))
      fail($sformatf("read of node %0d register %04h has status %02h", node, address, status));
    else if ((data & mask) != (value & mask))
      fail($sformatf("node %0d register %04h reads %04h, expected %04h (mask %04h)",
                     node, address, data, value, mask));
  endtask

  // read a register that must be refused
  task automatic expect_refused(input int node, input int address);
    logic [7:0] status;
    logic [15:0] data;
    u_ring.read(node, address, status, data);
    if (!status[1])
      fail($sformatf("read of node %0d register %04h has status %02h, not refused",
                     node, address, status));
  endtask

  task automatic read_value(input int node, input int address, output logic [15:0] data);
    logic [7:0] status;
    u_ring.read(node, address, status, data);
    if (!read_good(status))
      fail($sformatf("read of node %0d register %04h has status %02h", node, address, status));
    if (node == 0 && address == FIFO_LEVEL && data > highest_level)
      highest_level = data;
  endtask

  // write template words from first, to every lane at once
  task automatic load_templates(input int first, input int count, input bit second_set = 1'b0);
    logic [15:0] data[$];
    u_ring.write_one(first % 8, TEMPLATE_ADDRESS, 16'(first), 1'b1);
    for (int word = first; word < first + count; word++) begin
      logic [63:0] value;
      value = second_set ? other_templates[word] : templates[word];
      data = template_data(value);
      u_ring.write(word % 8, TEMPLATE_DATA, data, 1'b1);
      if (u_ring.pending.size() > 64)
        while (u_ring.pending.size() > 24)
          @(posedge ring_clk);
    end
    u_ring.flush();
  endtask

  // carry out a ring script of writes, template loads and expected reads
  task automatic run_script(input string path);
    int count;
    int index;
    foreach (script_lines[line])
      script_lines[line] = '1;
    $readmemh(path, script_lines);
    count = 0;
    while (count < 1024 && script_lines[count] !== '1)
      count++;
    index = 0;
    while (index < count) begin
      int kind;
      int node;
      int address;
      logic [15:0] value;
      kind = script_lines[index][39:36];
      node = script_lines[index][35:32];
      address = script_lines[index][31:16];
      value = script_lines[index][15:0];
      case (kind)
        SCRIPT_NO_OPERATION: begin
          u_ring.no_operation(node, address, value);
          index++;
        end
        SCRIPT_WRITE, SCRIPT_BROADCAST: begin
          logic [15:0] data[$];
          data.push_back(value);
          index++;
          while (index < count && data.size() < 8 && script_lines[index][39:36] == kind
                 && script_lines[index][35:32] == node
                 && script_lines[index][31:16] == address + data.size()) begin
            data.push_back(script_lines[index][15:0]);
            index++;
          end
          u_ring.write(node, address, data, kind == SCRIPT_BROADCAST);
        end
        SCRIPT_TEMPLATES: begin
          load_templates(address, value);
          index++;
        end
        SCRIPT_EXPECT: begin
          u_ring.flush();
          expect_register(node, address, value);
          if (node > 0 && address == RECORD_DROP_COUNT)
            record_drops[node - 1] = value;
          index++;
        end
        SCRIPT_EXPECT_DROPS: begin
          logic [15:0] data;
          u_ring.flush();
          read_value(node, address, data);
          cluster_drops[value] = data;
          if (data != u_check.missed_clusters[value])
            fail($sformatf("CLUSTER_DROP_COUNT[%0d] is %0d, %0d clusters of the lane are missing",
                           value, data, u_check.missed_clusters[value]));
          index++;
        end
        SCRIPT_EXPECT_RECORD_DROPS: begin
          logic [15:0] data;
          u_ring.flush();
          read_value(node, address, data);
          record_drops[node - 1] = data;
          if (data != u_check.missed_records[node - 1])
            fail($sformatf("RECORD_DROP_COUNT of lane %0d is %0d, %0d records are missing",
                           node - 1, data, u_check.missed_records[node - 1]));
          else
            $display("lane %0d dropped %0d records", node - 1, data);
          index++;
        end
        SCRIPT_EXPECT_FLAG: begin
          logic [15:0] data;
          u_ring.flush();
          read_value(node, address, data);
          check_flag(node, data, value, 1);
          index++;
        end
        SCRIPT_EXPECT_FLAG_FIRST: begin
          logic [7:0] status;
          logic [15:0] data;
          int tries;
          tries = 0;
          do begin
            u_ring.read_once(node, address, status, data);
            tries++;
          end while (status[7] && status[1:0] != 2'b00 && tries < FIRST_READ_TRIES);
          if (!read_good(status))
            fail($sformatf("read of node %0d register %04h has status %02h after %0d tries",
                           node, address, status, tries));
          else
            check_flag(node, data, value, tries);
          index++;
        end
        SCRIPT_SHOW: begin
          logic [15:0] data;
          u_ring.flush();
          read_value(node, address, data);
          $display("node %0d register %04h reads %0d", node, address, data);
          if (node == 0 && address == FIFO_HIGH_WATER)
            high_water = data;
          index++;
        end
        default: begin
          fail($sformatf("script %s line %0d has kind %0d", path, index, kind));
          index++;
        end
      endcase
    end
    u_ring.flush();
  endtask

  // compare STATUS[4] with the model's value
  function automatic void check_flag(input int node, input logic [15:0] data,
                                     input logic [15:0] value, input int tries);
    flag_checks++;
    if (data[4] != value[4])
      fail($sformatf("node %0d register 0001 reads %04h, expected %04h (mask 0010)", node, data,
                     value & 16'h0010));
    else
      $display("flag: node %0d STATUS[4] reads %0d%s", node, data[4],
               tries > 1 ? $sformatf(" at read %0d", tries) : "");
  endfunction

  // run a STATUS[4] script of the model's, which must check the flag unless it only clears it
  task automatic flag_script(input string name, input bit checks = 1'b1);
    int earlier;
    earlier = flag_checks;
    $display("flag: script %s at frame %0d", name, u_adc.next_frame);
    run_script({eco_folder, "/", name, ".hex"});
    if (checks && flag_checks == earlier)
      fail($sformatf("flag script %s checked no flag", name));
  endtask

  // run a flag script inside the frames in which the model's answer holds
  task automatic flag_step(input string name, input int first, input int last,
                           input bit checks = 1'b1);
    int start;
    start = u_adc.next_frame;
    flag_script(name, checks);
    if (start < first || u_adc.next_frame > last)
      fail($sformatf("flag script %s ran in frames %0d to %0d, outside %0d to %0d", name, start,
                     u_adc.next_frame, first, last));
  endtask

  function automatic string prefix(input string segment);
    return {folder, "/", segment};
  endfunction

  // load a segment's frames and expected words
  task automatic open_segment(input string segment);
    logic [31:0] strobes[64];
    $display("segment %s", segment);
    highest_level = 0;
    u_check.load(prefix(segment), segment);
    u_adc.load({prefix(segment), "_frames.hex"}, u_check.sizes[0]);
    if (u_check.sizes[8] > 0) begin
      $readmemh({prefix(segment), "_strobes.hex"}, strobes, 0, u_check.sizes[8] - 1);
      for (int index = 0; index < u_check.sizes[8]; index++)
        u_adc.spacing[strobes[index][31:16]] = strobes[index][15:0];
      $display("%0d strobes of %s off the frame spacing", u_check.sizes[8], segment);
    end
  endtask

  task automatic setup_segment(input string segment);
    $display("setting up %s", segment);
    run_script({prefix(segment), "_setup.hex"});
  endtask

  // play every frame and wait until the port has been quiet for a while
  task automatic drain(input string segment);
    u_adc.play(u_adc.frame_count);
    while (u_adc.next_frame < u_adc.frame_count)
      @(posedge clk);
    u_check.ready(READY_HIGH);
    $display("frames of %s played, draining from cycle %0d", segment, u_check.cycle);
    repeat (QUIET_CYCLES) @(posedge clk);
    while (u_check.cycle - u_check.last_word_cycle < QUIET_CYCLES)
      @(posedge clk);
    $display("segment %s drained at cycle %0d after %0d words", segment, u_check.cycle,
             u_check.words);
  endtask

  task automatic close_segment(input string segment);
    u_check.finish(1'b0);
    $display("checking counters of %s", segment);
    run_script({prefix(segment), "_final.hex"});
    flag_script({segment, "_flag"});
    expect_register(0, FIFO_LEVEL, 0);
    if (high_water < highest_level)
      fail($sformatf("FIFO_HIGH_WATER %0d is below a level of %0d read earlier", high_water,
                     highest_level));

    // any write clears a counter
    u_ring.write_one(0, FIFO_HIGH_WATER, 16'h0101);
    u_ring.write_one(0, CLUSTER_DROP_COUNT + 3, 16'h0202);
    u_ring.write_one(0, PULSE_COUNT, 16'h0303, 1'b1);
    u_ring.write_one(2, OVERFLOW_COUNT + 1, 16'h0404);
    u_ring.flush();
    expect_register(0, FIFO_HIGH_WATER, 0);
    expect_register(0, CLUSTER_DROP_COUNT + 3, 0);
    expect_register(3, PULSE_COUNT, 0);
    expect_register(2, OVERFLOW_COUNT + 1, 0);
  endtask

  // wait for the sync word after a reset
  task automatic wait_sync(input longint earlier, input int limit = 400);
    int waited;
    waited = 0;
    while (u_check.syncs == earlier && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (u_check.syncs == earlier)
      fail("no sync word after the reset");
  endtask

  // reset the core domain between two segments
  task automatic core_reset_between();
    longint syncs;
    syncs = u_check.syncs;
    @(negedge clk);
    rst_n = 1'b0;
    u_check.await_sync();
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait_sync(syncs);
    repeat (4) @(posedge ring_clk);
  endtask

  // both resets from power-up
  task automatic power_up();
    longint syncs;
    syncs = u_check.syncs;
    u_check.ready(READY_HIGH);
    repeat (8) @(posedge clk);
    #1.3 ring_rst_n = 1'b1;
    repeat (5) @(posedge clk);
    #1.1 rst_n = 1'b1;
    wait_sync(syncs);
    repeat (4) @(posedge ring_clk);
  endtask

  // assert rst_n just after a word of the given parity was taken
  task automatic core_reset_after_word(input int parity);
    int waited;
    waited = 0;
    forever begin
      @(posedge clk);
      #1;
      if (u_check.words_since_sync % 2 == parity && u_check.last_word_cycle == u_check.cycle - 1)
        break;
      waited++;
      if (waited > 20000) begin
        fail("no word taken to place the core reset after");
        break;
      end
    end
    rst_n = 1'b0;
    u_check.await_sync();
    $display("core reset after word %0d since the sync word", u_check.words_since_sync);
  endtask

  // release rst_n and send a template word in the first ring cycle after the core leaves reset
  task automatic core_release_and_write();
    logic [15:0] data[$];
    logic [63:0] value;
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    #0.1;
    value = templates[0];
    data = template_data(value);
    $display("core reset released, template write queued at %0t", $time);
    u_ring.write(1, TEMPLATE_DATA, data);
    flag_script("released");
    u_ring.flush();
  endtask

  // checks while the core domain is in reset and after it leaves
  task automatic core_reset_checks(input bit first_time);
    longint syncs;
    longint released;
    expect_refused(1, CONTROL);
    expect_refused(0, FIFO_LEVEL);
    expect_register(1, RING_STATUS, 16'h0001, 16'h0001);
    expect_register(0, RING_STATUS, 16'h0001, 16'h0001);
    u_ring.write_one(1, HYSTERESIS, 16'h0123);
    u_ring.write_one(2, PEDESTAL, 16'h0155);
    u_ring.flush();
    expect_register(1, RING_STATUS, 16'h0003, 16'h0003);
    expect_register(2, RING_STATUS, 16'h0003, 16'h0003);
    u_ring.write_one(1, RING_STATUS, 16'h0000);
    u_ring.write_one(2, RING_STATUS, 16'h0000);
    u_ring.flush();
    expect_register(1, RING_STATUS, 16'h0001, 16'h0003);
    expect_register(2, RING_STATUS, 16'h0001, 16'h0003);

    syncs = u_check.syncs;
    core_release_and_write();
    released = u_check.cycle;
    wait_sync(syncs);

    // registers at their defaults, the write taken once
    expect_register(1, TEMPLATE_ADDRESS, 16'h0001);
    expect_register(1, RING_STATUS, 16'h0000, 16'h0003);
    for (int lane = 1; lane <= 4; lane++) begin
      expect_register(lane, CONTROL, 16'h0000);
      expect_register(lane, STATUS, 16'h0000, 16'h0001);
      expect_register(lane, HYSTERESIS, 16'h0000);
      expect_register(lane, PEDESTAL, 16'h0000);
      expect_register(lane, THRESHOLD + 7, 16'd4095);
      expect_register(lane, PULSE_COUNT, 16'h0000);
      expect_register(lane, STROBE_ERROR_COUNT, 16'h0000);
      expect_register(lane, FRAME, 16'h0000);
      if (lane > 1)
        expect_register(lane, TEMPLATE_ADDRESS, 16'h0000);
    end
    expect_register(0, ZS_THRESHOLD + 9, 16'd4095);
    expect_register(0, CLUSTER_DROP_COUNT, 16'h0000);
    expect_register(0, FIFO_LEVEL, 16'h0000);
    if (first_time) begin
      u_ring.write_one(0, TEMPLATE_ADDRESS, 16'h0000, 1'b1);
      u_ring.write_one(1, TEMPLATE_COPY, 16'(TAIL_SLOTS - 1));
      u_ring.flush();
      for (int part = 0; part < 4; part++)
        expect_register(1, TEMPLATE_DATA + part, 16'(templates[0] >> (16 * part)),
                        part == 3 ? 16'h0FFF : 16'hFFFF);
    end

    // run stays clear and no word leaves for 1,000 cycles
    while (u_check.cycle - released < 1000)
      @(posedge clk);
    for (int lane = 1; lane <= 4; lane++) begin
      expect_register(lane, CONTROL, 16'h0000);
      expect_register(lane, FRAME, 16'h0000);
    end
    if (u_check.words_since_sync != 0)
      fail($sformatf("%0d words left the port while run was clear", u_check.words_since_sync));
  endtask

  // send one write so that its last byte reaches the node just after the core enters reset or BIST
  // The write is queued on an idle ring at a falling edge, so its last byte is driven 180 ns later
  // and reaches node n at the (n + 1)th ring edge after that. The core reset is placed lead ns
  // before that edge. bist_mode rises at the first clk edge after that point, and the top holds
  // its core three clk cycles later and the lanes four. Each lead puts the arrival at the first
  // or the second ring edge after the core entered reset or BIST, and the write must be refused.
  task automatic write_into_reset(input int node, input int lead, input bit bist, input int hold);
    int address;
    logic [15:0] default_value;
    logic [15:0] data;
    longint syncs;
    bit down;
    int tries;
    string entry;
    entry = bist ? "rise of bist_mode" : "core reset";
    address = node == 0 ? ZS_THRESHOLD + 5 : (node % 2 == 1 ? HYSTERESIS : PEDESTAL + node);
    default_value = node == 0 ? 16'd4095 : 16'h0000;
    u_ring.flush();
    u_check.await_sync();
    syncs = u_check.syncs;
    @(negedge ring_clk);
    u_ring.write_one(node, address, 16'h0155);
    #(220.0 + RING_PERIOD * node - lead);
    if (bist) begin
      @(posedge clk);
      bist_mode <= 1'b1;
      repeat (hold) @(posedge clk);
      bist_mode <= 1'b0;
    end else begin
      rst_n = 1'b0;
      repeat (hold) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
    end
    wait_sync(syncs);

    // wait until every core is up again
    tries = 0;
    do begin
      down = 1'b0;
      for (int other = 0; other <= 4; other++) begin
        read_value(other, RING_STATUS, data);
        down |= data[0];
      end
      tries++;
    end while (down && tries < FIRST_READ_TRIES);
    if (down)
      fail("a node still reports its core in reset");

    // the write is refused and flagged at its node alone
    read_value(node, RING_STATUS, data);
    $display("write to node %0d register %04h, %0d ns after the %s: RING_STATUS %04h", node,
             address, lead, entry, data);
    if (data != 16'h0002)
      fail($sformatf("node %0d RING_STATUS reads %04h after a write %0d ns after the %s, expected 0002",
                     node, data, lead, entry));
    for (int other = 0; other <= 4; other++)
      if (other != node)
        expect_register(other, RING_STATUS, 16'h0000);
    expect_register(node, address, default_value);
    u_ring.write_one(node, RING_STATUS, 16'h0000);
    u_ring.flush();
    expect_register(node, RING_STATUS, 16'h0000);
  endtask

  // writes into each node's core reset or BIST entry, at the first and the second ring edge
  task automatic writes_into_reset(input bit bist);
    for (int node = 0; node <= 4; node++)
      for (int edge_index = 0; edge_index < 2; edge_index++)
        write_into_reset(node, plan[2 + edge_index] + 2 * node, bist,
                         plan[4] + (bist ? 50 : 15) * node);
  endtask

  // Runs

  task automatic run_workload();
    real samples;
    real per_cycle;
    int frames;
    power_up();
    open_segment("main");
    setup_segment("main");
    drain("main");
    close_segment("main");
    frames = u_check.sizes[0];
    samples = 32.0 * frames - u_check.missed_samples;
    per_cycle = samples / (8.0 * frames);
    $display("FIGURE samples_per_cycle %.4f", per_cycle);
    $display("FIGURE drop_count %0d", cluster_drops[0] + cluster_drops[1] + cluster_drops[2]
             + cluster_drops[3] + record_drops[0] + record_drops[1] + record_drops[2]
             + record_drops[3]);
    $display("FIGURE fifo_high_water %0d", high_water);
    $display("FIGURE cycles %0d", 8 * frames);
    if (per_cycle < 4.0)
      fail($sformatf("samples_per_cycle is %.4f, below 4.0", per_cycle));
  endtask

  task automatic run_core_reset();
    power_up();
    open_segment("first");
    setup_segment("first");
    u_adc.play(u_adc.frame_count);
    u_adc.wait_frame(eco_plan[0]);
    flag_step("first_before", eco_plan[0], eco_plan[1]);
    u_adc.wait_frame(plan[0]);
    core_reset_after_word(1);
    u_check.finish(1'b1);
    core_reset_checks(1'b1);
    u_adc.pause();

    open_segment("second");
    setup_segment("second");
    u_adc.play(u_adc.frame_count);
    u_adc.wait_frame(plan[1]);
    core_reset_after_word(0);
    u_check.finish(1'b1);
    core_reset_checks(1'b0);
    u_adc.pause();

    open_segment("third");
    setup_segment("third");
    drain("third");
    close_segment("third");
    writes_into_reset(1'b0);
  endtask

  task automatic run_ring_reset();
    int sent;
    longint syncs;
    power_up();
    open_segment("main");
    setup_segment("main");
    u_adc.play(u_adc.frame_count);

    // scratch registers of quiet channels
    u_adc.wait_frame(100);
    u_ring.write_one(1, THRESHOLD + 7, 16'd2001);
    u_ring.write_one(0, ZS_THRESHOLD + 7, 16'd2001);
    u_ring.flush();
    expect_register(1, THRESHOLD + 7, 16'd2001);
    expect_register(0, ZS_THRESHOLD + 7, 16'd2001);

    // reset the ring with one write in the crossing and one half sent
    u_adc.wait_frame(plan[0]);
    syncs = u_check.syncs;
    sent = u_ring.bytes_sent;
    u_ring.write_one(1, THRESHOLD + 7, 16'd2002);
    u_ring.write_one(0, ZS_THRESHOLD + 7, 16'd2002);
    while (u_ring.bytes_sent < sent + 8)
      @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    u_ring.drop();
    $display("ring reset at %0t, frame %0d", $time, u_adc.next_frame);
    repeat (5) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    @(negedge ring_clk);
    $display("ring reset released at %0t, first byte driven at %0t", $time, $time + RING_PERIOD / 2.0);
    u_ring.write_one(0, PULSE_COUNT, 16'h0000, 1'b1);
    u_ring.write_one(1, THRESHOLD + 7, 16'd2003);
    u_ring.write_one(0, ZS_THRESHOLD + 7, 16'd2003);
    flag_script("released");
    u_ring.flush();
    expect_register(1, THRESHOLD + 7, 16'd2003);
    expect_register(0, ZS_THRESHOLD + 7, 16'd2003);
    expect_register(1, RING_STATUS, 16'h0000);
    expect_register(0, RING_STATUS, 16'h0000);
    expect_register(2, CONTROL, 16'h0001);
    expect_register(3, STATUS, 16'h0003, 16'h0003);
    run_script({prefix("main"), "_kept.hex"});
    if (u_check.syncs != syncs)
      fail("a sync word followed the ring reset");

    drain("main");
    close_segment("main");
    expect_register(1, THRESHOLD + 7, 16'd2003);
    expect_register(0, ZS_THRESHOLD + 7, 16'd2003);

    // read-backs across further ring resets
    for (int delay = 0; delay < 6; delay++)
      for (int reads = 1; reads <= 2; reads++)
        read_across_ring_reset(delay, reads);
  endtask

  // read lane 0 in the first ring cycles after a ring reset
  // The answer must be refused or fresh. One or two reads go before the reset,
  // so that the handshake toggles stand at either parity when it is cut.
  task automatic read_across_ring_reset(input int delay, input int reads);
    logic [7:0] status;
    logic [15:0] data;
    logic [15:0] hysteresis;
    logic [15:0] last;
    read_value(1, HYSTERESIS, hysteresis);
    for (int index = 0; index < reads; index++)
      read_value(1, THRESHOLD + 7, last);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    u_ring.drop();
    repeat (5) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    @(negedge ring_clk);
    repeat (delay) @(negedge ring_clk);
    u_ring.read(1, HYSTERESIS, status, data);
    $display("read %0d ring cycles after a ring reset: status %02h data %04h", delay, status,
             data);
    if (!status[7])
      fail($sformatf("read %0d ring cycles after a ring reset has status %02h", delay, status));
    else if (!status[1] && (status[0] || data != hysteresis))
      fail($sformatf("read %0d ring cycles after a ring reset gives %04h (status %02h), not %04h (%04h before the reset)",
                     delay, data, status, hysteresis, last));
    expect_register(1, HYSTERESIS, hysteresis);
  endtask

  task automatic run_admission();
    logic [15:0] level;
    int missing;
    power_up();
    open_segment("main");
    setup_segment("main");
    u_check.ready(READY_LOW);
    u_adc.play(u_adc.frame_count);

    // free about twelve entries after the fill
    u_adc.wait_frame(plan[1]);
    read_value(0, FIFO_LEVEL, level);
    $display("FIFO holds %0d rows after the fill", level);
    if (level < plan[2])
      fail($sformatf("the fill left only %0d rows in the FIFO", level));
    while (level > plan[2]) begin
      longint start;
      start = transfers;
      u_check.ready(READY_HIGH);
      while (transfers < start + 4 * (level - plan[2]))
        @(posedge clk);
      u_check.ready(READY_LOW);
      repeat (8) @(posedge clk);
      read_value(0, FIFO_LEVEL, level);
    end
    $display("%0d FIFO entries free before the burst", 2 * (FIFO_ROWS - level));

    u_adc.wait_frame(plan[4]);
    u_check.ready(READY_HIGH);
    drain("main");
    close_segment("main");
    missing = 0;
    foreach (cluster_drops[lane])
      missing += cluster_drops[lane];
    $display("%0d clusters dropped at admission", missing);
    if (missing == 0)
      fail("no cluster was dropped at admission");

    core_reset_between();
    stop_with_open_cluster();
  endtask

  // Stop the lanes while lane 0 holds a cluster open, first by clearing run and
  // then by stopping the strobes. The words and records made before each stop
  // must leave within the deadline, while the cluster stays open.
  task automatic stop_with_open_cluster();
    int first_stop;
    int run_clear;
    int second_stop;
    longint stopped;
    first_stop = plan[5];
    run_clear = plan[6];
    second_stop = plan[7] + run_clear;
    open_segment("stopped");
    setup_segment("stopped");

    // pause the strobes, clear run and strobe again
    u_adc.play(first_stop);
    u_adc.wait_frame(first_stop - 1);
    stopped = u_check.cycle;
    repeat (40) @(posedge clk);
    u_ring.write_one(0, CONTROL, 16'h0000, 1'b1);
    expect_delivered("run cleared", stopped, plan[9], plan[10]);
    expect_run(1'b0);
    u_adc.play(first_stop + run_clear);

    // set run between strobes, then stop the strobes
    u_adc.wait_frame(first_stop + run_clear - 1);
    repeat (40) @(posedge clk);
    u_ring.write_one(0, CONTROL, 16'h0001, 1'b1);
    expect_run(1'b1);
    u_adc.play(second_stop);
    u_adc.wait_frame(second_stop - 1);
    stopped = u_check.cycle;
    expect_delivered("strobes stopped", stopped, plan[11], plan[12]);
    repeat (400) @(posedge clk);

    drain("stopped");
    close_segment("stopped");
  endtask

  // read run back from every lane, so that the broadcast has reached them all
  task automatic expect_run(input bit run);
    u_ring.flush();
    for (int lane = 1; lane <= 4; lane++)
      expect_register(lane, CONTROL, {15'h0000, run});
  endtask

  // wait until the deadline after a stop, then count every lane's clusters and records
  task automatic expect_delivered(input string stop, input longint stopped,
                                  input logic [31:0] clusters, input logic [31:0] records);
    while (u_check.cycle < stopped + plan[8])
      @(posedge clk);
    $display("%s: last word %0d cycles after the last strobe", stop,
             u_check.last_word_cycle - stopped);
    for (int lane = 0; lane < 4; lane++) begin
      int due_clusters;
      int due_records;
      due_clusters = clusters[8 * lane +: 8];
      due_records = records[8 * lane +: 8];
      $display("%s: lane %0d delivered %0d of %0d clusters and %0d of %0d records", stop, lane,
               u_check.lane_clusters(lane), due_clusters, u_check.lane_records(lane), due_records);
      if (u_check.lane_clusters(lane) != due_clusters || u_check.lane_records(lane) != due_records)
        fail($sformatf("%s: lane %0d has %0d clusters and %0d records out %0d cycles after the stop, %0d and %0d are due",
                       stop, lane, u_check.lane_clusters(lane), u_check.lane_records(lane),
                       plan[8], due_clusters, due_records));
    end
  endtask

  task automatic run_calibration();
    power_up();
    open_segment("main");
    setup_segment("main");
    drain("main");
    close_segment("main");
  endtask

  typedef int number_list_t[$];

  // split a list of hexadecimal numbers at its commas
  function automatic number_list_t hex_list(input string text);
    number_list_t values;
    int first;
    first = 0;
    for (int index = 0; index <= text.len(); index++)
      if (index == text.len() || text[index] == ",") begin
        values.push_back(text.substr(first, index - 1).atohex());
        first = index + 1;
      end
    return values;
  endfunction

  // read every BIST_FAIL register and the top STATUS fail bit
  task automatic expect_bist_flags(input bit faulty, input logic [4:0] fail_nodes,
                                   input logic [15:0] fail_flags);
    for (int node = 0; node <= 4; node++)
      expect_register(node, node == 0 ? TOP_BIST_FAIL : LANE_BIST_FAIL,
                      (faulty && fail_nodes[node]) ? fail_flags : 16'h0000);
    expect_register(0, TOP_STATUS, {14'h0000, faulty, 1'b0}, 16'h0002);
  endtask

  task automatic run_bist();
    logic [15:0] level;
    logic [7:0] status;
    logic [15:0] data;
    longint syncs;
    int waited;
    int fail_node;
    logic [4:0] fail_nodes;
    logic [15:0] fail_flags;
    bit faulty;
    string text;
    number_list_t flag_list;
    number_list_t node_list;

    // the macros that hold a fault, if any
    // +bist_fail_flags and +bist_fail_nodes may list one value for each BIST run
    // with a fault. The first run is the whole sequence below and every further
    // one a short run of its own, in step with the models' list of faults.
    fail_node = 0;
    if ($value$plusargs("bist_fail_flags=%s", text))
      flag_list = hex_list(text);
    void'($value$plusargs("bist_fail_node=%d", fail_node));
    if ($value$plusargs("bist_fail_nodes=%s", text))
      node_list = hex_list(text);
    faulty = flag_list.size() > 0;
    fail_flags = faulty ? 16'(flag_list[0]) : 16'h0000;
    fail_nodes = (node_list.size() > 0) ? 5'(node_list[0]) : 5'(1 << fail_node);
    if (faulty)
      $display("expecting BIST_FAIL %04h at nodes %05b", fail_flags, fail_nodes);

    power_up();
    open_segment("before");
    setup_segment("before");
    u_check.ready(READY_LOW);
    u_adc.play(u_adc.frame_count);

    // fill the FIFO, then let records back up behind it
    level = 0;
    while (level < plan[0] && u_adc.next_frame < u_adc.frame_count)
      read_value(0, FIFO_LEVEL, level);
    $display("FIFO holds %0d rows at frame %0d", level, u_adc.next_frame);
    if (level < plan[0])
      fail($sformatf("the FIFO held only %0d rows", level));
    u_adc.wait_frame(u_adc.next_frame + plan[1]);
    u_adc.pause();
    for (int lane = 1; lane <= 4; lane++) begin
      read_value(lane, PULSE_COUNT, data);
      $display("lane %0d fitted %0d pulses, none read out", lane - 1, data);
    end
    flag_step("before_held", eco_plan[0], 1 << 30);
    read_value(0, FIFO_LEVEL, level);
    $display("entering BIST with %0d FIFO rows held", level);
    u_check.finish(1'b1);
    u_check.await_sync();
    syncs = u_check.syncs;

    @(posedge clk);
    bist_mode <= 1'b1;
    repeat (10) @(posedge clk);
    u_check.ready(READY_HIGH);
    waited = 0;
    while (!bist_done && waited < 40000) begin
      @(posedge clk);
      waited++;
    end
    $display("BIST done after %0d cycles, bist_fail %0b", waited, bist_fail);
    if (!bist_done)
      fail("bist_done did not rise");
    if (bist_fail != faulty)
      fail($sformatf("bist_fail is %0b", bist_fail));
    bist_fail_kept = faulty;
    u_ring.read(0, TOP_STATUS, status, data);
    $display("top STATUS during BIST: status %02h data %04h", status, data);
    if (read_good(status) && data[1:0] != {faulty, 1'b1})
      fail($sformatf("top STATUS reads %04h with BIST done", data));
    expect_refused(1, STATUS);
    @(posedge clk);
    bist_mode <= 1'b0;
    repeat (8) @(posedge clk);
    if (bist_done)
      fail("bist_done stays high after bist_mode fell");
    flag_script("released");
    wait_sync(syncs);

    // the flags name exactly the faulty macro, and are kept
    expect_bist_flags(faulty, fail_nodes, fail_flags);
    if (u_check.words_since_sync != 0)
      fail($sformatf("%0d words followed the sync word before new data", u_check.words_since_sync));

    open_segment("after");
    setup_segment("after");
    drain("after");
    close_segment("after");

    // a core reset clears the flags
    core_reset_between();
    expect_bist_flags(1'b0, '0, '0);
    if (bist_fail)
      fail("bist_fail stays high after the core reset");

    // run BIST again for each further fault of the list
    // No core reset comes between these runs, so each one also shows that the
    // rise of bist_mode clears the flags of the run before.
    for (int run = 1; run < flag_list.size(); run++)
      bist_with_fault(run, (node_list.size() > run) ? 5'(node_list[run]) : fail_nodes,
                      16'(flag_list[run]));
    if (flag_list.size() > 1) begin
      core_reset_between();
      expect_bist_flags(1'b0, '0, '0);
      if (bist_fail)
        fail("bist_fail stays high after the core reset");
    end

    // read-backs across further BIST runs, and writes into its entry
    if (!faulty) begin
      for (int offset = 0; offset < 6; offset++)
        for (int reads = 1; reads <= 2; reads++)
          read_across_bist(offset, reads);
      writes_into_reset(1'b1);
    end
  endtask

  // run BIST once more and check the flags of its fault
  task automatic bist_with_fault(input int run, input logic [4:0] fail_nodes,
                                 input logic [15:0] fail_flags);
    logic [7:0] status;
    logic [15:0] data;
    longint syncs;
    int waited;
    $display("BIST run %0d: expecting BIST_FAIL %04h at nodes %05b", run + 1, fail_flags,
             fail_nodes);
    u_check.await_sync();
    syncs = u_check.syncs;
    @(posedge clk);
    bist_mode <= 1'b1;
    waited = 0;
    while (!bist_done && waited < 40000) begin
      @(posedge clk);
      waited++;
    end
    $display("BIST done after %0d cycles, bist_fail %0b", waited, bist_fail);
    if (!bist_done)
      fail("bist_done did not rise");
    if (!bist_fail)
      fail("bist_fail is 0 with a faulty macro");
    bist_fail_kept = 1'b1;
    u_ring.read(0, TOP_STATUS, status, data);
    if (read_good(status) && data[1:0] != 2'b11)
      fail($sformatf("top STATUS reads %04h with BIST done", data));

    // leave BIST and read the flags
    @(posedge clk);
    bist_mode <= 1'b0;
    repeat (8) @(posedge clk);
    if (bist_done)
      fail("bist_done stays high after bist_mode fell");
    wait_sync(syncs);
    expect_bist_flags(1'b1, fail_nodes, fail_flags);
  endtask

  // read lane 0 while the core leaves BIST
  // The read is sent first and bist_mode falls the given number of ring cycles
  // later, so that the read meets the end of the hold at a different point in
  // each call. The answer must be refused, late or fresh.
  task automatic read_across_bist(input int offset, input int reads);
    logic [7:0] status;
    logic [15:0] data;
    logic [15:0] last;
    longint syncs;
    int waited;
    u_ring.write_one(1, HYSTERESIS, 16'h0123);
    u_ring.write_one(1, THRESHOLD + 7, 16'h0456);
    u_ring.flush();
    expect_register(1, HYSTERESIS, 16'h0123);
    for (int index = 0; index < reads; index++)
      read_value(1, THRESHOLD + 7, last);

    u_check.await_sync();
    syncs = u_check.syncs;
    @(posedge clk);
    bist_mode <= 1'b1;
    waited = 0;
    while (!bist_done && waited < 40000) begin
      @(posedge clk);
      waited++;
    end
    if (!bist_done)
      fail("bist_done did not rise");

    // send the read, then end BIST
    @(negedge ring_clk);
    u_ring.read_send(1, HYSTERESIS);
    repeat (offset) @(posedge ring_clk);
    @(posedge clk);
    bist_mode <= 1'b0;
    u_ring.read_answer(1, HYSTERESIS, status, data);
    $display("read with BIST ending %0d ring cycles later: status %02h data %04h", offset,
             status, data);
    if (!status[7])
      fail($sformatf("read across the end of BIST has status %02h", status));
    else if (status[1:0] == 2'b00 && data != 16'h0000 && data != 16'h0123)
      fail($sformatf("read across the end of BIST gives %04h, not HYSTERESIS (%04h before BIST)",
                     data, last));
    wait_sync(syncs);
    repeat (4) @(posedge ring_clk);
  endtask

  // read back one word of every copy in every lane and compare the copies
  task automatic compare_copies(input int word, input bit whole);
    logic [15:0] first[4][4];
    for (int copy = 0; copy < TAIL_SLOTS; copy++) begin
      u_ring.write_one(0, TEMPLATE_ADDRESS, 16'(word), 1'b1);
      u_ring.write_one(0, TEMPLATE_COPY, 16'(copy), 1'b1);
      u_ring.flush();
      for (int lane = 0; lane < 4; lane++)
        for (int part = 0; part < 4; part++) begin
          logic [15:0] data;
          logic [15:0] old_part;
          logic [15:0] new_part;
          if (!whole && part != 0)
            continue;
          read_value(lane + 1, TEMPLATE_DATA + part, data);
          old_part = 16'(templates[word] >> (16 * part));
          new_part = 16'(other_templates[word] >> (16 * part));
          if (part == 3) begin
            old_part[15:12] = 4'h0;
            new_part[15:12] = 4'h0;
          end
          if (copy == 0) begin
            first[lane][part] = data;
            if (data != old_part && data != new_part)
              fail($sformatf("lane %0d word %0d part %0d reads %04h, neither %04h nor %04h",
                             lane, word, part, data, old_part, new_part));
          end else if (data != first[lane][part]) begin
            fail($sformatf("lane %0d word %0d part %0d: copy %0d reads %04h, copy 0 %04h",
                           lane, word, part, copy, data, first[lane][part]));
          end
        end
    end
    for (int lane = 0; lane < 4; lane++)
      $display("word %0d lane %0d holds the %s word", word, lane,
               first[lane][0] == 16'(templates[word]) ? "old" : "new");
  endtask

  task automatic run_template_reset();
    power_up();
    $readmemh({folder, "/templates_b.hex"}, other_templates);
    open_segment("idle");
    for (int trial = 0; trial < 3; trial++) begin
      int word;
      int sent;
      longint syncs;
      word = plan[2 * trial];
      load_templates(word, 4);
      sent = u_ring.bytes_sent;
      u_ring.write_one(0, TEMPLATE_ADDRESS, 16'(word), 1'b1);
      load_templates_queue(word, 2);
      while (u_ring.bytes_sent < sent + 29)
        @(posedge ring_clk);
      repeat (plan[2 * trial + 1]) @(posedge ring_clk);
      #(3.3 + 1.7 * trial);
      rst_n = 1'b0;
      syncs = u_check.syncs;
      u_check.await_sync();
      $display("core reset in the template load, trial %0d", trial);
      u_ring.flush();
      expect_refused(1, TEMPLATE_DATA);
      repeat (200) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      wait_sync(syncs);
      compare_copies(word, 1'b0);
      compare_copies(word + 1, 1'b1);
    end
    commit_last_part(200);
    u_check.finish(1'b0);
    flag_script("idle_flag");
  endtask

  // commit a word by writing only TEMPLATE_DATA3, after a write of another register
  // The data registers keep the first three parts of the previous word, and
  // HYSTERESIS shares their low address bits.
  task automatic commit_last_part(input int word);
    logic [63:0] first;
    logic [63:0] second;
    first = 64'h0123_4567_89AB_CDEF;
    second = {16'h0FED, first[47:0]};
    u_ring.write_one(0, TEMPLATE_ADDRESS, 16'(word), 1'b1);
    u_ring.write(0, TEMPLATE_DATA, template_data(first), 1'b1);
    u_ring.write_one(0, HYSTERESIS, 16'h0ABC, 1'b1);
    u_ring.write_one(0, TEMPLATE_DATA + 3, second[63:48], 1'b1);
    u_ring.flush();
    $display("word %0d committed by TEMPLATE_DATA3 alone", word + 1);

    // read the word back from every copy
    for (int copy = 0; copy < TAIL_SLOTS; copy++) begin
      u_ring.write_one(0, TEMPLATE_ADDRESS, 16'(word + 1), 1'b1);
      u_ring.write_one(0, TEMPLATE_COPY, 16'(copy), 1'b1);
      u_ring.flush();
      for (int lane = 1; lane <= 4; lane++)
        for (int part = 0; part < 4; part++)
          expect_register(lane, TEMPLATE_DATA + part, 16'(second >> (16 * part)));
    end
  endtask

  // queue template words of the second set without waiting
  task automatic load_templates_queue(input int first, input int count);
    for (int word = first; word < first + count; word++) begin
      logic [15:0] data[$];
      logic [63:0] value;
      value = other_templates[word];
      data = template_data(value);
      u_ring.write(0, TEMPLATE_DATA, data, 1'b1);
    end
  endtask

  task automatic run_records();
    logic [15:0] level;
    power_up();
    open_segment("main");
    setup_segment("main");
    u_check.ready(READY_LOW);
    u_adc.play(u_adc.frame_count);
    u_adc.wait_frame(plan[0]);
    read_value(0, FIFO_LEVEL, level);
    $display("FIFO holds %0d rows at the end of the stall", level);
    if (level < FIFO_ROWS - 8)
      fail($sformatf("the stall filled only %0d rows", level));
    u_check.ready(READY_RANDOM, plan[1]);
    drain("main");
    close_segment("main");
    clears_in_traffic();
  endtask

  // Clear run ten times with the strobes running, then fit a pulse on channel 0. FRAME and
  // the record frame numbers must count exactly the channel-0 samples that reach the top.
  task automatic clears_in_traffic();
    localparam int CLEARS = 10;
    localparam int FRAMES = 4096;
    localparam int NUMBERS = 1000;
    logic [31:0] clears[CLEARS + 8];
    logic [15:0] frame_reads[CLEARS][4];
    int read_frames[CLEARS];
    int last;

    $display("clears: run cleared %0d times in traffic", CLEARS);
    $readmemh({folder, "/clears.hex"}, clears);
    core_reset_between();
    run_script({folder, "/clears_setup.hex"});

    // number the strobes on channel 0 of every lane
    for (int index = 0; index < FRAMES; index++) begin
      logic [319:0] frame;
      frame = '0;
      for (int lane = 0; lane < 4; lane++)
        frame[80 * lane +: 10] = 10'(index % NUMBERS + 1);
      u_adc.frames[index] = frame;
    end
    u_adc.frame_count = FRAMES;
    u_adc.next_frame = 0;
    u_check.collected.delete();
    u_check.collecting = 1'b1;
    u_adc.play(FRAMES);

    // set run, clear it after the stretch, and read FRAME 100 cycles later
    for (int clear = 0; clear < CLEARS; clear++) begin
      int start;
      u_ring.write_one(0, CONTROL, 16'h0001, 1'b1);
      u_ring.flush();
      start = u_adc.next_frame;
      u_adc.wait_frame(start + clears[clear] - 1);
      u_ring.write_one(0, CONTROL, 16'h0000, 1'b1);
      u_ring.flush();
      repeat (100) @(posedge clk);
      read_frames[clear] = u_adc.next_frame;
      for (int lane = 0; lane < 4; lane++)
        read_value(lane + 1, FRAME, frame_reads[clear][lane]);
      $display("clears: clear %0d after frames %0d to %0d, FRAME %0d %0d %0d %0d", clear, start,
               read_frames[clear], frame_reads[clear][0], frame_reads[clear][1],
               frame_reads[clear][2], frame_reads[clear][3]);
      if (read_frames[clear] >= FRAMES - 200)
        fail("clears: the strobes ran out");
    end

    // place the pulse a few frames ahead and stop the strobes after it
    u_ring.write_one(0, CONTROL, 16'h0001, 1'b1);
    u_ring.flush();
    u_adc.wait_frame(u_adc.next_frame + 4);
    last = u_adc.next_frame + 4;
    for (int step = 0; step < 4; step++)
      for (int lane = 0; lane < 4; lane++)
        u_adc.frames[last + step][80 * lane +: 10] = 10'(clears[CLEARS + step]);
    u_adc.play(last + 4);
    while (u_adc.next_frame < last + 4)
      @(posedge clk);
    repeat (QUIET_CYCLES) @(posedge clk);
    while (u_check.cycle - u_check.last_word_cycle < QUIET_CYCLES)
      @(posedge clk);
    u_check.collecting = 1'b0;

    // only channel 0 of each lane has a zero-suppression threshold below its samples
    foreach (u_check.collected[index]) begin
      logic [31:0] word;
      word = u_check.collected[index];
      if ((!word[31] && word[28:26] != 3'd0) || (word[31:29] == 3'b100 && word[26:24] != 3'd0))
        fail($sformatf("clears: word %08h of a channel other than 0", word));
    end
    for (int lane = 0; lane < 4; lane++)
      check_clears(lane, clears, frame_reads, read_frames);
  endtask

  // compare one lane's counts with its channel-0 samples and trailers on the port
  task automatic check_clears(input int lane, input logic [31:0] clears[18],
                              input logic [15:0] frame_reads[10][4], input int read_frames[10]);
    int strobe[$];
    int value[$];
    int cluster_start;
    int fitted;
    int records;
    int previous;
    cluster_start = 0;
    fitted = -1;
    records = 0;
    previous = 0;

    // gather the samples in order, and hold each trailer to its samples' place in the stream
    foreach (u_check.collected[index]) begin
      logic [31:0] word;
      word = u_check.collected[index];
      if (!word[31] && word[30:26] == 5'(8 * lane)) begin
        value.push_back(int'($signed(word[25:13])));
        if (word[12:0] != 13'h1000)
          value.push_back(int'($signed(word[12:0])));
      end else if (word[31:29] == 3'b100 && word[28:24] == 5'(8 * lane)) begin
        if (word[11:0] != 12'(cluster_start))
          fail($sformatf("clears: lane %0d trailer %08h gives frame %0d for sample %0d", lane, word,
                         word[11:0], cluster_start));
        if (word[21:18] != 4'(value.size() - cluster_start))
          fail($sformatf("clears: lane %0d trailer %08h after %0d samples", lane, word,
                         value.size() - cluster_start));
        cluster_start = value.size();
      end else if (word[31:29] == 3'b101 && word[28:27] == 2'(lane)) begin
        records++;
        if ((word & ~32'h3F) != clears[14 + lane])
          fail($sformatf("clears: lane %0d record %08h, expected %08h", lane, word,
                         clears[14 + lane]));
        fitted = word[5:0];
      end
    end
    if (cluster_start != value.size())
      fail($sformatf("clears: lane %0d ends with %0d samples without a trailer", lane,
                     value.size() - cluster_start));

    // number the strobes of the ramp, which wraps at 1000
    foreach (value[index]) begin
      if (value[index] < 1 || value[index] > 1000)
        break;
      previous = (index == 0) ? value[index] - 1
                              : previous + (value[index] - value[index - 1] + 999) % 1000 + 1;
      strobe.push_back(previous);
    end
    if (value.size() != strobe.size() + 4)
      fail($sformatf("clears: lane %0d has %0d samples after the ramp, not the 4 of the pulse",
                     lane, value.size() - strobe.size()));

    // FRAME counts the channel-0 samples that the top took before the read
    for (int clear = 0; clear < 10; clear++) begin
      int taken;
      taken = 0;
      foreach (strobe[index])
        if (strobe[index] < read_frames[clear])
          taken++;
      if (frame_reads[clear][lane] != 16'(taken))
        fail($sformatf("clears: lane %0d FRAME reads %0d after clear %0d, the top took %0d samples",
                       lane, frame_reads[clear][lane], clear, taken));
    end

    // the record carries the frame number of the fitted sample, the third of the pulse
    if (records != 1)
      fail($sformatf("clears: lane %0d gave %0d records, not 1", lane, records));
    else if (fitted != (strobe.size() + 2) % 64)
      fail($sformatf("clears: lane %0d record frame %0d, the fitted sample is frame %0d", lane,
                     fitted, strobe.size() + 2));
    else
      $display("clears: lane %0d took %0d samples, record frame %0d", lane, value.size(), fitted);
  endtask

  task automatic run_collisions();
    logic [15:0] data;
    logic [15:0] count;
    logic [15:0] previous;
    int word;
    power_up();
    open_segment("main");
    u_adc.spacing[plan[0]] = plan[1];
    u_adc.spacing[plan[2]] = plan[3];
    u_adc.spacing[plan[5]] = plan[6];
    setup_segment("main");
    word = plan[4];

    // read-back register with run clear, and a copy that does not exist
    u_ring.write_one(0, TEMPLATE_ADDRESS, 16'(word), 1'b1);
    u_ring.write_one(0, TEMPLATE_COPY, 16'h0000, 1'b1);
    u_ring.write_one(0, TEMPLATE_ADDRESS, 16'(word + 1), 1'b1);
    u_ring.write_one(0, TEMPLATE_COPY, 16'(TAIL_SLOTS), 1'b1);
    u_ring.flush();
    expect_register(2, STATUS, 16'h0008, 16'h000D);
    expect_refused(2, TEMPLATE_DATA);
    u_ring.write_one(0, STATUS, 16'h0000, 1'b1);
    u_ring.flush();
    expect_register(2, TEMPLATE_DATA, 16'(templates[word]));
    u_ring.write_one(0, TEMPLATE_ADDRESS, 16'(word), 1'b1);
    u_ring.write_one(0, CONTROL, 16'h0001, 1'b1);
    u_ring.flush();
    expect_register(2, STATUS, 16'h0001, 16'h000D);

    // clear the overflow counters last, so that no later write follows before they count
    u_ring.write_one(3, OVERFLOW_COUNT, 16'h0000, 1'b1);
    u_ring.flush();
    u_adc.play(u_adc.frame_count);

    // flag cleared between two overflows, and kept by a counter write
    u_adc.wait_frame(150);
    flag_step("main_cleared", eco_plan[0], eco_plan[1]);

    // template write and read-back while running
    u_ring.write(0, TEMPLATE_DATA, template_data(64'h0C3C_C3C3_5A5A_A5A5), 1'b1);
    u_ring.write_one(0, TEMPLATE_COPY, 16'h0001, 1'b1);
    u_ring.flush();
    for (int lane = 1; lane <= 4; lane++)
      expect_register(lane, STATUS, 16'h000D, 16'h000D);
    expect_register(3, TEMPLATE_ADDRESS, 16'(word));
    expect_refused(3, TEMPLATE_DATA + 1);
    u_ring.write_one(3, STATUS, 16'h0000);
    u_ring.flush();
    expect_register(3, STATUS, 16'h0001, 16'h000D);
    expect_register(3, TEMPLATE_DATA + 1, 16'(templates[word] >> 16));

    // counter reads while it counts
    previous = 0;
    while (u_adc.next_frame < plan[2] + 40) begin
      read_value(1, PULSE_COUNT, count);
      if (count < previous)
        fail($sformatf("PULSE_COUNT fell from %0d to %0d", previous, count));
      previous = count;
      repeat (64) @(posedge clk);
    end
    expect_register(4, STATUS, 16'h0003, 16'h0003);
    flag_step("main_again", eco_plan[2], 1 << 30);

    drain("main");
    close_segment("main");

    // the refused write reached no copy
    u_ring.write_one(0, CONTROL, 16'h0000, 1'b1);
    u_ring.write_one(0, STATUS, 16'h0000, 1'b1);
    u_ring.flush();
    expect_register(1, STATUS, 16'h0000, 16'h000D);
    for (int copy = 0; copy < TAIL_SLOTS; copy += TAIL_SLOTS - 1) begin
      u_ring.write_one(0, TEMPLATE_ADDRESS, 16'(word), 1'b1);
      u_ring.write_one(0, TEMPLATE_COPY, 16'(copy), 1'b1);
      u_ring.flush();
      for (int part = 0; part < 4; part++)
        expect_register(copy == 0 ? 1 : 4, TEMPLATE_DATA + part, 16'(templates[word] >> (16 * part)),
                        part == 3 ? 16'h0FFF : 16'hFFFF);
    end
  endtask

  task automatic run_record_overflow();
    power_up();
    open_segment("main");
    setup_segment("main");
    u_check.ready(READY_LOW);
    u_adc.play(u_adc.frame_count);
    flag_with_full_queues();
    u_adc.wait_frame(plan[0]);
    drain("main");
    close_segment("main");
    flag_with_queued_records();
  endtask

  // clear the flags once the queues are full, then read them after overflows whose records
  // the full queues drop
  task automatic flag_with_full_queues();
    logic [15:0] dropped[4];
    logic [15:0] after;
    int start;

    // STATUS writes among dense overflows, some of which meet one in the same cycle
    u_adc.wait_frame(eco_plan[11]);
    start = u_adc.next_frame;
    for (int write = 0; write < eco_plan[12]; write++)
      u_ring.write_one(0, STATUS, 16'h0000, 1'b1);
    u_ring.flush();
    $display("flag: %0d STATUS writes among overflows in frames %0d to %0d", eco_plan[12], start,
             u_adc.next_frame);
    if (u_adc.next_frame >= eco_plan[0])
      fail($sformatf("the STATUS writes ran until frame %0d", u_adc.next_frame));

    u_adc.wait_frame(eco_plan[0]);
    flag_step("main_full", eco_plan[0], eco_plan[1], 1'b0);
    for (int lane = 0; lane < 4; lane++) begin
      read_value(lane + 1, RECORD_DROP_COUNT, dropped[lane]);
      if (dropped[lane] == 0)
        fail($sformatf("lane %0d dropped no record before frame %0d", lane, u_adc.next_frame));
    end
    if (u_adc.next_frame > eco_plan[2])
      fail($sformatf("the drop counts were read by frame %0d, after frame %0d", u_adc.next_frame,
                     eco_plan[2]));
    u_adc.wait_frame(eco_plan[3]);
    flag_step("main_dropped", eco_plan[3], eco_plan[4]);
    for (int lane = 0; lane < 4; lane++) begin
      read_value(lane + 1, RECORD_DROP_COUNT, after);
      $display("flag: lane %0d RECORD_DROP_COUNT %0d after the clear, %0d after the flag read",
               lane, dropped[lane], after);
      if (after <= dropped[lane])
        fail($sformatf("lane %0d dropped no record between the clear and the flag read", lane));
    end
  endtask

  // overflows after 1,000 cycles without ring traffic, then a clear while their records wait
  // in the lanes' queues behind a full FIFO
  task automatic flag_with_queued_records();
    string kept;
    logic [15:0] level;
    longint quiet_from;
    int sent;
    core_reset_between();
    kept = folder;
    folder = eco_folder;
    open_segment("stall");
    setup_segment("stall");
    u_check.ready(READY_LOW);
    sent = u_ring.bytes_sent;
    quiet_from = u_check.cycle;
    u_adc.play(u_adc.frame_count);
    u_adc.wait_frame(eco_plan[5]);
    $display("flag: %0d cycles without ring traffic before the first read", u_check.cycle - quiet_from);
    if (u_ring.bytes_sent != sent || u_check.cycle - quiet_from < 1000)
      fail("the ring was not quiet for 1,000 cycles before the overflows");
    flag_step("stall_quiet", eco_plan[5], eco_plan[6]);
    u_adc.wait_frame(eco_plan[7]);
    read_value(0, FIFO_LEVEL, level);
    $display("flag: FIFO holds %0d rows at frame %0d", level, u_adc.next_frame);
    if (level < eco_plan[8])
      fail($sformatf("the FIFO holds only %0d rows before the last overflows", level));
    u_adc.wait_frame(eco_plan[9]);
    flag_step("stall_queued", eco_plan[9], eco_plan[10] - 1);
    drain("stall");
    close_segment("stall");
    folder = kept;
  endtask

  task automatic run_noise();
    power_up();
    open_segment("main");
    setup_segment("main");
    u_check.ready(READY_RANDOM, plan[0]);
    drain("main");
    close_segment("main");

    core_reset_between();
    open_segment("thresholds");
    setup_segment("thresholds");
    drain("thresholds");
    close_segment("thresholds");
  endtask

  // watchdog
  initial begin
    #(4.0e6);
    $display("ERROR watchdog: the run did not finish in 4 ms");
    $display("BENCH FAIL");
    $finish;
  end

  // select and run one test
  initial begin
    int seed;
    int total;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    folder = {"tests/cases/", test};
    eco_folder = {"tests/cases/eco1/", test};
    foreach (plan[index]) begin
      plan[index] = 0;
      eco_plan[index] = 0;
    end
    $readmemh({folder, "/plan.hex"}, plan);
    $readmemh({eco_folder, "/plan.hex"}, eco_plan);
    $readmemh({folder, "/templates.hex"}, templates);
    $display("run %s, clk period %.3f ns", test, clk_period);

    // Let every other initial block run first, because the checker's own sets the ready mode
    // that power_up() changes, and simulators order them differently.
    #0;
    case (test)
      "workload": run_workload();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "admission": run_admission();
      "calibration": run_calibration();
      "bist": run_bist();
      "template_reset": run_template_reset();
      "records": run_records();
      "collisions": run_collisions();
      "noise": run_noise();
      "record_overflow": run_record_overflow();
      default: fail("unknown test");
    endcase
    if (flag_checks == 0)
      fail("no STATUS[4] check ran");
    total = errors + u_ring.errors + u_check.errors;
    $display("run %s: %0d words, %0d fillers, %0d clusters matched, %0d errors",
             test, u_check.words, u_check.fillers, u_check.matched_clusters, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
