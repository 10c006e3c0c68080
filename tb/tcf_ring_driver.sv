// Register ring driver

`timescale 1ns/1ps

module tcf_ring_driver (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] ring_in,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out,
  input  logic       ring_out_valid
);

  localparam logic [1:0] NO_OPERATION = 2'b00;
  localparam logic [1:0] WRITE = 2'b01;
  localparam logic [1:0] READ = 2'b10;
  localparam logic [1:0] BROADCAST = 2'b11;
  localparam int ANSWER_TIMEOUT = 400;
  localparam int LATE_RETRIES = 4;
  localparam int RING_WAIT_BYTES = 4;

  logic [8:0]  pending[$];
  logic [7:0]  leaving[$];
  logic [15:0] read_addresses[$];
  logic [23:0] answers[$];
  logic [7:0]  expected_bytes[$];
  int          expected_lengths[$];
  int errors;
  int bytes_sent;
  int packets_seen;
  bit valid_in_reset;
  int reset_edges;

  initial begin
    ring_in = 8'h00;
    ring_in_valid = 1'b0;
    errors = 0;
    bytes_sent = 0;
    packets_seen = 0;
    valid_in_reset = 1'b0;
    reset_edges = 0;
  end

  // drive one byte per ring cycle
  always @(posedge ring_clk) begin
    logic [8:0] next;
    if (pending.size() > 0) begin
      next = pending.pop_front();
      bytes_sent <= bytes_sent + 1;
    end else begin
      next = 9'h000;
    end
    ring_in_valid <= next[8];
    ring_in <= next[7:0];
  end

  // collect packets at the ring end
  always @(posedge ring_clk) begin
    reset_edges <= ring_rst_n ? 0 : reset_edges + 1;
    if (!ring_rst_n) begin
      leaving.delete();
      if (ring_out_valid && !valid_in_reset && reset_edges > 0) begin
        $display("ERROR ring: ring_out_valid high during the ring reset at %0t", $time);
        errors++;
        valid_in_reset = 1'b1;
      end
    end else if (ring_out_valid) begin
      leaving.push_back(ring_out);
    end else if (leaving.size() > 0) begin
      packets_seen++;
      check_passed(leaving);
      if (leaving[0][7:6] == READ) begin
        if (leaving.size() != 10) begin
          $display("ERROR ring: read packet of %0d bytes left the ring", leaving.size());
          errors++;
        end else if (read_addresses.size() == 0) begin
          $display("ERROR ring: read answer with no read outstanding");
          errors++;
        end else begin
          logic [15:0] address;
          address = read_addresses.pop_front();
          if ({leaving[1], leaving[2]} != address) begin
            $display("ERROR ring: read answer for address %04h, expected %04h",
                     {leaving[1], leaving[2]}, address);
            errors++;
          end
          for (int index = 3; index < 7; index++)
            if (leaving[index] != 8'h00) begin
              $display("ERROR ring: wait byte %0d changed to %02h", index, leaving[index]);
              errors++;
            end
          answers.push_back({leaving[7], leaving[8], leaving[9]});
        end
      end
      leaving.delete();
    end
  end

  // work out how a packet leaves the ring end
  // Every lane counts the node field of a write or read down until it is zero.
  // A broadcast or no-operation command passes every node unchanged.
  function automatic void expect_passed(input logic [7:0] bytes[$]);
    logic [7:0] command;
    command = bytes[0];
    if (command[7:6] == WRITE || command[7:6] == READ)
      command[5:3] = (command[5:3] > 3'd4) ? command[5:3] - 3'd4 : 3'd0;
    expected_bytes.push_back(command);
    for (int index = 1; index < bytes.size(); index++)
      expected_bytes.push_back(bytes[index]);
    expected_lengths.push_back(bytes.size());
  endfunction

  // compare a packet that left with the one expected, but for a read's answer
  function automatic void check_passed(input logic [7:0] bytes[$]);
    int length;
    logic [7:0] expected[$];
    if (expected_lengths.size() == 0) begin
      $display("ERROR ring: packet %02h of %0d bytes left the ring, none was due at %0t",
               bytes[0], bytes.size(), $time);
      errors++;
      return;
    end
    length = expected_lengths.pop_front();
    for (int index = 0; index < length; index++)
      expected.push_back(expected_bytes.pop_front());
    if (bytes.size() != length) begin
      $display("ERROR ring: packet %02h left the ring with %0d bytes, sent with %0d at %0t",
               bytes[0], bytes.size(), length, $time);
      errors++;
      return;
    end
    for (int index = 0; index < length; index++) begin
      if (expected[0][7:6] == READ && index > 6)
        break;
      if (bytes[index] != expected[index]) begin
        $display("ERROR ring: byte %0d of packet %02h left the ring as %02h, expected %02h at %0t",
                 index, expected[0], bytes[index], expected[index], $time);
        errors++;
      end
    end
  endfunction

  // queue bytes
  task automatic send(input logic [7:0] bytes[$]);
    expect_passed(bytes);
    foreach (bytes[index])
      pending.push_back({1'b1, bytes[index]});
    pending.push_back(9'h000);
  endtask

  // wait until every queued byte has left
  task automatic flush();
    while (pending.size() > 0)
      @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  // forget queued bytes and outstanding reads, as a ring reset does
  function automatic void drop();
    pending.delete();
    read_addresses.delete();
    answers.delete();
    expected_bytes.delete();
    expected_lengths.delete();
  endfunction

  // send a no-operation command and the bytes of a write behind it
  task automatic no_operation(input int node, input int address, input logic [15:0] value);
    logic [7:0] bytes[$];
    bytes.push_back({NO_OPERATION, node[2:0], 3'b000});
    bytes.push_back(8'(address >> 8));
    bytes.push_back(8'(address));
    bytes.push_back(value[15:8]);
    bytes.push_back(value[7:0]);
    send(bytes);
  endtask

  // write consecutive registers of one node, or of every lane
  task automatic write(input int node, input int address, input logic [15:0] data[$],
                       input bit broadcast = 1'b0);
    int index;
    index = 0;
    while (index < data.size()) begin
      logic [7:0] bytes[$];
      int count;
      count = data.size() - index;
      if (count > 8)
        count = 8;
      bytes.push_back({broadcast ? BROADCAST : WRITE, node[2:0], 3'(count - 1)});
      bytes.push_back(8'((address + index) >> 8));
      bytes.push_back(8'(address + index));
      for (int offset = 0; offset < count; offset++) begin
        bytes.push_back(data[index + offset][15:8]);
        bytes.push_back(data[index + offset][7:0]);
      end
      send(bytes);
      index += count;
    end
  endtask

  // write one register
  task automatic write_one(input int node, input int address, input logic [15:0] value,
                           input bit broadcast = 1'b0);
    logic [15:0] data[$];
    data.push_back(value);
    write(node, address, data, broadcast);
  endtask

  // queue a read without waiting for its answer
  task automatic read_send(input int node, input int address);
    logic [7:0] bytes[$];
    bytes.push_back({READ, node[2:0], 3'b000});
    bytes.push_back(8'(address >> 8));
    bytes.push_back(8'(address));
    repeat (RING_WAIT_BYTES + 3)
      bytes.push_back(8'h00);
    answers.delete();
    read_addresses.push_back(16'(address));
    send(bytes);
  endtask

  // wait for the answer of the read sent last
  task automatic read_answer(input int node, input int address,
                             output logic [7:0] status, output logic [15:0] value);
    int waited;
    waited = 0;
    while (answers.size() == 0 && waited < ANSWER_TIMEOUT) begin
      @(posedge ring_clk);
      waited++;
    end
    if (answers.size() == 0) begin
      $display("ERROR ring: no answer to a read of node %0d address %04h at %0t",
               node, address, $time);
      errors++;
      read_addresses.delete();
      status = 8'h00;
      value = 16'h0000;
    end else begin
      {status, value} = answers.pop_front();
    end
  endtask

  // read one register, once
  task automatic read_once(input int node, input int address,
                           output logic [7:0] status, output logic [15:0] value);
    read_send(node, address);
    read_answer(node, address, status, value);
  endtask

  // read one register, repeating late answers
  task automatic read(input int node, input int address,
                      output logic [7:0] status, output logic [15:0] value);
    int tries;
    tries = 0;
    do begin
      read_once(node, address, status, value);
      tries++;
    end while (status[0] && !status[1] && tries < LATE_RETRIES);
  endtask

endmodule
