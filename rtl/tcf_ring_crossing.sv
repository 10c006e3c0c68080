// Ring to core crossing

module tcf_ring_crossing #(
  parameter int WRITE_BITS = 16
) (
  input  logic                  ring_clk,
  input  logic                  ring_reset_n,
  output logic                  ring_up,
  input  logic                  write_push,
  input  logic [5:0]            write_address,
  input  logic [WRITE_BITS-1:0] write_data,
  output logic                  write_ready,
  input  logic                  read_start,
  input  logic [5:0]            read_address,
  output logic                  read_waiting,
  output logic [15:0]           read_data,
  output logic                  read_refused,
  input  logic                  clk,
  input  logic                  core_reset_n,
  input  logic                  core_hold,
  output logic                  core_write,
  output logic [5:0]            core_write_address,
  output logic [WRITE_BITS-1:0] core_write_data,
  output logic                  core_read,
  output logic [5:0]            core_read_address,
  input  logic                  core_busy,
  input  logic                  core_answer,
  input  logic [15:0]           core_answer_data,
  input  logic                  core_answer_refused
);

  logic                  core_up;
  logic                  ring_up_synced;
  logic                  core_live;
  logic                  core_clear;
  logic                  ring_clear;

  logic                  fifo_full;
  logic                  fifo_empty;
  logic [WRITE_BITS+5:0] fifo_head;
  logic                  pop;

  logic                  read_pending;
  logic                  read_accept;
  logic                  reading;
  logic                  core_idle;

  // Hold core_up low after a core reset until the ring side has dropped ring_up, so that a
  // core reset shorter than a ring cycle still clears both halves of the crossing.
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_up <= 1'b0;
    end else if (core_hold) begin
      core_up <= 1'b0;
    end else if (!ring_up_synced) begin
      core_up <= 1'b1;
    end
  end

  // The ring side takes the synchronizer output itself as its copy of the core state. An extra
  // register here would let a core reset reach the read-back answer before ring_up falls.
  tcf_sync u_core_up_sync (
    .clk(ring_clk),
    .rst_n(ring_reset_n),
    .d(core_up),
    .q(ring_up)
  );

  // Reset this copy to up, so that core_up waits for a real sample of ring_up after a core reset
  // rather than taking the reset value as the ring side's answer.
  tcf_sync #(
    .RESET_VALUE(1'b1)
  ) u_ring_up_sync (
    .clk(clk),
    .rst_n(core_reset_n),
    .d(ring_up),
    .q(ring_up_synced)
  );

  assign ring_clear = !ring_up;
  assign core_live = core_up && ring_up_synced;
  assign core_clear = !core_live;

  // pass writes through the FIFO
  assign write_ready = ring_up && !fifo_full;

  tcf_ring_write_fifo #(
    .WIDTH(WRITE_BITS + 6),
    .INDEX_BITS(2)
  ) u_write_fifo (
    .write_clk(ring_clk),
    .write_reset_n(ring_reset_n),
    .write_clear(ring_clear),
    .push(write_push),
    .push_data({write_address, write_data}),
    .full(fifo_full),
    .read_clk(clk),
    .read_reset_n(core_reset_n),
    .read_clear(core_clear),
    .pop(pop),
    .head(fifo_head),
    .empty(fifo_empty)
  );

  // hand read-backs over
  tcf_ring_read_handshake #(
    .ADDRESS_BITS(6),
    .DATA_BITS(17)
  ) u_read_handshake (
    .ring_clk(ring_clk),
    .ring_reset_n(ring_reset_n),
    .ring_clear(ring_clear),
    .start(read_start),
    .start_address(read_address),
    .waiting(read_waiting),
    .answer({read_refused, read_data}),
    .clk(clk),
    .core_reset_n(core_reset_n),
    .core_clear(core_clear),
    .pending(read_pending),
    .accept(read_accept),
    .request_address(core_read_address),
    .respond(core_answer && reading),
    .response({core_answer_refused, core_answer_data})
  );

  // Serve one access at a time, writes first, so that a read-back sees every write sent before it.
  assign core_idle = core_live && !core_busy && !core_write && !reading;
  assign pop = core_idle && !fifo_empty;
  assign read_accept = core_idle && fifo_empty && read_pending;

  // issue core accesses
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_write <= 1'b0;
      core_read <= 1'b0;
      reading <= 1'b0;
    end else begin
      core_write <= pop;
      core_read <= read_accept;
      if (core_clear || core_answer) begin
        reading <= 1'b0;
      end else if (read_accept) begin
        reading <= 1'b1;
      end
    end
  end

  // Keep the entry through a ring reset, because the core may still be stepping through it.
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_write_address <= '0;
      core_write_data <= '0;
    end else if (pop) begin
      core_write_address <= fifo_head[WRITE_BITS+5:WRITE_BITS];
      core_write_data <= fifo_head[WRITE_BITS-1:0];
    end
  end

endmodule
