// Active-pulse slot store

module tcf_slot_store
  import tcf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  hold,
  input  logic                                  run,
  input  logic                                  issue_valid,
  input  logic [2:0]                            issue_channel,
  input  logic                                  issue_fresh,
  input  logic                                  issue_settled,
  input  logic                                  pending_valid,
  input  logic [TAIL_SLOTS-1:0]                 pending_slot,
  input  logic [AMP_BITS-1:0]                   pending_amplitude,
  input  logic [PHASE_BITS-1:0]                 pending_phase,
  output logic [TAIL_SLOTS-1:0]                 slot_read,
  output logic [TAIL_SLOTS-1:0][7:0]            slot_address,
  output logic [TAIL_SLOTS-1:0][1:0]            slot_tap,
  output logic [TAIL_SLOTS-1:0][AMP_BITS-1:0]   slot_amplitude,
  output logic [TAIL_SLOTS-1:0][PHASE_BITS-1:0] slot_phase,
  output logic [TAIL_SLOTS-1:0]                 issue_free
);

  logic [CHANNELS-1:0][TAIL_SLOTS-1:0]                 valid;
  logic [CHANNELS-1:0][TAIL_SLOTS-1:0][AGE_BITS-1:0]   age;
  logic [CHANNELS-1:0][TAIL_SLOTS-1:0][AMP_BITS-1:0]   amplitude;
  logic [CHANNELS-1:0][TAIL_SLOTS-1:0][PHASE_BITS-1:0] phase;

  logic                                  insert;
  logic [TAIL_SLOTS-1:0]                 used_valid;
  logic [TAIL_SLOTS-1:0][AGE_BITS-1:0]   used_age;
  logic [TAIL_SLOTS-1:0][AMP_BITS-1:0]   used_amplitude;
  logic [TAIL_SLOTS-1:0][PHASE_BITS-1:0] used_phase;
  logic [TAIL_SLOTS-1:0]                 next_valid;
  logic [TAIL_SLOTS-1:0][AGE_BITS-1:0]   next_age;

  // insert the pending pulse only if no restart came after its fitted sample
  assign insert = pending_valid && issue_valid && issue_settled;

  // read the head, which holds the issued channel
  always_comb begin
    for (int s = 0; s < TAIL_SLOTS; s++) begin
      if (insert && pending_slot[s]) begin
        used_valid[s] = 1'b1;
        used_age[s] = AGE_BITS'(FIRST_AGE);
        used_amplitude[s] = pending_amplitude;
        used_phase[s] = pending_phase;
      end else begin
        used_valid[s] = valid[0][s] && !issue_fresh;
        used_age[s] = age[0][s];
        used_amplitude[s] = amplitude[0][s];
        used_phase[s] = phase[0][s];
      end
    end
  end

  // drive the template reads of this sample
  always_comb begin
    for (int s = 0; s < TAIL_SLOTS; s++) begin
      slot_read[s] = issue_valid && used_valid[s];
      slot_address[s] = {issue_channel, used_age[s][AGE_BITS-1:2]};
      slot_tap[s] = used_age[s][1:0];
      slot_amplitude[s] = used_amplitude[s];
      slot_phase[s] = used_phase[s];
    end
  end

  // age the slots and free those past the last age
  always_comb begin
    for (int s = 0; s < TAIL_SLOTS; s++) begin
      next_valid[s] = used_valid[s] && (used_age[s] != AGE_BITS'(LAST_AGE));
      next_age[s] = used_age[s] + 1'b1;
    end
  end

  // A slot at age 126 or 127 now is free when sample n+2 reads the list.
  always_comb begin
    for (int s = 0; s < TAIL_SLOTS; s++) begin
      issue_free[s] = !used_valid[s] || (used_age[s][AGE_BITS-1:1] == '1);
    end
  end

  // rotate the lists by one channel per issued sample
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid <= '0;
    end else if (hold || !run) begin
      valid <= '0;
    end else if (issue_valid) begin
      for (int c = 0; c < CHANNELS - 1; c++) begin
        valid[c] <= valid[c+1];
      end
      valid[CHANNELS-1] <= next_valid;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      age <= '0;
      amplitude <= '0;
      phase <= '0;
    end else if (issue_valid) begin
      for (int c = 0; c < CHANNELS - 1; c++) begin
        age[c] <= age[c+1];
        amplitude[c] <= amplitude[c+1];
        phase[c] <= phase[c+1];
      end
      age[CHANNELS-1] <= next_age;
      amplitude[CHANNELS-1] <= used_amplitude;
      phase[CHANNELS-1] <= used_phase;
    end
  end

  // check that the allocated slot is free at the insertion
  property insertion_slot_free;
    @(posedge clk) disable iff (!reset_n) insert |-> ($onehot(pending_slot) && (pending_slot & valid[0]) == '0);
  endproperty

  assert_insertion_slot_free: assert property (insertion_slot_free)
    else $error("tcf_slot_store: pulse inserted into a busy slot");

endmodule
