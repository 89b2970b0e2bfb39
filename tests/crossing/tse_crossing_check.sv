// Crossing monitor bound into tse_top: every qualified-data source holds while its transfer is in flight.
`timescale 1ns/1ps

module tse_crossing_window #(
  parameter int    WIDTH = 32,
  parameter string NAME = "crossing",
  parameter int    REPORTS = 5
) (
  input logic             enable,
  input logic             clk,          // receiving clock
  input logic             toggle,       // qualifier at the sender
  input logic [WIDTH-1:0] source,
  input logic [2:0]       chain,        // receiver's synchronizer, last stage in bit 2
  input logic             seen,         // receiver's edge-detect flop
  input logic             take,         // receiver copies the source at this edge
  input logic             busy,         // receiver goes on reading the source
  input logic             drop,         // receiver discards the transfer at this edge
  input logic             held,         // receiver in reset, so nothing is in flight
  input logic             excused,      // a change now comes from the sender's own reset
  output logic            open = 1'b0,
  output logic            hit = 1'b0    // an excused change in the open window
);

  realtime opened_at = 0.0;
  bit changed = 1'b0;
  bit taken = 1'b0;
  logic [WIDTH-1:0] last_value = '0;
  int windows = 0;
  int changes = 0;
  int torn = 0;                                 // windows taken after a change
  int dropped = 0;                              // windows with a change, never taken
  int hits = 0;
  int phantoms = 0;

  // WINDOW OPENS
  // Every change of the qualifier opens a window, a reset's included, unless the receiver's
  // synchronizer is held in reset. A change while one is open keeps the earlier start, since the
  // source must hold until both have been dealt with.
  always @(toggle) begin
    if (enable && !held) begin
      windows++;
      if (!open) begin
        open = 1'b1;
        opened_at = $realtime;
        changed = 1'b0;
        taken = 1'b0;
        hit = 1'b0;
      end
    end
  end

  // SOURCE CHANGES
  // A change in the time step that opens the window is the load of the new word.
  always @(source) begin
    if (enable && open && $realtime != opened_at) begin
      if (excused) begin
        if (!hit) hits++;
        hit = 1'b1;
      end else begin
        changes++;
        changed = 1'b1;
        if (changes <= REPORTS) begin
          if (WIDTH <= 64)
            $display("CROSSING ERROR %0t ps: %s source changed from %h to %h in a window opened at %0t ps",
                     $time, NAME, last_value, source, opened_at);
          else
            $display("CROSSING ERROR %0t ps: %s source changed in a window opened at %0t ps",
                     $time, NAME, opened_at);
        end
      end
    end
    last_value = source;
  end

  // WINDOW CLOSES
  // Sampled at the receiving edge, before it, as the receiver's own flops see it. A transfer is
  // over only when no stage of the synchronizer still holds an earlier value of the qualifier.
  logic settled;

  assign settled = chain == {3{toggle}};

  always @(posedge clk) begin
    if (enable) begin
      if (open && drop) begin
        close_window();
      end else if (open && (take || busy)) begin
        if (changed && !taken) begin
          taken = 1'b1;
          if (torn < REPORTS) $display("CROSSING ERROR %0t ps: %s taken after its source changed", $time, NAME);
        end
        if (!busy && settled) close_window();
      end else if (open && settled && seen == toggle) begin
        close_window();
      end else if (!open && take) begin
        phantoms++;
        if (phantoms <= REPORTS) $display("CROSSING ERROR %0t ps: %s taken with no transfer in flight", $time, NAME);
      end
    end
  end

  always @(posedge held) if (open) close_window();

  task automatic close_window();
    if (taken) torn++;
    else if (changed) dropped++;
    open = 1'b0;
  endtask

  function automatic int failures();
    return changes + phantoms;
  endfunction

  final begin
    $display("CROSSING %-7s %5d windows, %3d source changes in %0d of them (%0d taken, %0d dropped), %0d hit by presetn, %0d takes without a transfer",
             NAME, windows, changes, torn + dropped, torn, dropped, hits, phantoms);
  end

endmodule


module tse_crossing_check import tse_pkg::*; #(
  parameter int CONFIG_BITS = NUM_TERMS * (64 + 16 + 8 + 3 + 32 + 32) + TABLE_WORDS * 32
) (
  input logic                   clk_core,
  input logic                   pclk,
  input logic                   rst_core_n,
  input logic                   presetn,
  input logic                   core_rst_n,
  input logic                   apb_rst_n,
  input logic                   core_clear,       // core reset seen in pclk
  input logic                   apb_clear,        // presetn seen in clk_core

  // CORE TO PCLK
  input logic                   status_ack_toggle,
  input logic [31:0]            status_word,
  input logic [2:0]             status_chain,
  input logic                   status_seen,
  input logic                   status_take,
  input logic                   search_end_toggle,
  input logic [26:0]            result_word,
  input logic [2:0]             result_chain,
  input logic                   result_seen,
  input logic                   result_take,

  // PCLK TO CORE
  input logic                   load_toggle,
  input logic [CONFIG_BITS-1:0] config_word,
  input logic [2:0]             load_chain,
  input logic                   load_seen,
  input logic                   load_go,
  input logic                   load_active,
  input logic                   start_toggle,
  input logic [22:0]            start_word,
  input logic [2:0]             start_chain,
  input logic                   start_seen,
  input logic                   start_go,

  // OUTCOMES
  input logic                   load_accept,
  input logic                   start_accept,
  input logic                   load_done_event,
  input logic                   loaded,
  input logic                   cand_valid,
  input logic                   cand_ready,
  input logic [31:0]            cand_data
);

  localparam int REPORTS = 5;

  // START OF CHECKING
  // The windows are watched from the first release of both resets, once every flop is known.
  logic enable = 1'b0;
  bit core_released = 1'b0;
  bit apb_released = 1'b0;

  always @(posedge rst_core_n) core_released = 1'b1;
  always @(posedge presetn) apb_released = 1'b1;
  always @(posedge pclk) if (core_released && apb_released) enable = 1'b1;

  // CORE TO PCLK
  logic status_open, status_hit;
  logic result_open, result_hit;

  tse_crossing_window #(.WIDTH(32), .NAME("status"), .REPORTS(REPORTS)) u_status (
    .enable  (enable),
    .clk     (pclk),
    .toggle  (status_ack_toggle),
    .source  (status_word),
    .chain   (status_chain),
    .seen    (status_seen),
    .take    (status_take),
    .busy    (1'b0),
    .drop    (core_clear),
    .held    (!apb_rst_n),
    .excused (1'b0),
    .open    (status_open),
    .hit     (status_hit)
  );

  tse_crossing_window #(.WIDTH(27), .NAME("result"), .REPORTS(REPORTS)) u_result (
    .enable  (enable),
    .clk     (pclk),
    .toggle  (search_end_toggle),
    .source  (result_word),
    .chain   (result_chain),
    .seen    (result_seen),
    .take    (result_take),
    .busy    (1'b0),
    .drop    (core_clear),
    .held    (!apb_rst_n),
    .excused (1'b0),
    .open    (result_open),
    .hit     (result_hit)
  );

  // PCLK TO CORE
  // The LOAD reads the terms and the table one after another, so its window lasts until the
  // sequence ends. A change from presetn is excused here and checked by its outcome below.
  logic load_open, load_hit;
  logic start_open, start_hit;

  tse_crossing_window #(.WIDTH(CONFIG_BITS), .NAME("load"), .REPORTS(REPORTS)) u_load (
    .enable  (enable),
    .clk     (clk_core),
    .toggle  (load_toggle),
    .source  (config_word),
    .chain   (load_chain),
    .seen    (load_seen),
    .take    (load_go),
    .busy    (load_go || load_active),
    .drop    (apb_clear),
    .held    (!core_rst_n),
    .excused (!apb_rst_n),
    .open    (load_open),
    .hit     (load_hit)
  );

  tse_crossing_window #(.WIDTH(23), .NAME("start"), .REPORTS(REPORTS)) u_start (
    .enable  (enable),
    .clk     (clk_core),
    .toggle  (start_toggle),
    .source  (start_word),
    .chain   (start_chain),
    .seen    (start_seen),
    .take    (start_go),
    .busy    (1'b0),
    .drop    (apb_clear),
    .held    (!core_rst_n),
    .excused (!apb_rst_n),
    .open    (start_open),
    .hit     (start_hit)
  );

  // CANCELLED LOAD
  // After presetn has changed the configuration under a LOAD, pclk must see no report of it and
  // LOADED must stay clear until the next LOAD is accepted.
  bit load_watch = 1'b0;
  int load_reports = 0;

  always @(posedge load_hit) if (enable) load_watch = 1'b1;

  always @(posedge pclk) begin
    if (load_watch && apb_rst_n && load_accept) begin
      load_watch = 1'b0;
    end else if (load_watch && (load_done_event || loaded)) begin
      load_reports++;
      load_watch = 1'b0;
      if (load_reports <= REPORTS)
        $display("CROSSING ERROR %0t ps: a LOAD whose configuration presetn changed was reported loaded", $time);
    end
  end

  // ABORTED START
  // After presetn has changed RANGE or LINK before the core copied them, the search may end but
  // must put out no candidate.
  bit start_watch = 1'b0;
  int start_beats = 0;

  always @(posedge start_hit) if (enable) start_watch = 1'b1;

  always @(posedge clk_core) begin
    if (start_watch && cand_valid && cand_ready) begin
      if (!cand_data[31]) begin
        start_beats++;
        if (start_beats <= REPORTS)
          $display("CROSSING ERROR %0t ps: candidate %h from a START whose RANGE or LINK presetn changed",
                   $time, cand_data);
      end
      start_watch = 1'b0;
    end
  end

  always @(posedge pclk) begin
    if (start_watch && apb_rst_n && start_accept) start_watch = 1'b0;
  end

  // VERDICT
  final begin
    int failed;
    failed = u_status.failures() + u_result.failures() + u_load.failures() + u_start.failures()
           + load_reports + start_beats;
    $display("CROSSING outcomes: %0d cancelled LOADs reported, %0d candidates after a changed START",
             load_reports, start_beats);
    if (failed == 0) $display("CROSSING PASS");
    else $display("CROSSING FAIL %0d", failed);
  end

endmodule

bind tse_top tse_crossing_check u_crossing_check (
  .clk_core          (clk_core),
  .pclk              (pclk),
  .rst_core_n        (rst_core_n),
  .presetn           (presetn),
  .core_rst_n        (core_rst_n),
  .apb_rst_n         (apb_rst_n),
  .core_clear        (u_apb_regs.core_clear),
  .apb_clear         (u_search_ctrl.apb_clear),
  .status_ack_toggle (status_ack_toggle),
  .status_word       (status_word),
  .status_chain      ({u_apb_regs.u_status_ack_event.u_sync.stage_q[2], u_apb_regs.u_status_ack_event.u_sync.stage_q[1],
                       u_apb_regs.u_status_ack_event.u_sync.stage_q[0]}),
  .status_seen       (u_apb_regs.u_status_ack_event.toggle_seen_q),
  .status_take       (u_apb_regs.status_ack_event),
  .search_end_toggle (search_end_toggle),
  .result_word       ({result_cycles, result_candidates}),
  .result_chain      ({u_apb_regs.u_search_end_event.u_sync.stage_q[2], u_apb_regs.u_search_end_event.u_sync.stage_q[1],
                       u_apb_regs.u_search_end_event.u_sync.stage_q[0]}),
  .result_seen       (u_apb_regs.u_search_end_event.toggle_seen_q),
  .result_take       (u_apb_regs.search_end_event),
  .load_toggle       (load_toggle),
  .config_word       ({term_address, term_id, term_opcode, term_fields, term_win_lo, term_win_hi, table_words}),
  .load_chain        ({u_search_ctrl.u_load_event.u_sync.stage_q[2], u_search_ctrl.u_load_event.u_sync.stage_q[1],
                       u_search_ctrl.u_load_event.u_sync.stage_q[0]}),
  .load_seen         (u_search_ctrl.u_load_event.toggle_seen_q),
  .load_go           (u_search_ctrl.load_go),
  .load_active       (u_search_ctrl.load_active_q),
  .start_toggle      (start_toggle),
  .start_word        ({range_hi, range_lo, link_enable, link}),
  .start_chain       ({u_search_ctrl.u_start_event.u_sync.stage_q[2], u_search_ctrl.u_start_event.u_sync.stage_q[1],
                       u_search_ctrl.u_start_event.u_sync.stage_q[0]}),
  .start_seen        (u_search_ctrl.u_start_event.toggle_seen_q),
  .start_go          (u_search_ctrl.start_go),
  .load_accept       (u_apb_regs.load_accept),
  .start_accept      (u_apb_regs.start_accept),
  .load_done_event   (u_apb_regs.load_done_event),
  .loaded            (u_apb_regs.loaded_q),
  .cand_valid        (cand_valid),
  .cand_ready        (cand_ready),
  .cand_data         (cand_data)
);
