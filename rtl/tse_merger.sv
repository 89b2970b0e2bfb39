// Merger of the slice results into one candidate stream in descending block order.
module tse_merger import tse_pkg::*; (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            abort,

  // SLICE RESULTS
  input  logic [3:0]                      res_valid,
  output logic [3:0]                      res_ready,
  input  logic [3:0][7:0]                 res_index,
  input  logic [3:0][NUM_TERMS-1:0]       res_hits,
  input  logic [3:0]                      res_done,
  input  logic [3:0]                      res_last,

  // CANDIDATE STREAM
  output logic                            cand_valid,
  output logic [31:0]                     cand_data,
  input  logic                            cand_ready,
  output logic                            end_taken,
  output logic                            candidate_taken
);

  localparam int ENTRY_BITS = 8 + NUM_TERMS + 2;
  localparam int DRAIN_CYCLES = 8;

  // INPUT BUFFERS
  // Two entries per slice let res_ready leave a flop at full rate. Results
  // are merged only from the buffers, never straight from the ports, because
  // the slice pins lie up to a millimetre away.
  logic [3:0][ENTRY_BITS-1:0] buffer_q [2];
  logic [3:0][1:0]            count_q;
  logic [3:0][ENTRY_BITS-1:0] incoming;
  logic [3:0]                 push;
  logic [3:0]                 pop;
  logic [3:0]                 buffer_write;
  logic [3:0]                 buffer_read;
  logic                       flush;
  logic                       draining_q;

  assign push = res_valid & res_ready;
  assign flush = abort || draining_q;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      incoming[slice] = {res_last[slice], res_done[slice], res_hits[slice], res_index[slice]};
      buffer_read[slice] = pop[slice] && (count_q[slice] != 2'd0);
      buffer_write[slice] = push[slice];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      res_ready <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        if (flush) begin
          count_q[slice] <= 2'd0;
          res_ready[slice] <= 1'b1;
        end else begin
          count_q[slice] <= count_q[slice] + 2'(buffer_write[slice]) - 2'(buffer_read[slice]);
          res_ready[slice] <= (count_q[slice] + 2'(buffer_write[slice]) - 2'(buffer_read[slice])) != 2'd2;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (buffer_read[slice]) begin
        buffer_q[0][slice] <= buffer_q[1][slice];
      end
      if (buffer_write[slice]) begin
        buffer_q[(count_q[slice] == 2'd1 && !buffer_read[slice]) ? 1 : 0][slice] <= incoming[slice];
      end
    end
  end

  // BUFFER HEADS
  logic [3:0]                      head_valid;
  logic [3:0][7:0]                 head_index;
  logic [3:0][NUM_TERMS-1:0]       head_hits;
  logic [3:0]                      head_done;
  logic [3:0]                      head_last;
  logic [3:0]                      head_candidate;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      head_valid[slice] = count_q[slice] != 2'd0;
      {head_last[slice], head_done[slice], head_hits[slice], head_index[slice]} = buffer_q[0][slice];
      head_candidate[slice] = head_valid[slice] && !head_done[slice];
    end
  end

  // HIGHEST BLOCK
  // Block numbers are 4 * index + slice, so on equal indexes the higher
  // slice wins.
  logic       all_valid;
  logic       any_candidate;
  logic       last_tokens;
  logic       pick_1_over_0;
  logic       pick_3_over_2;
  logic       pick_high_pair;
  logic [7:0] low_pair_index;
  logic [7:0] high_pair_index;
  logic [1:0] pick;

  assign all_valid = &head_valid;
  assign any_candidate = |head_candidate;
  assign last_tokens = |head_last;

  assign pick_1_over_0 = head_candidate[1] && (!head_candidate[0] || head_index[1] >= head_index[0]);
  assign pick_3_over_2 = head_candidate[3] && (!head_candidate[2] || head_index[3] >= head_index[2]);
  assign low_pair_index = pick_1_over_0 ? head_index[1] : head_index[0];
  assign high_pair_index = pick_3_over_2 ? head_index[3] : head_index[2];
  assign pick_high_pair = (head_candidate[2] || head_candidate[3])
                          && (!(head_candidate[0] || head_candidate[1]) || high_pair_index >= low_pair_index);
  assign pick = {pick_high_pair, pick_high_pair ? pick_3_over_2 : pick_1_over_0};

  // MERGE
  logic ending_q;
  logic out_free;
  logic emit_candidate;
  logic pop_tokens;
  logic emit_end;
  logic [3:0] drain_count_q;
  logic drain_done;

  assign out_free = !cand_valid || cand_ready;
  assign emit_candidate = !flush && all_valid && any_candidate && out_free;
  assign pop_tokens = !flush && all_valid && !any_candidate && (!last_tokens || out_free);
  assign emit_end = pop_tokens && last_tokens;
  assign drain_done = draining_q && (drain_count_q == 4'(DRAIN_CYCLES - 1)) && out_free;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      pop[slice] = pop_tokens || (emit_candidate && pick == 2'(slice));
    end
  end

  // OUTPUT REGISTER AND ABORT DRAIN
  // An abort keeps the beat in hand, drops everything else for a fixed
  // number of cycles, then ends with the aborted end beat.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_data <= '0;
      ending_q <= 1'b0;
      draining_q <= 1'b0;
      drain_count_q <= '0;
    end else begin
      if (cand_valid && cand_ready) begin
        cand_valid <= 1'b0;
        if (cand_data[31]) begin
          ending_q <= 1'b0;
        end
      end

      if (abort && !ending_q) begin
        draining_q <= 1'b1;
        drain_count_q <= '0;
      end else if (drain_done) begin
        draining_q <= 1'b0;
        ending_q <= 1'b1;
        cand_valid <= 1'b1;
        cand_data <= 32'hC000_0000;
      end else if (draining_q) begin
        if (drain_count_q != 4'(DRAIN_CYCLES - 1)) begin
          drain_count_q <= drain_count_q + 4'd1;
        end
      end else if (emit_end) begin
        ending_q <= 1'b1;
        cand_valid <= 1'b1;
        cand_data <= 32'h8000_0000;
      end else if (emit_candidate) begin
        cand_valid <= 1'b1;
        cand_data <= {12'b0, 10'(head_hits[pick]), head_index[pick], pick};
      end
    end
  end

  assign end_taken = cand_valid && cand_ready && cand_data[31];
  assign candidate_taken = cand_valid && cand_ready && !cand_data[31];

endmodule
