// Readout packer

module tcf_packer
  import tcf_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              reset_sync_n,
  input  logic                              clear,
  input  logic [LANES-1:0]                  admission_request,
  output logic [LANES-1:0]                  admission_grant,
  input  logic [LANES-1:0]                  sample_word_valid,
  input  logic [LANES-1:0][WORD_BITS-1:0]   sample_word,
  input  logic [LANES-1:0]                  trailer_valid,
  input  logic [LANES-1:0][WORD_BITS-1:0]   trailer_word,
  input  logic [LANES-1:0]                  record_valid,
  input  logic [LANES-1:0][RECORD_BITS-1:0] record_data,
  output logic [LANES-1:0]                  record_ready,
  output logic                              row_write,
  output logic [4*WORD_BITS-1:0]            row_data,
  input  logic                              row_freed
);

  localparam int ROW_WORDS = 4;
  localparam int SOURCES = 2 * LANES;
  localparam int BUDGET_BITS = 11;
  localparam int FIFO_WORDS = FIFO_ROWS * ROW_WORDS;
  localparam int TIMER_BITS = $clog2(ROW_TIMEOUT);

  // Records need room for themselves and for every cluster admitted in the
  // same cycle. Three words are added so that all four record buffers can be
  // served against one compare.
  localparam int RECORD_ROOM = CLUSTER_MAX_WORDS + LANES - 1;

  // staging and record buffers
  logic [LANES-1:0]                stage_valid;
  logic [LANES-1:0][WORD_BITS-1:0] stage_word;
  logic [LANES-1:0]                stage_overflow;
  logic [LANES-1:0]                record_head_valid;
  logic [LANES-1:0][WORD_BITS-1:0] record_head_word;
  logic [LANES-1:0]                record_take;
  logic [LANES-1:0]                record_overflow;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tcf_staging_buffer u_staging (
      .clk(clk),
      .reset_n(reset_n),
      .clear(clear),
      .first_valid(sample_word_valid[lane]),
      .first_word(sample_word[lane]),
      .second_valid(trailer_valid[lane]),
      .second_word(trailer_word[lane]),
      .head_valid(stage_valid[lane]),
      .head_word(stage_word[lane]),
      .overflow(stage_overflow[lane])
    );

    tcf_record_buffer #(
      .LANE(lane)
    ) u_records (
      .clk(clk),
      .reset_n(reset_n),
      .clear(clear),
      .record_valid(record_valid[lane]),
      .record_data(record_data[lane]),
      .record_ready(record_ready[lane]),
      .head_valid(record_head_valid[lane]),
      .head_word(record_head_word[lane]),
      .pop(record_take[lane]),
      .overflow(record_overflow[lane])
    );
  end

  // Room flags of the budget, one for each number of grants in a cycle. Each
  // is registered as its compare of the next budget, so that a grant waits
  // on a flag select and not on a compare.
  logic [BUDGET_BITS-1:0] budget;
  logic [LANES-1:0]       cluster_room;
  logic [LANES:0]         record_room;

  // admit clusters in lane order
  logic [2:0] grant_count;

  always_comb begin
    grant_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      admission_grant[lane] = admission_request[lane] && cluster_room[grant_count[1:0]];
      grant_count = grant_count + admission_grant[lane];
    end
  end

  // take records into the places that sample words leave free
  logic [2:0] staged_count;
  logic [2:0] word_count;

  always_comb begin
    staged_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      staged_count = staged_count + stage_valid[lane];
    end
  end

  always_comb begin
    word_count = staged_count;
    for (int lane = 0; lane < LANES; lane++) begin
      record_take[lane] = record_head_valid[lane] && record_room[grant_count]
                          && word_count < 3'(ROW_WORDS);
      word_count = word_count + record_take[lane];
    end
  end

  // pack the new words in source order
  logic [SOURCES-1:0]                  source_valid;
  logic [SOURCES-1:0][WORD_BITS-1:0]   source_word;
  logic [ROW_WORDS-1:0][WORD_BITS-1:0] new_words;
  logic [2:0]                          new_count;

  assign source_valid = {record_take, stage_valid};
  assign source_word = {record_head_word, stage_word};

  always_comb begin
    new_words = '0;
    new_count = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (source_valid[source]) begin
        new_words[new_count[1:0]] = source_word[source];
        new_count = new_count + 1'b1;
      end
    end
  end

  // append them to the words already held
  logic [ROW_WORDS-2:0][WORD_BITS-1:0]   row_words;
  logic [1:0]                            row_count;
  logic [2*ROW_WORDS-2:0][WORD_BITS-1:0] combined;
  logic [2:0]                            total_count;
  logic                                  row_full;

  always_comb begin
    case (row_count)
      2'd0: combined = {{3 * WORD_BITS{1'b0}}, new_words};
      2'd1: combined = {{2 * WORD_BITS{1'b0}}, new_words, row_words[0]};
      2'd2: combined = {{WORD_BITS{1'b0}}, new_words, row_words[1:0]};
      default: combined = {new_words, row_words};
    endcase
  end

  assign total_count = row_count + new_count;
  assign row_full = total_count >= 3'(ROW_WORDS);

  // write a part row with filler after the timeout
  // Fillers are charged to the budget, which already excludes the five words
  // of every open cluster, so a filler never takes a reserved place and the
  // row need not wait for a cluster of a stopped lane to close.
  logic [TIMER_BITS-1:0]               row_timer;
  logic [2:0]                          filler_count;
  logic                                filler_due;
  logic [ROW_WORDS-1:0][WORD_BITS-1:0] filled_row;

  assign filler_count = 3'(ROW_WORDS) - row_count;
  assign filler_due = row_count != '0 && new_count == '0 && row_timer == '1
                      && admission_request == '0 && budget >= BUDGET_BITS'(filler_count);

  always_comb begin
    for (int place = 0; place < ROW_WORDS; place++) begin
      if (place < ROW_WORDS - 1 && place < int'(row_count)) begin
        filled_row[place] = row_words[place];
      end else begin
        filled_row[place] = WORD_FILLER;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      row_words <= '0;
      row_count <= '0;
      row_timer <= '0;
    end else if (clear) begin
      row_words <= '0;
      row_count <= '0;
      row_timer <= '0;
    end else begin
      if (row_full) begin
        row_words <= combined[2*ROW_WORDS-2:ROW_WORDS];
        row_count <= 2'(total_count - 3'(ROW_WORDS));
      end else if (filler_due) begin
        row_count <= '0;
      end else begin
        row_words <= combined[ROW_WORDS-2:0];
        row_count <= 2'(total_count);
      end
      if (new_count != '0 || row_count == '0 || filler_due) begin
        row_timer <= '0;
      end else if (row_timer != '1) begin
        row_timer <= row_timer + 1'b1;
      end
    end
  end

  // hand the row to the FIFO
  always_ff @(posedge clk) begin
    if (!reset_sync_n || clear) begin
      row_write <= 1'b0;
      row_data <= '0;
    end else begin
      row_write <= row_full || filler_due;
      if (row_full) begin
        row_data <= combined[ROW_WORDS-1:0];
      end else if (filler_due) begin
        row_data <= filled_row;
      end
    end
  end

  // release what each closed cluster did not use
  logic [3:0] released_words;
  logic [2:0] record_count;

  always_comb begin
    released_words = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (trailer_valid[lane]) begin
        released_words = released_words + 4'(CLUSTER_MAX_WORDS - 1)
                         - 4'((trailer_word[lane][21:18] + 1'b1) >> 1);
      end
    end
  end

  always_comb begin
    record_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      record_count = record_count + record_take[lane];
    end
  end

  // keep the budget of FIFO words not yet promised
  logic [BUDGET_BITS+1:0]        budget_next;
  logic [BUDGET_BITS+1:0]        budget_gained;
  logic [5:0]                    budget_gain;
  logic [5:0]                    budget_loss;

  assign budget_gain = 6'(released_words) + (row_freed ? 6'(ROW_WORDS) : 6'd0);
  assign budget_loss = 6'(CLUSTER_MAX_WORDS) * 6'(grant_count) + 6'(record_count)
                       + (filler_due ? 6'(filler_count) : 6'd0);
  assign budget_gained = (BUDGET_BITS + 2)'(budget) + (BUDGET_BITS + 2)'(budget_gain);
  assign budget_next = budget_gained - (BUDGET_BITS + 2)'(budget_loss);

  // Compare the gained budget against each amount plus each loss that a
  // cycle can take, ahead of the grants, and let the loss select the
  // answer. The grants decide the loss late in the cycle, so no adder or
  // compare follows them.
  localparam int LOSS_MAX = CLUSTER_MAX_WORDS * LANES + LANES + ROW_WORDS - 1;
  localparam int AMOUNT_MAX = CLUSTER_MAX_WORDS * LANES + RECORD_ROOM;

  logic [AMOUNT_MAX+LOSS_MAX:CLUSTER_MAX_WORDS] budget_reaches;
  logic [LANES-1:0]             cluster_room_next;
  logic [LANES:0]               record_room_next;

  for (genvar amount = CLUSTER_MAX_WORDS; amount <= AMOUNT_MAX + LOSS_MAX; amount++) begin : g_reaches
    assign budget_reaches[amount] = budget_gained >= (BUDGET_BITS + 2)'(amount);
  end

  for (genvar count = 0; count < LANES; count++) begin : g_cluster_room
    assign cluster_room_next[count] = budget_reaches[CLUSTER_MAX_WORDS * (count + 1) + int'(budget_loss)];
  end

  for (genvar count = 0; count <= LANES; count++) begin : g_record_room
    assign record_room_next[count] = budget_reaches[CLUSTER_MAX_WORDS * count + RECORD_ROOM + int'(budget_loss)];
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      budget <= BUDGET_BITS'(FIFO_WORDS);
      cluster_room <= '1;
      record_room <= '1;
    end else if (clear) begin
      budget <= BUDGET_BITS'(FIFO_WORDS);
      cluster_room <= '1;
      record_room <= '1;
    end else begin
      budget <= budget_next[BUDGET_BITS-1:0];
      cluster_room <= cluster_room_next;
      record_room <= record_room_next;
    end
  end

  // checks
  assert_staging_room: assert property (@(posedge clk) disable iff (!reset_n) stage_overflow == '0)
    else $error("tcf_packer: staging buffer overflow");

  assert_record_room: assert property (@(posedge clk) disable iff (!reset_n) record_overflow == '0)
    else $error("tcf_packer: record buffer overflow");

  // Every flag equals the compare of the budget that it stands for, and the
  // loss stays within the amounts compared ahead.
  for (genvar count = 0; count < LANES; count++) begin : g_cluster_room_check
    assert_cluster_room: assert property (@(posedge clk) disable iff (!reset_n)
                                          cluster_room[count]
                                          == (budget >= BUDGET_BITS'(CLUSTER_MAX_WORDS * (count + 1))))
      else $error("tcf_packer: cluster room flag %0d differs from the budget %0d", count, budget);
  end

  for (genvar count = 0; count <= LANES; count++) begin : g_record_room_check
    assert_record_room_flag: assert property (@(posedge clk) disable iff (!reset_n)
                                              record_room[count]
                                              == (budget >= BUDGET_BITS'(CLUSTER_MAX_WORDS * count + RECORD_ROOM)))
      else $error("tcf_packer: record room flag %0d differs from the budget %0d", count, budget);
  end

  assert_loss_compared: assert property (@(posedge clk) disable iff (!reset_n) budget_loss <= 6'(LOSS_MAX))
    else $error("tcf_packer: a loss of %0d words lies beyond the compared amounts", budget_loss);

  assert_fifo_room: assert property (@(posedge clk) disable iff (!reset_n)
                                     !budget_next[BUDGET_BITS+1]
                                     && budget_next <= (BUDGET_BITS + 2)'(FIFO_WORDS))
    else $error("tcf_packer: more words promised than the FIFO holds");

endmodule
