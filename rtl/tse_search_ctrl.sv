// Search controller for LOAD, START, the survive table and the core ends of the crossings.
module tse_search_ctrl import tse_pkg::*; (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               presetn,              // raw, synchronous clear only

  // APB VALUES, HELD STABLE BY THE REFUSAL RULES
  input  logic [NUM_TERMS-1:0][63:0]         term_address,
  input  logic [NUM_TERMS-1:0][15:0]         term_id,
  input  logic [NUM_TERMS-1:0][7:0]          term_opcode,
  input  logic [NUM_TERMS-1:0][2:0]          term_fields,
  input  logic [NUM_TERMS-1:0][31:0]         term_win_lo,
  input  logic [NUM_TERMS-1:0][31:0]         term_win_hi,
  input  logic [TABLE_WORDS-1:0][31:0]       table_words,
  input  logic [9:0]                         range_lo,
  input  logic [9:0]                         range_hi,
  input  logic [1:0]                         link,
  input  logic                               link_enable,

  // HANDSHAKES WITH PCLK
  input  logic                               load_toggle,
  input  logic                               start_toggle,
  input  logic                               status_request_toggle,
  output logic                               load_done_toggle,
  output logic                               search_end_toggle,
  output logic                               status_ack_toggle,
  output logic [31:0]                        status_word,
  output logic                               core_idle,

  // INDEX STATUS
  input  logic [9:0]                         newest,
  input  logic [9:0]                         oldest,
  input  logic                               index_valid,
  input  logic [9:0]                         next_newest,
  input  logic [9:0]                         next_oldest,
  input  logic                               next_index_valid,
  input  logic                               seq_err,
  input  logic                               overflow,
  input  logic [15:0][7:0]                   head_current,
  input  logic [15:0]                        head_current_valid,
  input  logic [15:0][7:0]                   head_latched,
  input  logic [15:0]                        head_latched_valid,

  // SLICE CONFIGURATION
  output logic                               cfg_valid,
  output logic [7:0]                         cfg_addr,
  output logic [31:0]                        cfg_data,

  // SLICE SEARCH CONTROL
  output logic                               srch_start,
  output logic                               srch_abort,
  output logic                               srch_link_en,
  output logic [1:0]                         srch_link,
  output logic [3:0][7:0]                    srch_head,
  output logic [3:0]                         srch_head_valid,
  output logic [3:0][7:0]                    srch_next_head,
  output logic [3:0]                         srch_next_head_valid,
  output logic [3:0][7:0]                    srch_cut,
  output logic [3:0]                         srch_cut_en,

  // LEVEL-1 SCAN
  output logic                               scan_start,
  output logic                               scan_any,
  output logic [5:0]                         scan_top_sb,
  output logic [5:0]                         scan_bottom_sb,
  output logic                               older_enable,
  output logic [9:0]                         older_lo,
  output logic [9:0]                         older_hi,
  output logic                               newer_enable,
  output logic [9:0]                         newer_lo,
  output logic [9:0]                         newer_hi,
  output logic [NUM_TERMS-1:0][127:0]        term_masks,
  output logic [TABLE_SIZE-1:0]              survive,

  // MERGER
  input  logic                               end_taken,
  input  logic                               candidate_taken,

  // SEARCH RESULT
  output logic [10:0]                        result_candidates,
  output logic [15:0]                        result_cycles
);

  localparam int TERM_BITS = $clog2(NUM_TERMS);
  localparam int TABLE_BITS = (TABLE_WORDS > 1) ? $clog2(TABLE_WORDS) : 1;

  // APB RESET AS A CLEAR
  logic presetn_sync;
  logic apb_clear;

  tse_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_presetn_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (presetn),
    .sync_out (presetn_sync)
  );

  assign apb_clear = !presetn_sync;

  // COMMAND EVENTS
  logic load_event;
  logic start_event;
  logic status_request_event;

  tse_toggle_event u_load_event (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (apb_clear),
    .toggle_in   (load_toggle),
    .event_pulse (load_event)
  );

  tse_toggle_event u_start_event (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (apb_clear),
    .toggle_in   (start_toggle),
    .event_pulse (start_event)
  );

  tse_toggle_event u_status_event (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (apb_clear),
    .toggle_in   (status_request_toggle),
    .event_pulse (status_request_event)
  );

  // LOAD SEQUENCE
  // Two prologue cycles hash term 0 and write its mask. Each term then sends
  // four mask words, its window start and its window end, while the next
  // term is hashed in the background, and the table words follow.
  logic                  load_active_q;
  logic [1:0]            load_prologue_q;  // hash, then mask write
  logic                  load_prologue;
  logic                  load_table_q;
  logic [TERM_BITS-1:0]  load_term_q;
  logic [2:0]            load_step_q;
  logic [TABLE_BITS-1:0] load_word_q;
  logic                  search_active_q;
  logic                  start_pending;
  logic                  load_go;
  logic                  start_go;
  logic                  load_terms;
  logic                  last_term;
  logic                  load_finish;

  assign load_go = load_event && !load_active_q && !search_active_q && !start_pending;
  assign start_go = start_event && !load_active_q && !search_active_q && !start_pending;
  assign load_prologue = load_prologue_q != '0;
  assign load_terms = load_active_q && !load_prologue && !load_table_q;
  assign last_term = (load_term_q == TERM_BITS'(NUM_TERMS - 1));
  assign load_finish = load_active_q && load_table_q && (load_word_q == TABLE_BITS'(TABLE_WORDS - 1)) && !apb_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_active_q <= 1'b0;
      load_prologue_q <= '0;
      load_table_q <= 1'b0;
      load_term_q <= '0;
      load_step_q <= '0;
      load_word_q <= '0;
    end else if (apb_clear) begin
      load_active_q <= 1'b0;
      load_prologue_q <= '0;
    end else if (load_go) begin
      load_active_q <= 1'b1;
      load_prologue_q <= 2'b01;
      load_table_q <= 1'b0;
      load_term_q <= '0;
      load_step_q <= '0;
      load_word_q <= '0;
    end else if (load_prologue) begin
      load_prologue_q <= {load_prologue_q[0], 1'b0};
    end else if (load_terms) begin
      if (load_step_q == 3'd5) begin
        load_step_q <= '0;
        load_term_q <= load_term_q + 1'b1;
        load_table_q <= last_term;
      end else begin
        load_step_q <= load_step_q + 3'd1;
      end
    end else if (load_active_q) begin
      load_word_q <= load_word_q + 1'b1;
      if (load_finish) begin
        load_active_q <= 1'b0;
      end
    end
  end

  // TERM HASH
  // The selected term is registered first, so the hash starts from flops.
  // Term 0 is loaded all the time between LOADs, to keep the START and LOAD
  // events off this path. The bitmap is registered once more before it fans
  // out to every mask register of the spine.
  logic [TERM_BITS-1:0] hash_source_q;
  logic                 hash_load;
  logic                 bitmap_write;
  logic                 hash_write;
  logic [TERM_BITS-1:0] hash_target;
  logic [63:0]          hash_address_q;
  logic [15:0]          hash_id_q;
  logic [7:0]           hash_opcode_q;
  logic [2:0]           hash_fields_q;
  logic [127:0]         term_bitmap;

  assign hash_load = !load_active_q || (load_terms && (load_step_q == 3'd2) && !last_term);
  assign bitmap_write = load_prologue_q[0] || (load_terms && (load_step_q == 3'd3) && !last_term);
  assign hash_write = load_prologue_q[1] || (load_terms && (load_step_q == 3'd4) && !last_term);
  assign hash_target = load_prologue_q[1] ? '0 : load_term_q + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hash_source_q <= '0;
    end else if (!load_active_q) begin
      hash_source_q <= '0;
    end else if (load_prologue_q[0] || hash_load) begin
      hash_source_q <= hash_source_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (hash_load) begin
      hash_address_q <= term_address[hash_source_q];
      hash_id_q <= term_id[hash_source_q];
      hash_opcode_q <= term_opcode[hash_source_q];
      hash_fields_q <= term_fields[hash_source_q];
    end
  end

  tse_hash u_hash (
    .address        (hash_address_q),
    .transaction_id (hash_id_q),
    .opcode         (hash_opcode_q),
    .field_enable   (hash_fields_q),
    .bitmap         (term_bitmap)
  );

  logic         bitmap_clk;
  logic [127:0] bitmap_q;

  tse_clkgate u_bitmap_gate (
    .clk         (clk),
    .enable      (bitmap_write),
    .test_enable (scan_en),
    .gated_clk   (bitmap_clk)
  );

  always_ff @(posedge bitmap_clk) begin
    bitmap_q <= term_bitmap;
  end

  // TERM MASKS
  // The current term's mask is also kept in its own register, which the
  // mask beats read without a wide multiplexer.
  logic         hash_clk;
  logic [127:0] hash_q;

  tse_clkgate u_hash_gate (
    .clk         (clk),
    .enable      (hash_write),
    .test_enable (scan_en),
    .gated_clk   (hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    hash_q <= bitmap_q;
  end

  for (genvar term = 0; term < NUM_TERMS; term++) begin : gen_mask
    logic         mask_clk;
    logic [127:0] mask_q;

    tse_clkgate u_gate (
      .clk         (clk),
      .enable      (hash_write && (hash_target == TERM_BITS'(term))),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      mask_q <= bitmap_q;
    end

    assign term_masks[term] = mask_q;
  end

  // SURVIVE TABLE
  // Each pass ORs along the top index bit and then rotates the index by one
  // bit, so the wiring is fixed and NUM_TERMS passes visit every bit once.
  logic [TERM_BITS:0]    survive_left_q;
  logic [TABLE_SIZE-1:0] survive_merged;
  logic [TABLE_SIZE-1:0] survive_next;
  logic                  survive_clk;

  always_comb begin
    for (int index = 0; index < TABLE_SIZE; index++) begin
      if (index >= TABLE_SIZE / 2) begin
        survive_merged[index] = survive[index] | survive[index - TABLE_SIZE / 2];
      end else begin
        survive_merged[index] = survive[index];
      end
    end
    for (int index = 0; index < TABLE_SIZE; index++) begin
      survive_next[index] = survive_merged[((index << 1) | (index >> (NUM_TERMS - 1))) % TABLE_SIZE];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      survive_left_q <= '0;
    end else if (load_go) begin
      survive_left_q <= (TERM_BITS + 1)'(NUM_TERMS);
    end else if (survive_left_q != '0) begin
      survive_left_q <= survive_left_q - 1'b1;
    end
  end

  tse_clkgate u_survive_gate (
    .clk         (clk),
    .enable      (load_go || (survive_left_q != '0)),
    .test_enable (scan_en),
    .gated_clk   (survive_clk)
  );

  always_ff @(posedge survive_clk) begin
    if (load_go) begin
      survive <= table_words;
    end else begin
      survive <= survive_next;
    end
  end

  // CONFIGURATION BEATS
  logic [1:0]  mask_word_select;
  logic [31:0] mask_word;
  logic [7:0]  beat_addr;
  logic [31:0] beat_data;

  assign mask_word_select = load_step_q[1:0];
  assign mask_word = hash_q[32*mask_word_select +: 32];

  always_comb begin
    if (load_table_q) begin
      beat_addr = 8'h80 | 8'(load_word_q);
      beat_data = table_words[load_word_q];
    end else begin
      beat_addr = 8'({load_term_q, load_step_q});
      if (load_step_q == 3'd4) begin
        beat_data = term_win_lo[load_term_q];
      end else if (load_step_q == 3'd5) begin
        beat_data = term_win_hi[load_term_q];
      end else begin
        beat_data = mask_word;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_addr <= '0;
      cfg_data <= '0;
    end else begin
      cfg_valid <= load_active_q && !load_prologue && !apb_clear;
      if (load_active_q && !load_prologue) begin
        cfg_addr <= beat_addr;
        cfg_data <= beat_data;
      end
    end
  end

  // RANGE AND LINK AT START
  // The synchronized START takes RANGE and LINK into clk_core, and the scan
  // is launched two cycles later, once the clipped range reads the copies.
  logic [9:0] range_lo_q;
  logic [9:0] range_hi_q;
  logic [1:0] link_q;
  logic       link_enable_q;
  logic [1:0] start_wait_q;
  logic       launch;

  assign start_pending = start_wait_q != '0;
  assign launch = start_wait_q[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_lo_q <= '0;
      range_hi_q <= '0;
      link_q <= '0;
      link_enable_q <= 1'b0;
      start_wait_q <= '0;
    end else begin
      if (start_go) begin
        range_lo_q <= range_lo;
        range_hi_q <= range_hi;
        link_q <= link;
        link_enable_q <= link_enable;
      end
      if (apb_clear) begin
        start_wait_q <= '0;
      end else begin
        start_wait_q <= {start_wait_q[0], start_go};
      end
    end
  end

  // RANGE CLIPPED TO THE INDEX
  // The clipped range is registered from the index status of the next cycle,
  // so it always matches the current index and the launch only reads flops.
  logic       wrapped;
  logic       clip_wrapped;
  logic [9:0] clip_from_oldest;
  logic [9:0] clip_newer_lo;
  logic [9:0] clip_newer_hi;
  logic       clip_older_enable;
  logic       clip_newer_enable;

  assign wrapped = index_valid && (oldest > newest);
  assign clip_wrapped = next_index_valid && (next_oldest > next_newest);
  assign clip_from_oldest = (range_lo_q > next_oldest) ? range_lo_q : next_oldest;
  assign clip_newer_lo = clip_wrapped ? range_lo_q : clip_from_oldest;
  assign clip_newer_hi = (range_hi_q < next_newest) ? range_hi_q : next_newest;
  assign clip_older_enable = clip_wrapped && (range_hi_q >= next_oldest);
  assign clip_newer_enable = next_index_valid && (clip_newer_lo <= clip_newer_hi);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older_enable <= 1'b0;
      older_lo <= '0;
      older_hi <= '0;
      newer_enable <= 1'b0;
      newer_lo <= '0;
      newer_hi <= '0;
      scan_any <= 1'b0;
      scan_top_sb <= '0;
      scan_bottom_sb <= '0;
    end else begin
      older_enable <= clip_older_enable;
      older_lo <= clip_from_oldest;
      older_hi <= range_hi_q;
      newer_enable <= clip_newer_enable;
      newer_lo <= clip_newer_lo;
      newer_hi <= clip_newer_hi;
      scan_any <= clip_older_enable || clip_newer_enable;
      scan_top_sb <= clip_older_enable ? range_hi_q[9:4] : clip_newer_hi[9:4];
      scan_bottom_sb <= clip_newer_enable ? clip_newer_lo[9:4] : clip_from_oldest[9:4];
    end
  end

  assign scan_start = launch;

  // CHAIN HEADS FOR EACH SLICE
  logic [3:0][7:0] pick_head;
  logic [3:0]      pick_head_valid;
  logic [3:0][7:0] pick_next;
  logic [3:0]      pick_next_valid;
  logic [3:0][7:0] pick_cut;
  logic [3:0]      pick_cut_en;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      pick_cut[slice] = 8'((newest - 10'(slice)) >> 2);
      pick_cut_en[slice] = older_enable && (newest >= 10'(slice));
      pick_next[slice] = head_current[{2'(slice), link_q}];
      pick_next_valid[slice] = older_enable && newer_enable && head_current_valid[{2'(slice), link_q}];
      if (older_enable) begin
        pick_head[slice] = head_latched[{2'(slice), link_q}];
        pick_head_valid[slice] = head_latched_valid[{2'(slice), link_q}]
                                 && !(pick_cut_en[slice] && head_latched[{2'(slice), link_q}] <= pick_cut[slice]);
      end else begin
        pick_head[slice] = head_current[{2'(slice), link_q}];
        pick_head_valid[slice] = newer_enable && head_current_valid[{2'(slice), link_q}];
      end
    end
  end

  // SEARCH STATE
  logic search_report_q;
  logic search_aborted_q;
  logic abort_now;

  assign abort_now = apb_clear && search_active_q && !search_aborted_q && !end_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_active_q <= 1'b0;
      search_report_q <= 1'b0;
      search_aborted_q <= 1'b0;
    end else begin
      if (launch) begin
        search_active_q <= 1'b1;
        search_report_q <= 1'b1;
        search_aborted_q <= 1'b0;
      end else if (end_taken) begin
        search_active_q <= 1'b0;
      end
      if (apb_clear) begin
        search_report_q <= 1'b0;
      end
      if (abort_now) begin
        search_aborted_q <= 1'b1;
      end
    end
  end

  // The search fields follow the index between searches and freeze when one
  // starts, which keeps the START event off their enables.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      srch_start <= 1'b0;
      srch_abort <= 1'b0;
      srch_link_en <= 1'b0;
      srch_link <= '0;
      srch_head <= '0;
      srch_head_valid <= '0;
      srch_next_head <= '0;
      srch_next_head_valid <= '0;
      srch_cut <= '0;
      srch_cut_en <= '0;
    end else begin
      srch_start <= launch;
      srch_abort <= abort_now;
      if (!search_active_q) begin
        srch_link_en <= link_enable_q;
        srch_link <= link_q;
        srch_head <= pick_head;
        srch_head_valid <= pick_head_valid;
        srch_next_head <= pick_next;
        srch_next_head_valid <= pick_next_valid;
        srch_cut <= pick_cut;
        srch_cut_en <= pick_cut_en;
      end
    end
  end

  // SEARCH RESULT
  // The word has no reset and holds from the end beat to the next START, so
  // a core reset between the end beat and its capture in pclk leaves it
  // whole. The START edge counts as the first cycle, so the edge after it
  // loads 2.
  logic result_beat_q;
  logic result_counting_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_beat_q <= 1'b0;
      result_counting_q <= 1'b0;
    end else begin
      result_beat_q <= candidate_taken;
      if (start_wait_q[0]) begin
        result_counting_q <= 1'b1;
      end else if (end_taken) begin
        result_counting_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_wait_q[0]) begin
      result_cycles <= 16'd2;
      result_candidates <= '0;
    end else if (result_counting_q) begin
      if (result_cycles != 16'hFFFF) begin
        result_cycles <= result_cycles + 1'b1;
      end
      if (result_beat_q) begin
        result_candidates <= result_candidates + 1'b1;
      end
    end
  end

  // REPORTS TO PCLK
  logic load_active_next;
  logic search_active_next;

  assign load_active_next = load_go || (load_active_q && !load_finish && !apb_clear);
  assign search_active_next = start_go || (start_pending && !apb_clear) || (search_active_q && !end_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_done_toggle <= 1'b0;
      search_end_toggle <= 1'b0;
      status_ack_toggle <= 1'b0;
      core_idle <= 1'b0;
    end else begin
      core_idle <= !load_active_next && !search_active_next;
      if (apb_clear) begin
        load_done_toggle <= 1'b0;
        search_end_toggle <= 1'b0;
        status_ack_toggle <= 1'b0;
      end else begin
        if (load_finish) begin
          load_done_toggle <= !load_done_toggle;
        end
        if (end_taken && search_report_q) begin
          search_end_toggle <= !search_end_toggle;
        end
        if (status_request_event) begin
          status_ack_toggle <= !status_ack_toggle;
        end
      end
    end
  end

  // STATUS WORD
  // No reset, so that a core reset while pclk takes the word can't tear it.
  // It changes only on a request, which pclk sends after taking the last one.
  always_ff @(posedge clk) begin
    if (status_request_event) begin
      status_word <= {2'b0, overflow, seq_err, wrapped, index_valid, oldest, 6'b0, newest};
    end
  end

endmodule
