// Readout stream checker

`timescale 1ns/1ps

module tcf_readout_checker #(
  parameter int MAX_WORDS = 16384,
  parameter int MAX_CLUSTERS = 4096,
  parameter int MAX_RECORDS = 4096
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_mode,
  input  logic [31:0] rd_data,
  input  logic        rd_valid,
  output logic        rd_ready
);

  localparam logic [31:0] SYNC = 32'hF0E1_D2C3;
  localparam logic [31:0] FILLER = 32'hE000_0000;
  localparam logic [12:0] NO_SAMPLE = 13'h1000;
  localparam logic [31:0] DROP_FIELD = 32'h0003_F000;
  localparam int IDS = 32;
  localparam int PRINT_LIMIT = 12;

  // expected data of the current segment
  logic [31:0] expected_words[MAX_WORDS];
  logic [31:0] expected_records[MAX_RECORDS];
  logic [15:0] open_order[MAX_CLUSTERS];
  logic [31:0] sizes[16];
  int cluster_first_word[MAX_CLUSTERS];
  int cluster_word_count[MAX_CLUSTERS];
  int cluster_samples[MAX_CLUSTERS];
  int cluster_state[MAX_CLUSTERS];
  int cluster_drop_field[MAX_CLUSTERS];
  int id_first[IDS];
  int id_count[IDS];
  int id_next[IDS];
  int lane_first[4];
  int lane_count[4];
  int lane_next[4];
  int order_count;
  int record_count;
  bit allow_drops;
  bit allow_record_drops;
  bit active;

  // words kept for the testbench to check itself
  bit collecting;
  logic [31:0] collected[$];
  string segment;

  // received words
  logic [31:0] building[IDS][$];
  bit expect_sync;
  int ready_mode;
  int ready_percent;
  int errors;
  int printed;
  longint words;
  longint words_since_sync;
  longint fillers;
  longint syncs;
  longint cycle;
  longint last_word_cycle;
  longint rst_low_cycles;
  longint bist_cycles;
  int missed_clusters[4];
  int missed_records[4];
  int matched_clusters;
  longint missed_samples;
  longint expected_samples;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;

  localparam int CLUSTER_WAITING = 0;
  localparam int CLUSTER_MATCHED = 1;
  localparam int CLUSTER_MISSED = 2;

  initial begin
    rd_ready = 1'b0;
    ready_mode = READY_LOW;
    ready_percent = 100;
    errors = 0;
    printed = 0;
    words = 0;
    words_since_sync = 0;
    fillers = 0;
    syncs = 0;
    cycle = 0;
    last_word_cycle = 0;
    rst_low_cycles = 0;
    bist_cycles = 0;
    expect_sync = 1'b1;
    active = 1'b0;
    collecting = 1'b0;
    allow_drops = 1'b0;
    allow_record_drops = 1'b0;
    segment = "none";
    order_count = 0;
    record_count = 0;
    matched_clusters = 0;
    missed_samples = 0;
    expected_samples = 0;
    foreach (id_count[index]) begin
      id_first[index] = 0;
      id_count[index] = 0;
      id_next[index] = 0;
    end
    foreach (lane_count[index]) begin
      lane_first[index] = 0;
      lane_count[index] = 0;
      lane_next[index] = 0;
      missed_clusters[index] = 0;
      missed_records[index] = 0;
    end
  end

  function automatic void fail(input string text);
    errors++;
    if (printed < PRINT_LIMIT)
      $display("ERROR readout: %s (cycle %0d, word %0d)", text, cycle, words);
    else if (printed == PRINT_LIMIT)
      $display("ERROR readout: further errors not printed");
    printed++;
  endfunction

  // load the expected words of a segment
  task automatic load(input string prefix, input string name);
    int word_index;
    int cluster;
    sizes = '{default: 0};
    $readmemh({prefix, "_sizes.hex"}, sizes);
    if (sizes[1] > MAX_WORDS || sizes[6] > MAX_CLUSTERS || sizes[2] > MAX_RECORDS)
      $fatal(1, "checker: segment %s does not fit", name);
    if (sizes[1] > 0)
      $readmemh({prefix, "_clusters.hex"}, expected_words, 0, sizes[1] - 1);
    if (sizes[2] > 0)
      $readmemh({prefix, "_records.hex"}, expected_records, 0, sizes[2] - 1);
    if (sizes[3] > 0)
      $readmemh({prefix, "_order.hex"}, open_order, 0, sizes[3] - 1);
    segment = name;
    allow_drops = sizes[4][0];
    allow_record_drops = sizes[7][0];
    order_count = sizes[3];
    record_count = sizes[2];
    expected_samples = sizes[5];

    // index clusters by channel id
    foreach (id_count[index]) begin
      id_first[index] = 0;
      id_count[index] = 0;
    end
    word_index = 0;
    cluster = 0;
    while (word_index < sizes[1]) begin
      int first;
      int id;
      first = word_index;
      while (word_index < sizes[1] && expected_words[word_index][31:29] != 3'b100)
        word_index++;
      id = expected_words[word_index][28:24];
      if (id_count[id] == 0)
        id_first[id] = cluster;
      id_count[id]++;
      cluster_first_word[cluster] = first;
      cluster_word_count[cluster] = word_index - first + 1;
      cluster_samples[cluster] = expected_words[word_index][21:18];
      cluster_state[cluster] = CLUSTER_WAITING;
      cluster_drop_field[cluster] = 0;
      cluster++;
      word_index++;
    end
    foreach (id_next[index])
      id_next[index] = id_first[index];

    // index records by lane
    foreach (lane_count[index]) begin
      lane_first[index] = 0;
      lane_count[index] = 0;
      missed_clusters[index] = 0;
      missed_records[index] = 0;
    end
    for (int index = 0; index < record_count; index++) begin
      int lane;
      lane = expected_records[index][28:27];
      if (lane_count[lane] == 0)
        lane_first[lane] = index;
      lane_count[lane]++;
    end
    foreach (lane_next[index])
      lane_next[index] = lane_first[index];
    foreach (building[index])
      building[index].delete();
    matched_clusters = 0;
    missed_samples = 0;
    active = 1'b1;
  endtask

  // the next word must be the sync word
  function automatic void await_sync();
    expect_sync = 1'b1;
  endfunction

  function automatic string cluster_text(input int cluster);
    string text;
    text = "";
    for (int index = 0; index < cluster_word_count[cluster]; index++)
      text = {text, $sformatf(" %08h", expected_words[cluster_first_word[cluster] + index])};
    return text;
  endfunction

  function automatic bit cluster_equal(input int id, input int cluster, input logic [31:0] trailer);
    int first;
    first = cluster_first_word[cluster];
    if (cluster_word_count[cluster] != building[id].size() + 1)
      return 1'b0;
    foreach (building[id][index])
      if (building[id][index] != expected_words[first + index])
        return 1'b0;
    return (trailer & ~DROP_FIELD) == (expected_words[first + building[id].size()] & ~DROP_FIELD);
  endfunction

  // check a cluster's own layout
  function automatic void check_layout(input int id, input logic [31:0] trailer);
    int count;
    count = trailer[21:18];
    if (count < 1 || count > 8)
      fail($sformatf("trailer %08h has sample count %0d", trailer, count));
    if (building[id].size() != (count + 1) / 2)
      fail($sformatf("trailer %08h of count %0d follows %0d sample words",
                     trailer, count, building[id].size()));
    foreach (building[id][index]) begin
      bit last;
      last = (index == building[id].size() - 1);
      if (building[id][index][25:13] == NO_SAMPLE)
        fail($sformatf("sample word %08h has no first sample", building[id][index]));
      if ((building[id][index][12:0] == NO_SAMPLE) != (last && count[0]))
        fail($sformatf("sample word %08h of a cluster of %0d samples", building[id][index], count));
    end
  endfunction

  // close a cluster at its trailer and find it in the expected clusters
  function automatic void take_trailer(input logic [31:0] trailer);
    int id;
    int found;
    int last;
    id = trailer[28:24];
    check_layout(id, trailer);
    last = id_first[id] + id_count[id];
    found = -1;
    for (int cluster = id_next[id]; cluster < last; cluster++)
      if (cluster_equal(id, cluster, trailer)) begin
        found = cluster;
        break;
      end
    if (found < 0) begin
      string text;
      text = "";
      foreach (building[id][index])
        text = {text, $sformatf(" %08h", building[id][index])};
      if (id_next[id] < last) begin
        fail($sformatf("channel %0d cluster%s %08h does not match the expected%s",
                       id, text, trailer, cluster_text(id_next[id])));
        cluster_state[id_next[id]] = CLUSTER_MISSED;
        missed_samples += cluster_samples[id_next[id]];
        id_next[id]++;
      end else begin
        fail($sformatf("channel %0d cluster%s %08h comes after all expected clusters",
                       id, text, trailer));
      end
    end else begin
      if (found != id_next[id] && !allow_drops)
        fail($sformatf("channel %0d lost %0d clusters before%s, first lost%s", id,
                       found - id_next[id], cluster_text(found), cluster_text(id_next[id])));
      for (int cluster = id_next[id]; cluster < found; cluster++) begin
        cluster_state[cluster] = CLUSTER_MISSED;
        missed_samples += cluster_samples[cluster];
      end
      cluster_state[found] = CLUSTER_MATCHED;
      cluster_drop_field[found] = trailer[17:12];
      matched_clusters++;
      id_next[id] = found + 1;
    end
    building[id].delete();
  endfunction

  // a dropped record flags the next one that is queued
  function automatic void take_record(input logic [31:0] word);
    int lane;
    int last;
    int found;
    lane = word[28:27];
    last = lane_first[lane] + lane_count[lane];
    found = -1;
    for (int index = lane_next[lane]; index < last; index++) begin
      if ((word & ~32'h0040_0000) == expected_records[index]) begin
        found = index;
        break;
      end
      if (!allow_record_drops)
        break;
    end
    if (lane_next[lane] >= last) begin
      fail($sformatf("lane %0d record %08h comes after all expected records", lane, word));
    end else if (found < 0) begin
      fail($sformatf("lane %0d record %0d is %08h, expected %08h", lane,
                     lane_next[lane] - lane_first[lane], word, expected_records[lane_next[lane]]));
      lane_next[lane]++;
    end else begin
      if (word[22] != (found != lane_next[lane]))
        fail($sformatf("lane %0d record %08h has dropped flag %0b after %0d lost records", lane,
                       word, word[22], found - lane_next[lane]));
      missed_records[lane] += found - lane_next[lane];
      lane_next[lane] = found + 1;
    end
  endfunction

  // take one word from the port
  function automatic void take(input logic [31:0] word);
    words++;
    words_since_sync++;
    last_word_cycle = cycle;
    if (expect_sync) begin
      if (word == SYNC) begin
        expect_sync = 1'b0;
        syncs++;
        words_since_sync = 0;
      end else begin
        fail($sformatf("word %08h where the sync word was due", word));
      end
      return;
    end
    if (word == SYNC) begin
      fail("sync word without a reset");
    end else if (word == FILLER) begin
      fillers++;
    end else if (collecting) begin
      collected.push_back(word);
    end else if (!active) begin
      fail($sformatf("word %08h while no data are due", word));
    end else if (!word[31]) begin
      if (building[word[30:26]].size() >= 4)
        fail($sformatf("sample word %08h makes a cluster longer than eight samples", word));
      building[word[30:26]].push_back(word);
    end else if (word[31:29] == 3'b100) begin
      take_trailer(word);
    end else if (word[31:29] == 3'b101) begin
      take_record(word);
    end else begin
      fail($sformatf("word %08h of no defined type", word));
    end
  endfunction

  // end a segment; a cut segment has lost its tail to a reset
  function automatic void finish(input bit cut);
    for (int id = 0; id < IDS; id++) begin
      if (building[id].size() > 0 && !cut)
        fail($sformatf("channel %0d ends with %0d sample words and no trailer", id,
                       building[id].size()));
      building[id].delete();
      if (!cut)
        for (int cluster = id_next[id]; cluster < id_first[id] + id_count[id]; cluster++) begin
          if (!allow_drops)
            fail($sformatf("channel %0d cluster never arrived:%s", id, cluster_text(cluster)));
          cluster_state[cluster] = CLUSTER_MISSED;
          missed_samples += cluster_samples[cluster];
        end
    end

    // every admitted trailer gives the lane's clusters dropped before it
    for (int lane = 0; lane < 4; lane++) begin
      int missed;
      missed = 0;
      missed_clusters[lane] = 0;
      for (int index = 0; index < order_count; index++) begin
        int cluster;
        int id;
        cluster = open_order[index];
        id = expected_words[cluster_first_word[cluster] + cluster_word_count[cluster] - 1][28:24];
        if (id / 8 != lane)
          continue;
        if (cluster_state[cluster] == CLUSTER_MATCHED) begin
          int due;
          due = (missed > 63) ? 63 : missed;
          if (cluster_drop_field[cluster] != due)
            fail($sformatf("lane %0d trailer%s gives %0d clusters dropped, %0d were", lane,
                           cluster_text(cluster), cluster_drop_field[cluster], due));
          missed = 0;
        end else if (cluster_state[cluster] == CLUSTER_MISSED) begin
          missed++;
          missed_clusters[lane]++;
        end
      end
    end

    if (!cut)
      for (int lane = 0; lane < 4; lane++)
        if (lane_next[lane] != lane_first[lane] + lane_count[lane]) begin
          if (!allow_record_drops)
            fail($sformatf("lane %0d delivered %0d of %0d records", lane,
                           lane_next[lane] - lane_first[lane], lane_count[lane]));
          missed_records[lane] += lane_first[lane] + lane_count[lane] - lane_next[lane];
        end
    active = 1'b0;
  endfunction

  // clusters of a lane matched so far
  function automatic int lane_clusters(input int lane);
    int count;
    count = 0;
    for (int id = 8 * lane; id < 8 * lane + 8; id++)
      for (int cluster = id_first[id]; cluster < id_first[id] + id_count[id]; cluster++)
        count += (cluster_state[cluster] == CLUSTER_MATCHED);
    return count;
  endfunction

  // records of a lane taken so far
  function automatic int lane_records(input int lane);
    return lane_next[lane] - lane_first[lane];
  endfunction

  // set how the serializer takes words
  function automatic void ready(input int mode, input int percent = 100);
    ready_mode = mode;
    ready_percent = percent;
  endfunction

  // take a word in every cycle with rd_valid and rd_ready high
  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_low_cycles <= rst_n ? 0 : rst_low_cycles + 1;
    bist_cycles <= bist_mode ? bist_cycles + 1 : 0;
    if (rd_valid && !rst_n && rst_low_cycles == 2)
      fail("rd_valid high while rst_n is low");
    if (rd_valid && bist_cycles == 8)
      fail("rd_valid high during BIST");
    if (rd_valid && rd_ready) begin
      if (!rst_n)
        fail($sformatf("word %08h taken while rst_n is low", rd_data));
      else if (bist_cycles > 4)
        fail($sformatf("word %08h taken during BIST", rd_data));
      else
        take(rd_data);
    end
    case (ready_mode)
      READY_LOW: rd_ready <= 1'b0;
      READY_HIGH: rd_ready <= 1'b1;
      default: rd_ready <= ($urandom_range(99) < ready_percent);
    endcase
  end

endmodule
