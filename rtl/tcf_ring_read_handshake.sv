// Ring read-back handshake

module tcf_ring_read_handshake #(
  parameter int ADDRESS_BITS = 6,
  parameter int DATA_BITS = 17
) (
  input  logic                    ring_clk,
  input  logic                    ring_reset_n,
  input  logic                    ring_clear,
  input  logic                    start,
  input  logic [ADDRESS_BITS-1:0] start_address,
  output logic                    waiting,
  output logic [DATA_BITS-1:0]    answer,
  input  logic                    clk,
  input  logic                    core_reset_n,
  input  logic                    core_clear,
  output logic                    pending,
  input  logic                    accept,
  output logic [ADDRESS_BITS-1:0] request_address,
  input  logic                    respond,
  input  logic [DATA_BITS-1:0]    response
);

  logic                    request_toggle;
  logic [ADDRESS_BITS-1:0] held_address;
  logic                    acknowledge_synced;

  logic                    request_synced;
  logic                    acknowledge_toggle;
  logic                    accepted;
  logic [DATA_BITS-1:0]    held_response;

  // ring side: raise a request, take the answer
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      request_toggle <= 1'b0;
      waiting <= 1'b0;
      held_address <= '0;
      answer <= '0;
    end else if (ring_clear) begin
      request_toggle <= 1'b0;
      waiting <= 1'b0;
    end else if (start && !waiting) begin
      request_toggle <= !request_toggle;
      waiting <= 1'b1;
      held_address <= start_address;
    end else if (waiting && acknowledge_synced == request_toggle) begin
      waiting <= 1'b0;
      answer <= held_response;
    end
  end

  tcf_sync u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_reset_n),
    .d(acknowledge_toggle),
    .q(acknowledge_synced)
  );

  tcf_sync u_request_sync (
    .clk(clk),
    .rst_n(core_reset_n),
    .d(request_toggle),
    .q(request_synced)
  );

  assign pending = !core_clear && !accepted && request_synced != acknowledge_toggle;

  // core side: take the address, hold the response, acknowledge
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      acknowledge_toggle <= 1'b0;
      accepted <= 1'b0;
      request_address <= '0;
      held_response <= '0;
    end else if (core_clear) begin
      acknowledge_toggle <= 1'b0;
      accepted <= 1'b0;
    end else if (accept && pending) begin
      accepted <= 1'b1;
      request_address <= held_address;
    end else if (respond && accepted) begin
      accepted <= 1'b0;
      held_response <= response;
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

endmodule
