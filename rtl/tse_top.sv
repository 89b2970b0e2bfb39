// Nagaland-TSE top level: the spine and four search slices.
module tse_top import tse_pkg::*; (
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   pclk,
  input  logic                   presetn,

  // CAPTURE
  input  logic                   rec_tvalid,
  input  logic [127:0]           rec_tdata,
  input  logic                   bc_valid,
  input  logic [9:0]             bc_block,
  input  logic [287:0]           cap_in,
  output logic [287:0]           cap_out,

  // CANDIDATE STREAM
  output logic                   cand_valid,
  output logic [31:0]            cand_data,
  input  logic                   cand_ready,

  // APB3
  input  logic                   apb_sel,
  input  logic                   apb_enable,
  input  logic                   apb_write,
  input  logic [11:0]            apb_addr,
  input  logic [31:0]            apb_wdata,
  output logic [31:0]            apb_rdata,
  output logic                   apb_ready,
  output logic                   apb_slverr,

  // TEST
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  tse_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  tse_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // CAPTURE BUS
  tse_cap_pipe u_cap_pipe (
    .clk     (clk_core),
    .cap_in  (cap_in),
    .cap_out (cap_out)
  );

  // RECORD HASHER
  logic         record_valid;
  logic [127:0] record_bitmap;
  logic [3:0]   record_link;
  logic [31:0]  record_timestamp;
  logic         close_valid;
  logic [9:0]   close_block;

  tse_rec_hasher u_rec_hasher (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .rec_tvalid       (rec_tvalid),
    .rec_tdata        (rec_tdata),
    .bc_valid         (bc_valid),
    .bc_block         (bc_block),
    .record_valid     (record_valid),
    .record_bitmap    (record_bitmap),
    .record_link      (record_link),
    .record_timestamp (record_timestamp),
    .close_valid      (close_valid),
    .close_block      (close_block)
  );

  // SUMMARY BUILDER
  logic [3:0]       sum_valid;
  logic [1:0]       sum_sram;
  logic [7:0]       sum_index;
  logic [63:0]      sum_data;
  logic             sb_write;
  logic [5:0]       sb_write_index;
  logic [127:0]     sb_write_data;
  logic [9:0]       newest;
  logic [9:0]       oldest;
  logic             index_valid;
  logic [9:0]       next_newest;
  logic [9:0]       next_oldest;
  logic             next_index_valid;
  logic             seq_err;
  logic             overflow;
  logic             force_valid;
  logic [5:0]       force_superblock;
  logic [15:0][7:0] head_current;
  logic [15:0]      head_current_valid;
  logic [15:0][7:0] head_latched;
  logic [15:0]      head_latched_valid;

  tse_sum_builder u_sum_builder (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .record_valid       (record_valid),
    .record_bitmap      (record_bitmap),
    .record_link        (record_link),
    .record_timestamp   (record_timestamp),
    .close_valid        (close_valid),
    .close_block        (close_block),
    .sum_valid          (sum_valid),
    .sum_sram           (sum_sram),
    .sum_index          (sum_index),
    .sum_data           (sum_data),
    .sb_write           (sb_write),
    .sb_write_index     (sb_write_index),
    .sb_write_data      (sb_write_data),
    .newest             (newest),
    .oldest             (oldest),
    .index_valid        (index_valid),
    .next_newest        (next_newest),
    .next_oldest        (next_oldest),
    .next_index_valid   (next_index_valid),
    .seq_err            (seq_err),
    .overflow           (overflow),
    .force_valid        (force_valid),
    .force_superblock   (force_superblock),
    .head_current       (head_current),
    .head_current_valid (head_current_valid),
    .head_latched       (head_latched),
    .head_latched_valid (head_latched_valid)
  );

  // APB REGISTERS
  logic [NUM_TERMS-1:0][63:0]   term_address;
  logic [NUM_TERMS-1:0][15:0]   term_id;
  logic [NUM_TERMS-1:0][7:0]    term_opcode;
  logic [NUM_TERMS-1:0][2:0]    term_fields;
  logic [NUM_TERMS-1:0][31:0]   term_win_lo;
  logic [NUM_TERMS-1:0][31:0]   term_win_hi;
  logic [TABLE_WORDS-1:0][31:0] table_words;
  logic [9:0]                   range_lo;
  logic [9:0]                   range_hi;
  logic [1:0]                   link;
  logic                         link_enable;
  logic                         load_toggle;
  logic                         start_toggle;
  logic                         status_request_toggle;
  logic                         load_done_toggle;
  logic                         search_end_toggle;
  logic                         status_ack_toggle;
  logic [31:0]                  status_word;
  logic                         core_idle;
  logic [10:0]                  result_candidates;
  logic [15:0]                  result_cycles;

  tse_apb_regs u_apb_regs (
    .pclk                  (pclk),
    .rst_n                 (apb_rst_n),
    .scan_en               (scan_en),
    .rst_core_n            (rst_core_n),
    .apb_sel               (apb_sel),
    .apb_enable            (apb_enable),
    .apb_write             (apb_write),
    .apb_addr              (apb_addr),
    .apb_wdata             (apb_wdata),
    .apb_rdata             (apb_rdata),
    .apb_ready             (apb_ready),
    .apb_slverr            (apb_slverr),
    .term_address          (term_address),
    .term_id               (term_id),
    .term_opcode           (term_opcode),
    .term_fields           (term_fields),
    .term_win_lo           (term_win_lo),
    .term_win_hi           (term_win_hi),
    .table_words           (table_words),
    .range_lo              (range_lo),
    .range_hi              (range_hi),
    .link                  (link),
    .link_enable           (link_enable),
    .load_toggle           (load_toggle),
    .start_toggle          (start_toggle),
    .status_request_toggle (status_request_toggle),
    .load_done_toggle      (load_done_toggle),
    .search_end_toggle     (search_end_toggle),
    .status_ack_toggle     (status_ack_toggle),
    .status_word           (status_word),
    .core_idle             (core_idle),
    .result_candidates     (result_candidates),
    .result_cycles         (result_cycles)
  );

  // SEARCH CONTROLLER
  logic                       cfg_valid;
  logic [7:0]                 cfg_addr;
  logic [31:0]                cfg_data;
  logic                       srch_start;
  logic                       srch_abort;
  logic                       srch_link_en;
  logic [1:0]                 srch_link;
  logic [3:0][7:0]            srch_head;
  logic [3:0]                 srch_head_valid;
  logic [3:0][7:0]            srch_next_head;
  logic [3:0]                 srch_next_head_valid;
  logic [3:0][7:0]            srch_cut;
  logic [3:0]                 srch_cut_en;
  logic                       scan_start;
  logic                       scan_any;
  logic [5:0]                 scan_top_sb;
  logic [5:0]                 scan_bottom_sb;
  logic                       older_enable;
  logic [9:0]                 older_lo;
  logic [9:0]                 older_hi;
  logic                       newer_enable;
  logic [9:0]                 newer_lo;
  logic [9:0]                 newer_hi;
  logic [NUM_TERMS-1:0][127:0] term_masks;
  logic [TABLE_SIZE-1:0]      survive;
  logic                       end_taken;
  logic                       candidate_taken;

  tse_search_ctrl u_search_ctrl (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .presetn               (presetn),
    .term_address          (term_address),
    .term_id               (term_id),
    .term_opcode           (term_opcode),
    .term_fields           (term_fields),
    .term_win_lo           (term_win_lo),
    .term_win_hi           (term_win_hi),
    .table_words           (table_words),
    .range_lo              (range_lo),
    .range_hi              (range_hi),
    .link                  (link),
    .link_enable           (link_enable),
    .load_toggle           (load_toggle),
    .start_toggle          (start_toggle),
    .status_request_toggle (status_request_toggle),
    .load_done_toggle      (load_done_toggle),
    .search_end_toggle     (search_end_toggle),
    .status_ack_toggle     (status_ack_toggle),
    .status_word           (status_word),
    .core_idle             (core_idle),
    .newest                (newest),
    .oldest                (oldest),
    .index_valid           (index_valid),
    .next_newest           (next_newest),
    .next_oldest           (next_oldest),
    .next_index_valid      (next_index_valid),
    .seq_err               (seq_err),
    .overflow              (overflow),
    .head_current          (head_current),
    .head_current_valid    (head_current_valid),
    .head_latched          (head_latched),
    .head_latched_valid    (head_latched_valid),
    .cfg_valid             (cfg_valid),
    .cfg_addr              (cfg_addr),
    .cfg_data              (cfg_data),
    .srch_start            (srch_start),
    .srch_abort            (srch_abort),
    .srch_link_en          (srch_link_en),
    .srch_link             (srch_link),
    .srch_head             (srch_head),
    .srch_head_valid       (srch_head_valid),
    .srch_next_head        (srch_next_head),
    .srch_next_head_valid  (srch_next_head_valid),
    .srch_cut              (srch_cut),
    .srch_cut_en           (srch_cut_en),
    .scan_start            (scan_start),
    .scan_any              (scan_any),
    .scan_top_sb           (scan_top_sb),
    .scan_bottom_sb        (scan_bottom_sb),
    .older_enable          (older_enable),
    .older_lo              (older_lo),
    .older_hi              (older_hi),
    .newer_enable          (newer_enable),
    .newer_lo              (newer_lo),
    .newer_hi              (newer_hi),
    .term_masks            (term_masks),
    .survive               (survive),
    .end_taken             (end_taken),
    .candidate_taken       (candidate_taken),
    .result_candidates     (result_candidates),
    .result_cycles         (result_cycles)
  );

  // LEVEL-1 SCAN AND SUPERBLOCK SRAMS
  logic             sram_enable;
  logic             sram_write;
  logic [5:0]       sram_address;
  logic [127:0]     sram_write_data;
  logic [127:0]     sram_read_data;
  logic [3:0]       sv_ready;
  logic             sv_valid;
  logic [5:0]       sv_sb;
  logic [3:0][3:0]  sv_mask;
  logic             sv_last;

  tse_l1_scan u_l1_scan (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .start            (scan_start),
    .any              (scan_any),
    .top_sb           (scan_top_sb),
    .bottom_sb        (scan_bottom_sb),
    .older_enable     (older_enable),
    .older_lo         (older_lo),
    .older_hi         (older_hi),
    .newer_enable     (newer_enable),
    .newer_lo         (newer_lo),
    .newer_hi         (newer_hi),
    .abort            (srch_abort),
    .term_masks       (term_masks),
    .survive          (survive),
    .force_valid      (force_valid),
    .force_superblock (force_superblock),
    .sb_write         (sb_write),
    .sb_write_index   (sb_write_index),
    .sb_write_data    (sb_write_data),
    .sram_enable      (sram_enable),
    .sram_write       (sram_write),
    .sram_address     (sram_address),
    .sram_write_data  (sram_write_data),
    .sram_read_data   (sram_read_data),
    .sv_ready         (sv_ready),
    .sv_valid         (sv_valid),
    .sv_sb            (sv_sb),
    .sv_mask          (sv_mask),
    .sv_last          (sv_last)
  );

  tse_sram_64x64 u_sb_lo (
    .clk        (clk_core),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data[63:0]),
    .read_data  (sram_read_data[63:0])
  );

  tse_sram_64x64 u_sb_hi (
    .clk        (clk_core),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data[127:64]),
    .read_data  (sram_read_data[127:64])
  );

  // MERGER
  logic [3:0]                res_valid;
  logic [3:0]                res_ready;
  logic [3:0][7:0]           res_index;
  logic [3:0][NUM_TERMS-1:0] res_hits;
  logic [3:0]                res_done;
  logic [3:0]                res_last;

  tse_merger u_merger (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .abort      (srch_abort),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_index  (res_index),
    .res_hits   (res_hits),
    .res_done   (res_done),
    .res_last   (res_last),
    .cand_valid (cand_valid),
    .cand_data  (cand_data),
    .cand_ready      (cand_ready),
    .end_taken       (end_taken),
    .candidate_taken (candidate_taken)
  );

  // SLICES
  // Slice s holds blocks n with n mod 4 = s. Its scan chains pass straight
  // through to the top-level scan ports, and the top's own chains are
  // stitched in the layout.
  logic unused_scan_in;

  assign scan_out[TOP_CHAINS-1:0] = '0;
  assign unused_scan_in = ^scan_in[TOP_CHAINS-1:0];

  tse_slice u_slice0 (
    .clk_core             (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[TOP_CHAINS + 0 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out             (scan_out[TOP_CHAINS + 0 * SLICE_CHAINS +: SLICE_CHAINS]),
    .sum_valid            (sum_valid[0]),
    .sum_sram             (sum_sram),
    .sum_index            (sum_index),
    .sum_data             (sum_data),
    .cfg_valid            (cfg_valid),
    .cfg_addr             (cfg_addr),
    .cfg_data             (cfg_data),
    .srch_start           (srch_start),
    .srch_abort           (srch_abort),
    .srch_link_en         (srch_link_en),
    .srch_link            (srch_link),
    .srch_head            (srch_head[0]),
    .srch_head_valid      (srch_head_valid[0]),
    .srch_next_head       (srch_next_head[0]),
    .srch_next_head_valid (srch_next_head_valid[0]),
    .srch_cut             (srch_cut[0]),
    .srch_cut_en          (srch_cut_en[0]),
    .sv_valid             (sv_valid),
    .sv_ready             (sv_ready[0]),
    .sv_sb                (sv_sb),
    .sv_mask              (sv_mask[0]),
    .sv_last              (sv_last),
    .res_valid            (res_valid[0]),
    .res_ready            (res_ready[0]),
    .res_index            (res_index[0]),
    .res_hits             (res_hits[0]),
    .res_done             (res_done[0]),
    .res_last             (res_last[0])
  );

  tse_slice u_slice1 (
    .clk_core             (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[TOP_CHAINS + 1 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out             (scan_out[TOP_CHAINS + 1 * SLICE_CHAINS +: SLICE_CHAINS]),
    .sum_valid            (sum_valid[1]),
    .sum_sram             (sum_sram),
    .sum_index            (sum_index),
    .sum_data             (sum_data),
    .cfg_valid            (cfg_valid),
    .cfg_addr             (cfg_addr),
    .cfg_data             (cfg_data),
    .srch_start           (srch_start),
    .srch_abort           (srch_abort),
    .srch_link_en         (srch_link_en),
    .srch_link            (srch_link),
    .srch_head            (srch_head[1]),
    .srch_head_valid      (srch_head_valid[1]),
    .srch_next_head       (srch_next_head[1]),
    .srch_next_head_valid (srch_next_head_valid[1]),
    .srch_cut             (srch_cut[1]),
    .srch_cut_en          (srch_cut_en[1]),
    .sv_valid             (sv_valid),
    .sv_ready             (sv_ready[1]),
    .sv_sb                (sv_sb),
    .sv_mask              (sv_mask[1]),
    .sv_last              (sv_last),
    .res_valid            (res_valid[1]),
    .res_ready            (res_ready[1]),
    .res_index            (res_index[1]),
    .res_hits             (res_hits[1]),
    .res_done             (res_done[1]),
    .res_last             (res_last[1])
  );

  tse_slice u_slice2 (
    .clk_core             (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[TOP_CHAINS + 2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out             (scan_out[TOP_CHAINS + 2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .sum_valid            (sum_valid[2]),
    .sum_sram             (sum_sram),
    .sum_index            (sum_index),
    .sum_data             (sum_data),
    .cfg_valid            (cfg_valid),
    .cfg_addr             (cfg_addr),
    .cfg_data             (cfg_data),
    .srch_start           (srch_start),
    .srch_abort           (srch_abort),
    .srch_link_en         (srch_link_en),
    .srch_link            (srch_link),
    .srch_head            (srch_head[2]),
    .srch_head_valid      (srch_head_valid[2]),
    .srch_next_head       (srch_next_head[2]),
    .srch_next_head_valid (srch_next_head_valid[2]),
    .srch_cut             (srch_cut[2]),
    .srch_cut_en          (srch_cut_en[2]),
    .sv_valid             (sv_valid),
    .sv_ready             (sv_ready[2]),
    .sv_sb                (sv_sb),
    .sv_mask              (sv_mask[2]),
    .sv_last              (sv_last),
    .res_valid            (res_valid[2]),
    .res_ready            (res_ready[2]),
    .res_index            (res_index[2]),
    .res_hits             (res_hits[2]),
    .res_done             (res_done[2]),
    .res_last             (res_last[2])
  );

  tse_slice u_slice3 (
    .clk_core             (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[TOP_CHAINS + 3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out             (scan_out[TOP_CHAINS + 3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .sum_valid            (sum_valid[3]),
    .sum_sram             (sum_sram),
    .sum_index            (sum_index),
    .sum_data             (sum_data),
    .cfg_valid            (cfg_valid),
    .cfg_addr             (cfg_addr),
    .cfg_data             (cfg_data),
    .srch_start           (srch_start),
    .srch_abort           (srch_abort),
    .srch_link_en         (srch_link_en),
    .srch_link            (srch_link),
    .srch_head            (srch_head[3]),
    .srch_head_valid      (srch_head_valid[3]),
    .srch_next_head       (srch_next_head[3]),
    .srch_next_head_valid (srch_next_head_valid[3]),
    .srch_cut             (srch_cut[3]),
    .srch_cut_en          (srch_cut_en[3]),
    .sv_valid             (sv_valid),
    .sv_ready             (sv_ready[3]),
    .sv_sb                (sv_sb),
    .sv_mask              (sv_mask[3]),
    .sv_last              (sv_last),
    .res_valid            (res_valid[3]),
    .res_ready            (res_ready[3]),
    .res_index            (res_index[3]),
    .res_hits             (res_hits[3]),
    .res_done             (res_done[3]),
    .res_last             (res_last[3])
  );

endmodule
