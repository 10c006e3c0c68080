// SRAM 256x32 simulation model

`timescale 1ns/1ps

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  localparam int WIDTH = 32;

  reg [WIDTH-1:0] memory [0:255];
  reg [WIDTH-1:0] read_register;

  // select the fault
  // A copy whose instance path contains the text of +bist_fault holds one data
  // bit stuck at 1, by default the top bit of word 0. Every record word has
  // that bit set, so the record queue keeps its function.
  // +bist_fault may list several texts, separated by commas, one for each BIST
  // run in turn. The model counts the runs on A_BIST_EN, and the last text
  // stays in force after its run.
  bit faulty;
  int fault_word;
  int fault_bit;
  int bist_runs;
  string path;
  string targets[$];

  // drop every u_ at the start of a name in a path
  // Gate-level runs rebuild the hierarchy of a flattened netlist with u_ put
  // before some names (u_u_record_queue, u_g_slot2), so targets and paths are
  // compared without them.
  function automatic string plain_names(input string text);
    string result;
    int start;
    result = "";
    start = 0;
    while (start < text.len()) begin
      int stop;
      stop = start;
      while (stop < text.len() && text[stop] != ".")
        stop++;
      while (start + 1 < stop && text[start] == "u" && text[start + 1] == "_")
        start += 2;
      result = {result, text.substr(start, stop - 1)};
      if (stop < text.len())
        result = {result, "."};
      start = stop + 1;
    end
    return result;
  endfunction

  // tell whether a target names this copy
  function automatic bit names_path(input string text);
    string target;
    target = "";
    for (int index = 0; index < text.len(); index++)
      if (text[index] != "[" && text[index] != "]")
        target = {target, text.substr(index, index)};
    target = plain_names(target);
    if (target.len() == 0)
      return 1'b0;
    for (int index = 0; index + target.len() <= path.len(); index++)
      if (path.substr(index, index + target.len() - 1) == target)
        return 1'b1;
    return 1'b0;
  endfunction

  // choose the target of the next BIST run
  function automatic void select_target(input int run);
    if (run >= targets.size())
      return;
    faulty = names_path(targets[run]);
    if (faulty)
      $display("%s: data bit %0d of word %0d stuck at 1 from BIST run %0d", path, fault_bit,
               fault_word, run + 1);
  endfunction

  initial begin
    string list;
    string name;
    faulty = 1'b0;
    fault_word = 0;
    fault_bit = WIDTH - 1;
    bist_runs = 0;
    void'($value$plusargs("bist_fault_word=%d", fault_word));
    void'($value$plusargs("bist_fault_bit=%d", fault_bit));

    // normalize escaped and flattened netlist names
    name = $sformatf("%m");
    path = "";
    for (int index = 0; index < name.len(); index++)
      if (name[index] == "/")
        path = {path, "."};
      else if (name[index] != "\\" && name[index] != " " && name[index] != "["
               && name[index] != "]")
        path = {path, name.substr(index, index)};
    path = plain_names(path);

    // split the list of targets
    if ($value$plusargs("bist_fault=%s", list)) begin
      int first;
      first = 0;
      for (int index = 0; index <= list.len(); index++)
        if (index == list.len() || list[index] == ",") begin
          targets.push_back(list.substr(first, index - 1));
          first = index + 1;
        end
    end
    select_target(0);
  end

  // count the BIST runs
  // A run counts when A_BIST_EN falls after 64 BIST clocks or more, so that a
  // short pulse from a random start before reset is not taken for a run.
  int bist_clocks;
  always @(posedge A_BIST_EN)
    bist_clocks = 0;
  always @(posedge A_BIST_CLK)
    if (A_BIST_EN)
      bist_clocks++;
  always @(negedge A_BIST_EN)
    if (bist_clocks >= 64) begin
      bist_runs++;
      select_target(bist_runs);
    end

  // multiplex the BIST port
  wire             clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire [7:0]       address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [WIDTH-1:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire             enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire             write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire             read = A_BIST_EN ? A_BIST_REN : A_REN;

  // check the BIST enable change
  // The kit's datasheet allows no read or write in the cycle before and the cycle
  // after A_BIST_EN changes, with A_MEN and A_BIST_MEN both low. The check starts
  // once A_BIST_EN and A_MEN have been low for four cycles, so that the state
  // before reset is not judged. +memory_rules_off turns it off for scan shift,
  // where the chains drive the macro pins with any pattern.
  reg bist_enable_last;
  reg enables_last;
  bit switch_checked;
  bit rules_off;
  int quiet_cycles;

  initial begin
    switch_checked = 1'b0;
    rules_off = $test$plusargs("memory_rules_off");
    quiet_cycles = 0;
  end

  always @(posedge A_CLK) begin
    if (switch_checked && !rules_off && A_BIST_EN !== bist_enable_last
        && (enables_last !== 1'b0 || A_MEN !== 1'b0 || A_BIST_MEN !== 1'b0))
      $error("%m: memory enable high in the cycle before or after A_BIST_EN changes");
    if (A_BIST_EN === 1'b0 && A_MEN === 1'b0) begin
      if (quiet_cycles < 4)
        quiet_cycles <= quiet_cycles + 1;
      else
        switch_checked <= 1'b1;
    end else begin
      quiet_cycles <= 0;
    end
    bist_enable_last <= A_BIST_EN;
    enables_last <= A_MEN || A_BIST_MEN;
  end

  // apply the stuck bit to what the cells hold
  function automatic [WIDTH-1:0] held(input [WIDTH-1:0] value, input [7:0] word);
    held = value;
    if (faulty && word == fault_word[7:0])
      held[fault_bit] = 1'b1;
  endfunction

  // write with the bit mask, read with write-through
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= held((memory[address] & ~mask) | (data & mask), address);
      if (read)
        read_register <= held((memory[address] & ~mask) | (data & mask), address);
    end else if (enable && read) begin
      read_register <= held(memory[address], address);
    end
  end

  assign A_DOUT = read_register;

endmodule
