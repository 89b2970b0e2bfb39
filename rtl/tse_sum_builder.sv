// Block summary builder with the index status, chain heads and superblock entries.
module tse_sum_builder (
  input  logic              clk,
  input  logic              rst_n,

  // HASHED RECORDS AND CLOSES
  input  logic              record_valid,
  input  logic [127:0]      record_bitmap,
  input  logic [3:0]        record_link,
  input  logic [31:0]       record_timestamp,
  input  logic              close_valid,
  input  logic [9:0]        close_block,

  // SUMMARY BEATS
  output logic [3:0]        sum_valid,
  output logic [1:0]        sum_sram,
  output logic [7:0]        sum_index,
  output logic [63:0]       sum_data,

  // SUPERBLOCK ENTRY WRITE
  output logic              sb_write,
  output logic [5:0]        sb_write_index,
  output logic [127:0]      sb_write_data,

  // INDEX STATUS
  output logic [9:0]        newest,
  output logic [9:0]        oldest,
  output logic              index_valid,
  output logic [9:0]        next_newest,    // values after the coming edge
  output logic [9:0]        next_oldest,
  output logic              next_index_valid,
  output logic              seq_err,
  output logic              overflow,
  output logic              force_valid,
  output logic [5:0]        force_superblock,

  // CHAIN HEADS, ENTRY 4 * SLICE + LINK
  output logic [15:0][7:0]  head_current,
  output logic [15:0]       head_current_valid,
  output logic [15:0][7:0]  head_latched,
  output logic [15:0]       head_latched_valid
);

  localparam int COMMIT_DELAY = 6;   // pointer beat edge to commit edge

  // OPEN BLOCK
  logic [127:0] open_bitmap_q;
  logic [31:0]  open_min_q;
  logic [31:0]  open_max_q;
  logic [3:0]   open_links_q;
  logic [127:0] merged_bitmap;
  logic [31:0]  merged_min;
  logic [31:0]  merged_max;
  logic [3:0]   merged_links;

  assign merged_bitmap = open_bitmap_q | (record_valid ? record_bitmap : 128'b0);
  assign merged_min = (record_valid && record_timestamp < open_min_q) ? record_timestamp : open_min_q;
  assign merged_max = (record_valid && record_timestamp > open_max_q) ? record_timestamp : open_max_q;
  assign merged_links = open_links_q | (record_valid ? record_link : 4'b0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_bitmap_q <= '0;
      open_min_q <= '1;
      open_max_q <= '0;
      open_links_q <= '0;
    end else if (close_valid) begin
      open_bitmap_q <= '0;
      open_min_q <= '1;
      open_max_q <= '0;
      open_links_q <= '0;
    end else if (record_valid) begin
      open_bitmap_q <= merged_bitmap;
      open_min_q <= merged_min;
      open_max_q <= merged_max;
      open_links_q <= merged_links;
    end
  end

  // SUMMARY QUEUE
  // Slot 0 is the summary being sent, slot 1 the one waiting behind it.
  logic [1:0]   slot_valid_q;
  logic [1:0]   slot_restart_q;
  logic [1:0]   slot_seq_err_q;   // restart by an out-of-order close
  logic [1:0]   slot_commit_q;
  logic [127:0] slot_bitmap_q [2];
  logic [31:0]  slot_min_q [2];
  logic [31:0]  slot_max_q [2];
  logic [3:0]   slot_links_q [2];
  logic [9:0]   slot_block_q [2];
  logic [2:0]   phase_q;

  logic         chain_valid_q;
  logic [9:0]   last_block_q;
  logic         in_sequence;
  logic         pop;
  logic         overflow_now;
  logic         accept;
  logic         target;
  logic         close_restart;
  logic         close_seq_err;
  logic         seq_err_pending;
  logic         commit_seq_err_q;
  logic [COMMIT_DELAY-1:0] commit_stage_q;
  logic         commit_now;

  assign in_sequence = chain_valid_q && (close_block == last_block_q + 10'd1);
  assign pop = slot_valid_q[0] && (phase_q == 3'd7);
  assign overflow_now = close_valid && slot_valid_q[0] && slot_valid_q[1] && !pop;
  assign accept = close_valid && !overflow_now;
  assign target = pop ? slot_valid_q[1] : slot_valid_q[0];
  assign close_restart = !in_sequence;
  assign close_seq_err = chain_valid_q && !in_sequence;

  // SEQ_ERR is set by the commit that restarts the index, so that a status
  // copy never shows it beside the index from before the restart. An
  // overflow that drops such a close first sets it with the emptied index.
  assign seq_err_pending = |(slot_valid_q & slot_commit_q & slot_seq_err_q)
                           || (|commit_stage_q && commit_seq_err_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_valid_q <= 1'b0;
      last_block_q <= '0;
      seq_err <= 1'b0;
      overflow <= 1'b0;
    end else if (overflow_now) begin
      chain_valid_q <= 1'b0;
      overflow <= 1'b1;
      if (seq_err_pending) begin
        seq_err <= 1'b1;
      end
    end else begin
      if (accept) begin
        chain_valid_q <= 1'b1;
        last_block_q <= close_block;
      end
      if (commit_now && commit_seq_err_q) begin
        seq_err <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid_q <= '0;
      slot_restart_q <= '0;
      slot_seq_err_q <= '0;
      slot_commit_q <= '0;
      phase_q <= '0;
    end else begin
      if (pop) begin
        slot_valid_q <= {1'b0, slot_valid_q[1]};
        slot_restart_q[0] <= slot_restart_q[1];
        slot_seq_err_q[0] <= slot_seq_err_q[1];
        slot_commit_q[0] <= slot_commit_q[1];
      end
      if (accept) begin
        slot_valid_q[target] <= 1'b1;
        slot_restart_q[target] <= close_restart;
        slot_seq_err_q[target] <= close_seq_err;
        slot_commit_q[target] <= 1'b1;
      end
      if (overflow_now) begin
        slot_commit_q <= '0;
      end

      if (pop || !slot_valid_q[0]) begin
        phase_q <= '0;
      end else begin
        phase_q <= phase_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      slot_bitmap_q[0] <= slot_bitmap_q[1];
      slot_min_q[0] <= slot_min_q[1];
      slot_max_q[0] <= slot_max_q[1];
      slot_links_q[0] <= slot_links_q[1];
      slot_block_q[0] <= slot_block_q[1];
    end
    if (accept) begin
      slot_bitmap_q[target] <= merged_bitmap;
      slot_min_q[target] <= merged_min;
      slot_max_q[target] <= merged_max;
      slot_links_q[target] <= merged_links;
      slot_block_q[target] <= close_block;
    end
  end

  // POINTER WORD
  logic [1:0]  send_slice;
  logic [7:0]  send_local;
  logic        send_first;
  logic [31:0] pointers;

  assign send_slice = slot_block_q[0][1:0];
  assign send_local = slot_block_q[0][9:2];
  assign send_first = slot_restart_q[0] || (slot_block_q[0] == 10'd0);

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      if (slot_links_q[0][link] && !send_first && head_current_valid[4*send_slice + link]) begin
        pointers[8*link +: 8] = head_current[4*send_slice + link];
      end else begin
        pointers[8*link +: 8] = send_local;
      end
    end
  end

  // SUMMARY BEATS
  logic beat;
  logic send_pointer;

  assign beat = slot_valid_q[0] && !phase_q[0];
  assign send_pointer = slot_valid_q[0] && (phase_q == 3'd6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= '0;
    end else begin
      sum_valid <= beat ? (4'b0001 << send_slice) : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (beat) begin
      sum_sram <= phase_q[2:1];
      sum_index <= send_local;
      case (phase_q[2:1])
        2'd0:    sum_data <= slot_bitmap_q[0][63:0];
        2'd1:    sum_data <= slot_bitmap_q[0][127:64];
        2'd2:    sum_data <= {slot_max_q[0], slot_min_q[0]};
        default: sum_data <= {32'b0, pointers};
      endcase
    end
  end

  // SUPERBLOCK RUNNING OR
  logic         or_restart;
  logic [5:0]   or_superblock_q;

  assign or_restart = slot_restart_q[0] || (slot_block_q[0][9:4] != or_superblock_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_write_data <= '0;
      or_superblock_q <= '0;
    end else if (send_pointer && slot_commit_q[0]) begin
      sb_write_data <= (or_restart ? 128'b0 : sb_write_data) | slot_bitmap_q[0];
      or_superblock_q <= slot_block_q[0][9:4];
    end
  end

  // COMMIT PIPELINE
  // The commit waits for the slice's own write of the summary, so that a
  // search never reads a block that the index holds before it is stored.
  logic [9:0]              commit_block_q;
  logic [3:0]              commit_links_q;
  logic                    commit_restart_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_stage_q <= '0;
      commit_block_q <= '0;
      commit_links_q <= '0;
      commit_restart_q <= 1'b0;
      commit_seq_err_q <= 1'b0;
    end else begin
      if (overflow_now) begin
        commit_stage_q <= '0;
      end else begin
        commit_stage_q <= {commit_stage_q[COMMIT_DELAY-2:0], send_pointer && slot_commit_q[0]};
      end
      if (send_pointer) begin
        commit_block_q <= slot_block_q[0];
        commit_links_q <= slot_links_q[0];
        commit_restart_q <= slot_restart_q[0];
        commit_seq_err_q <= slot_seq_err_q[0];
      end
    end
  end

  assign commit_now = commit_stage_q[COMMIT_DELAY-1] && !overflow_now;
  assign sb_write = commit_stage_q[COMMIT_DELAY-1];
  assign sb_write_index = commit_block_q[9:4];

  // INDEX STATUS
  logic       index_full;
  logic       full_next;
  logic [9:0] commit_after;

  assign commit_after = commit_block_q + 10'd1;

  always_comb begin
    next_newest = newest;
    next_oldest = oldest;
    next_index_valid = index_valid;
    full_next = index_full;
    if (overflow_now) begin
      next_index_valid = 1'b0;
      full_next = 1'b0;
    end else if (commit_now) begin
      next_newest = commit_block_q;
      next_index_valid = 1'b1;
      if (commit_restart_q) begin
        next_oldest = commit_block_q;
        full_next = 1'b0;
      end else begin
        if (index_full) begin
          next_oldest = commit_after;
        end
        full_next = index_full || (commit_after == oldest);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest <= '0;
      oldest <= '0;
      index_valid <= 1'b0;
      index_full <= 1'b0;
      force_valid <= 1'b0;
      force_superblock <= '0;
    end else begin
      newest <= next_newest;
      oldest <= next_oldest;
      index_valid <= next_index_valid;
      index_full <= full_next;
      force_valid <= next_index_valid && (next_newest[3:0] != 4'hF)
                     && (full_next || (next_oldest[9:4] == next_newest[9:4] && next_oldest[3:0] > next_newest[3:0]));
      force_superblock <= next_newest[9:4];
    end
  end

  // CHAIN HEADS
  logic              commit_first;
  logic [1:0]        commit_slice;
  logic [7:0]        commit_local;
  logic [15:0][7:0]  head_next;
  logic [15:0]       head_valid_next;

  assign commit_first = commit_restart_q || (commit_block_q == 10'd0);
  assign commit_slice = commit_block_q[1:0];
  assign commit_local = commit_block_q[9:2];

  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      head_next[entry] = head_current[entry];
      head_valid_next[entry] = head_current_valid[entry] && !(commit_now && commit_first);
      if (commit_now && (commit_slice == 2'(entry / 4)) && commit_links_q[entry % 4]) begin
        head_next[entry] = commit_local;
        head_valid_next[entry] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_current <= '0;
      head_current_valid <= '0;
      head_latched <= '0;
      head_latched_valid <= '0;
    end else begin
      head_current <= head_next;
      head_current_valid <= head_valid_next;
      if (commit_now && (commit_block_q == 10'd1023)) begin
        head_latched <= head_next;
        head_latched_valid <= head_valid_next;
      end
    end
  end

endmodule
