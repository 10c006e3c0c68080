// Pulse record queue

module tcf_record_queue
  import tcf_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        reset_sync_n,
  input  logic        clear,
  input  logic        push,
  input  logic [31:0] push_data,
  output logic        drop,
  input  logic        record_ready,
  output logic        record_valid,
  output logic [31:0] record_data,
  input  logic        bist_start,
  input  logic        command_enable,
  input  logic        command_access,
  input  logic        command_write,
  input  logic [7:0]  command_address,
  input  logic        command_data,
  input  logic        command_compare,
  output logic        bist_fail
);

  localparam int DROPPED_BIT = 22;
  localparam logic [8:0] CAPACITY = 9'(RECORD_QUEUE_DEPTH);
  localparam logic [1:0] PREFETCH_DEPTH = 2'd2;

  logic        ready_q;
  logic [8:0]  held_count;
  logic        full;
  logic        accept;
  logic        drop_pending;
  logic        skid_valid;
  logic [31:0] push_record;
  logic [31:0] skid_data;
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  stored_count;
  logic        read;
  logic        pop;
  logic [1:0]  in_flight;
  logic [1:0]  reserved;
  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [31:0] macro_write_data;
  logic [31:0] macro_read_data;
  logic [31:0] read_data_q;
  logic        read_accessed;
  logic        read_arrived;
  logic [1:0]  prefetch_count;
  logic [31:0] prefetch_head;
  logic [31:0] prefetch_next;
  logic        macro_bist_enable;
  logic        macro_bist_access;
  logic        macro_bist_write;
  logic [7:0]  macro_bist_address;
  logic [31:0] macro_bist_data;

  // decide this cycle's transfers
  // A read is issued only when the prefetch, counting reads in flight, keeps
  // a place for it. The skid record takes the macro whenever it holds one.
  assign full = held_count == CAPACITY;
  assign accept = push && !full && !clear;
  assign pop = ready_q && (prefetch_count != 2'd0) && !clear;
  assign in_flight = 2'(macro_enable && !macro_write) + 2'(read_accessed) + 2'(read_arrived);
  assign reserved = prefetch_count + in_flight;
  assign read = !skid_valid && (stored_count != 9'd0) && !clear && ((reserved < PREFETCH_DEPTH) || pop);

  // take pushes into the skid register and flag the first after a drop
  assign push_record = push_data | (32'(drop_pending) << DROPPED_BIT);

  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      ready_q <= 1'b0;
      held_count <= '0;
      drop_pending <= 1'b0;
      skid_valid <= 1'b0;
      skid_data <= '0;
    end else begin
      ready_q <= record_ready;
      if (clear) begin
        held_count <= '0;
        drop_pending <= 1'b0;
        skid_valid <= 1'b0;
      end else begin
        held_count <= held_count + 9'(accept) - 9'(pop);
        skid_valid <= accept;
        if (accept) begin
          skid_data <= push_record;
          drop_pending <= 1'b0;
        end else if (push) begin
          drop_pending <= 1'b1;
        end
      end
    end
  end

  // drive the macro pins
  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored_count <= '0;
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
      macro_address <= '0;
      macro_write_data <= '0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored_count <= '0;
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
    end else begin
      macro_enable <= skid_valid || read;
      macro_write <= skid_valid;
      stored_count <= stored_count + 9'(skid_valid) - 9'(read);
      if (skid_valid) begin
        macro_address <= write_pointer;
        macro_write_data <= skid_data;
        write_pointer <= write_pointer + 8'd1;
      end else if (read) begin
        macro_address <= read_pointer;
        read_pointer <= read_pointer + 8'd1;
      end
    end
  end

  tcf_sram_256x32 u_sram (
    .clk(clk),
    .checking(reset_n && reset_sync_n),
    .enable(macro_enable),
    .write(macro_write),
    .address(macro_address),
    .write_data(macro_write_data),
    .read_data(macro_read_data),
    .bist_enable(macro_bist_enable),
    .bist_access(macro_bist_access),
    .bist_write(macro_bist_write),
    .bist_address(macro_bist_address),
    .bist_data(macro_bist_data)
  );

  // register the read data at the macro pins
  always_ff @(posedge clk) begin
    read_data_q <= macro_read_data;
  end

  // follow each read to its data
  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      read_accessed <= 1'b0;
      read_arrived <= 1'b0;
    end else if (clear) begin
      read_accessed <= 1'b0;
      read_arrived <= 1'b0;
    end else begin
      read_accessed <= macro_enable && !macro_write;
      read_arrived <= read_accessed;
    end
  end

  // keep up to two records ahead of the port
  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      prefetch_count <= '0;
    end else if (clear) begin
      prefetch_count <= '0;
    end else begin
      prefetch_count <= prefetch_count + 2'(read_arrived) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (read_arrived && (prefetch_count == 2'd0 || (prefetch_count == 2'd1 && pop))) begin
      prefetch_head <= read_data_q;
    end else if (pop) begin
      prefetch_head <= prefetch_next;
    end
    if (read_arrived && (prefetch_count == 2'd2 || (prefetch_count == 2'd1 && !pop))) begin
      prefetch_next <= read_data_q;
    end
  end

  // send one record per granted cycle
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      record_valid <= 1'b0;
      record_data <= '0;
      drop <= 1'b0;
    end else begin
      record_valid <= pop;
      if (pop) begin
        record_data <= prefetch_head;
      end
      drop <= push && full && !clear;
    end
  end

  tcf_bist_strip #(
    .WIDTH(32)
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
    .read_data_q(read_data_q),
    .fail(bist_fail)
  );

  // check the queue rules
  property push_kept_or_dropped;
    @(posedge clk) disable iff (!reset_n || !reset_sync_n)
      (push && !clear && !accept) |=> drop;
  endproperty

  property drop_only_when_full;
    @(posedge clk) disable iff (!reset_n || !reset_sync_n)
      drop |-> $past(full);
  endproperty

  property send_on_registered_ready;
    @(posedge clk) disable iff (!reset_n || !reset_sync_n)
      record_valid |-> $past(ready_q);
  endproperty

  property prefetch_has_room;
    @(posedge clk) disable iff (!reset_n || !reset_sync_n)
      read_arrived |-> ((prefetch_count < PREFETCH_DEPTH) || pop);
  endproperty

  property macro_never_overwritten;
    @(posedge clk) disable iff (!reset_n || !reset_sync_n)
      skid_valid |-> (stored_count < CAPACITY);
  endproperty

  property no_access_in_bist;
    @(posedge clk) disable iff (!reset_n || !reset_sync_n)
      macro_bist_enable |-> !macro_enable;
  endproperty

  assert_push_kept_or_dropped: assert property (push_kept_or_dropped)
    else $error("tcf_record_queue: push lost without a drop");

  assert_drop_only_when_full: assert property (drop_only_when_full)
    else $error("tcf_record_queue: drop while not full");

  assert_send_on_registered_ready: assert property (send_on_registered_ready)
    else $error("tcf_record_queue: record sent without the registered ready");

  assert_prefetch_has_room: assert property (prefetch_has_room)
    else $error("tcf_record_queue: read data without a prefetch place");

  assert_macro_never_overwritten: assert property (macro_never_overwritten)
    else $error("tcf_record_queue: write over an unread word");

  assert_no_access_in_bist: assert property (no_access_in_bist)
    else $error("tcf_record_queue: functional access while the BIST port is enabled");

endmodule
