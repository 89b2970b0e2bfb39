// Self-checking top-level testbench that plays a generated case against tse_top.
`timescale 1ns/1ps

// Delays taken from the case and the plusargs are never zero at run time.
/* verilator lint_off ZERODLY */

module tse_top_tb;
  import tse_pkg::*;

  localparam int DEPTH = 65536;
  localparam longint SYNC_EDGES = 3;                // START toggle synchronizer, outside the search count
  localparam string CASE_FOLDER = "tests/cases/";   // from the repository root

  // OPERATIONS
  localparam logic [7:0] OP_END        = 8'h00;
  localparam logic [7:0] OP_WRITE      = 8'h01;
  localparam logic [7:0] OP_READ       = 8'h02;
  localparam logic [7:0] OP_POLL       = 8'h03;
  localparam logic [7:0] OP_IDLE       = 8'h04;
  localparam logic [7:0] OP_SIGNAL     = 8'h06;
  localparam logic [7:0] OP_WAIT       = 8'h07;
  localparam logic [7:0] OP_READY      = 8'h08;
  localparam logic [7:0] OP_ARM        = 8'h09;
  localparam logic [7:0] OP_EXPECT     = 8'h0A;
  localparam logic [7:0] OP_WAIT_END   = 8'h0B;
  localparam logic [7:0] OP_WAIT_VALID = 8'h0C;
  localparam logic [7:0] OP_RESET      = 8'h0D;
  localparam logic [7:0] OP_RESET_WAIT = 8'h0E;
  localparam logic [7:0] OP_FIGURE     = 8'h0F;
  localparam logic [7:0] OP_BEATS      = 8'h10;
  localparam logic [7:0] OP_TEST_MODE  = 8'h11;
  localparam logic [7:0] OP_APB_FIRST  = 8'h12;   // APB reset, then a write from the first edge after it
  localparam logic [7:0] OP_RESULT     = 8'h13;
  localparam logic [7:0] OP_STATE      = 8'h14;   // a CAPTURE word that OP_WATCH may read
  localparam logic [7:0] OP_WATCH      = 8'h15;
  localparam logic [7:0] OP_EDGE_SIDES = 8'h16;   // fails unless the end report reads reached both sides
  localparam logic [7:0] OP_CYCLE      = 8'h20;
  localparam logic [7:0] OP_JUNK       = 8'h21;
  localparam logic [7:0] OP_CORE_FIRST = 8'h22;   // a cycle held over the release of rst_core_n
  localparam logic [7:0] OP_HEADER     = 8'hFF;

  localparam logic [1:0] ARM_ABORT = 2'b01;          // end beat must carry bit 30
  localparam logic [1:0] ARM_MAYBE = 2'b10;          // command may have been lost to a reset

  // MEASURED SEARCHES
  localparam logic [31:0] FIGURE_SEARCH = 32'd0;     // full search of the workload
  localparam logic [31:0] FIGURE_LINKED = 32'd1;     // the same along a link that every block carries
  localparam logic [31:0] FIGURE_PRUNED = 32'd2;     // level 1 rejects every superblock
  localparam logic [31:0] FIGURE_PRUNED_LINKED = 32'd3;

  // CLOCKS
  real core_period = 7.5;
  real apb_period = 20.0;
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  event core_pre;
  event apb_pre;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0 - 0.1);
      -> core_pre;
      #0.1 clk_core = 1'b1;
      #(core_period / 2.0) clk_core = 1'b0;
    end
  end

  // The APB clock starts 2.5 ns late, which keeps its rising edges at least 1.25 ns away from those
  // of clk_core at 7.5 ns.
  initial begin
    #2.5;
    forever begin
      #(apb_period / 2.0 - 0.1);
      -> apb_pre;
      #0.1 pclk = 1'b1;
      #(apb_period / 2.0) pclk = 1'b0;
    end
  end

  // DESIGN
  logic                   rst_core_n = 1'b1;
  logic                   presetn = 1'b1;
  logic                   rec_tvalid = 1'b0;
  logic [127:0]           rec_tdata = '0;
  logic                   bc_valid = 1'b0;
  logic [9:0]             bc_block = '0;
  logic [287:0]           cap_in = '0;
  logic [287:0]           cap_out;
  logic                   cand_valid;
  logic [31:0]            cand_data;
  logic                   cand_ready = 1'b0;
  logic                   apb_sel = 1'b0;
  logic                   apb_enable = 1'b0;
  logic                   apb_write = 1'b0;
  logic [11:0]            apb_addr = '0;
  logic [31:0]            apb_wdata = '0;
  logic [31:0]            apb_rdata;
  logic                   apb_ready;
  logic                   apb_slverr;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   test_mode = 1'b0;

  tse_top dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .rec_tvalid (rec_tvalid),
    .rec_tdata  (rec_tdata),
    .bc_valid   (bc_valid),
    .bc_block   (bc_block),
    .cap_in     (cap_in),
    .cap_out    (cap_out),
    .cand_valid (cand_valid),
    .cand_data  (cand_data),
    .cand_ready (cand_ready),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .scan_in    ({SCAN_CHAINS{1'b0}}),
    .scan_out   (scan_out)
  );

  // ERRORS
  int errors = 0;
  bit started = 1'b0;                               // first reset applied and released
  int max_errors = 10;
  bit finished = 1'b0;
  string test_name = "";

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR %0t ps: %s", $time, message);
    if (errors >= max_errors) begin
      finished = 1'b1;
      $finish;
    end
  endtask

  final begin
    if (finished && errors == 0) $display("BENCH PASS");
    else if (!finished) $display("BENCH FAIL simulation ended early");
    else $display("BENCH FAIL %0d errors", errors);
  end

  // PROGRAMS
  logic [199:0] ctl_prog [DEPTH];
  logic [199:0] cap_prog [DEPTH];
  bit flags [256];
  bit capture_done = 1'b0;

  function automatic logic [7:0] op_of(input logic [199:0] word);
    return word[199:192];
  endfunction

  function automatic logic [31:0] a_of(input logic [199:0] word);
    return word[191:160];
  endfunction

  function automatic logic [31:0] b_of(input logic [199:0] word);
    return word[159:128];
  endfunction

  function automatic logic [127:0] c_of(input logic [199:0] word);
    return word[127:0];
  endfunction

  function automatic logic [127:0] random128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // CORE EDGE COUNT, CAPTURE BUS AND CANDIDATE MONITOR
  longint core_edge = 0;
  longint first_cap_edge = 0;
  logic [287:0] cap_history [4];
  bit core_reset_since = 1'b0;
  int core_released_edges = 0;
  logic prev_valid = 1'b0;
  logic prev_ready = 1'b0;
  logic [31:0] prev_data = '0;

  int ready_mode = 1;
  int ready_chance = 256;

  bit armed = 1'b0;
  bit ended = 1'b1;
  logic [1:0] arm_flags = '0;
  int search_number = 0;
  int last_block = 1024;
  int beats = 0;
  logic [31:0] options [1024];
  bit seen [1024];
  longint start_edge = 0;
  real start_ns = 0.0;
  longint end_edge = 0;
  real end_ns = 0.0;
  bit marked = 1'b0;

  always @(negedge rst_core_n) begin
    core_reset_since = 1'b1;
    if (armed && !ended) armed = 1'b0;
  end

  always @(negedge clk_core) begin
    logic [287:0] value;
    value = {random128(), random128(), $urandom};
    cap_in = value;
    cap_history[2'(core_edge + 1)] = value;
    if (first_cap_edge == 0) first_cap_edge = core_edge + 1;
    case (ready_mode)
      0: cand_ready = 1'b0;
      1: cand_ready = 1'b1;
      default: cand_ready = ($urandom % 256) < ready_chance;
    endcase
  end

  // SEARCH RESULT
  // The word is predicted from the edges seen here. The end beat leaves it pending until the case
  // reads RESULT with BUSY clear, the next START is accepted, or a reset decides it.
  localparam logic [11:0] ADDR_RESULT = 12'h01C;
  localparam logic [11:0] ADDR_CMD = 12'h008;
  localparam longint START_TAKEN_EDGES = 4;          // three synchronizer stages and the edge detect
  localparam longint CYCLES_LIMIT = 65535;
  localparam int TAKE_EDGES = 2;                     // a core reset from this pclk edge on keeps the word

  logic [31:0] result_word = '0;                    // last word reported to pclk
  logic [31:0] result_pending = '0;
  bit result_waiting = 1'b0;
  bit result_reportable = 1'b0;
  longint result_start_edge = 0;
  int edges_after_end = 0;
  int late_resets [6] = '{0, 0, 0, 0, 0, 0};         // core resets after an end beat, by pclk edges
  int late_taken = 0;

  task automatic result_start(input longint setup_edge);
    if (result_waiting) begin
      result_word = result_pending;
      result_waiting = 1'b0;
    end
    result_start_edge = setup_edge + START_TAKEN_EDGES;
    result_reportable = 1'b1;
    report_open = 1'b0;
  endtask

  task automatic result_end(input longint edge_number, input int candidates);
    longint cycles;
    cycles = edge_number - result_start_edge + 1;
    if (cycles > CYCLES_LIMIT) cycles = CYCLES_LIMIT;
    result_pending = {16'(cycles), 5'b0, 11'(candidates)};
    result_waiting = 1'b1;
    edges_after_end = 0;
  endtask

  always @(posedge pclk) if (result_waiting) edges_after_end++;

  always @(negedge rst_core_n) begin
    if (result_waiting) begin
      late_resets[edges_after_end < 5 ? edges_after_end : 5]++;
      if (edges_after_end >= TAKE_EDGES) begin
        result_word = result_pending;
        late_taken++;
      end
      result_waiting = 1'b0;
    end
    result_reportable = 1'b0;
  end

  always @(negedge presetn) begin
    result_word = '0;
    result_waiting = 1'b0;
    result_reportable = 1'b0;
  end

  // END REPORT EDGE
  // Edges are pclk rising edges counted from the clk_core edge that takes a reported end beat. A
  // read returns the registers as they stood at the edge that sampled its setup phase, the edge at
  // which a write takes effect. BUSY, LOCKED and RESULT change on edge 4, or 5 if the synchronizer
  // resolves late, so a read whose access phase ends on edges 1 to 5 must show the old state and
  // one that ends on edge 7 or later the new state. The window closes at either reset and at an
  // accepted LOAD or START.
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam longint OLD_LAST_EDGE = 5;
  localparam longint NEW_FIRST_EDGE = 7;
  localparam int EDGE_BINS = 8;                      // edges 1 to 7, then later

  longint apb_edges = 0;
  bit report_open = 1'b0;
  longint report_base = 0;
  logic [31:0] report_old = '0;
  logic [31:0] report_new = '0;
  bit report_locked = 1'b0;                          // LOCKED before the change
  bit lock_held = 1'b0;                              // a LOAD accepted since the last end or reset
  int busy_old_reads = 0;
  int busy_new_reads = 0;
  int result_old_reads = 0;
  int result_new_reads = 0;
  int status_edge_reads [EDGE_BINS];
  int result_edge_reads [EDGE_BINS];

  always @(posedge pclk) apb_edges++;

  always @(negedge rst_core_n) begin
    report_open = 1'b0;
    lock_held = 1'b0;
  end

  always @(negedge presetn) begin
    report_open = 1'b0;
    lock_held = 1'b0;
  end

  task automatic report_clear();
    busy_old_reads = 0;
    busy_new_reads = 0;
    result_old_reads = 0;
    result_new_reads = 0;
    foreach (status_edge_reads[i]) status_edge_reads[i] = 0;
    foreach (result_edge_reads[i]) result_edge_reads[i] = 0;
  endtask

  task automatic report_open_at_end();
    report_old = result_word;
    report_new = result_pending;
    report_locked = lock_held;
    lock_held = 1'b0;
    report_base = apb_edges;
    report_open = 1'b1;
  endtask

  // Called 0.1 ns before the edge that ends the access phase, which is not yet counted.
  task automatic report_judge(input logic [11:0] address, input logic [31:0] rdata);
    longint edge_number;
    int bin;
    string where;
    if (!report_open) return;
    edge_number = apb_edges + 1 - report_base;
    bin = edge_number < EDGE_BINS ? int'(edge_number) - 1 : EDGE_BINS - 1;
    where = $sformatf("search %0d, read ending on pclk edge %0d after the end beat", search_number, edge_number);

    if (address[11:2] == ADDR_STATUS[11:2]) begin
      status_edge_reads[bin]++;
      if (edge_number <= OLD_LAST_EDGE) begin
        busy_old_reads++;
        if (rdata[4:3] !== {report_locked, 1'b1})
          fail($sformatf("%s: STATUS %h, expected BUSY 1 and LOCKED %b still", where, rdata, report_locked));
      end else if (edge_number >= NEW_FIRST_EDGE) begin
        busy_new_reads++;
        if (rdata[4:3] !== 2'b00)
          fail($sformatf("%s: STATUS %h, expected BUSY 0 and LOCKED 0", where, rdata));
      end else if (rdata[4:3] !== {report_locked, 1'b1} && rdata[4:3] !== 2'b00) begin
        fail($sformatf("%s: STATUS %h shows BUSY and LOCKED from different states", where, rdata));
      end
    end

    // A word that equals the previous one tells nothing about the edge.
    if (address[11:2] == ADDR_RESULT[11:2] && report_old !== report_new) begin
      result_edge_reads[bin]++;
      if (edge_number <= OLD_LAST_EDGE) begin
        result_old_reads++;
        if (rdata !== report_old) fail($sformatf("%s: RESULT %h, expected the old %h", where, rdata, report_old));
      end else if (edge_number >= NEW_FIRST_EDGE) begin
        result_new_reads++;
        if (rdata !== report_new) fail($sformatf("%s: RESULT %h, expected the new %h", where, rdata, report_new));
      end else if (rdata !== report_old && rdata !== report_new) begin
        fail($sformatf("%s: RESULT %h is neither %h nor %h", where, rdata, report_old, report_new));
      end
    end
  endtask

  task automatic report_print();
    string status_line = "";
    string result_line = "";
    for (int i = 0; i < EDGE_BINS; i++) begin
      status_line = {status_line, $sformatf(" %0d", status_edge_reads[i])};
      result_line = {result_line, $sformatf(" %0d", result_edge_reads[i])};
    end
    $display("END REPORT STATUS reads by edge 1 to 7 and later:%s, BUSY old %0d new %0d", status_line,
             busy_old_reads, busy_new_reads);
    $display("END REPORT RESULT reads by edge 1 to 7 and later:%s, RESULT old %0d new %0d", result_line,
             result_old_reads, result_new_reads);
  endtask

  // Bit 0 asks for BUSY on both sides, bit 1 for RESULT, and bit 2 for reads of both registers on
  // the last old edge and the first new edge, where a change one edge early or late shows.
  task automatic report_sides(input int line, input logic [2:0] wanted);
    if (wanted[0] && (busy_old_reads == 0 || busy_new_reads == 0))
      fail($sformatf("line %0d: BUSY judged %0d times before its change and %0d after", line, busy_old_reads,
                     busy_new_reads));
    if (wanted[1] && (result_old_reads == 0 || result_new_reads == 0))
      fail($sformatf("line %0d: RESULT judged %0d times before its change and %0d after", line,
                     result_old_reads, result_new_reads));
    if (wanted[2] && (status_edge_reads[OLD_LAST_EDGE - 1] == 0 || status_edge_reads[NEW_FIRST_EDGE - 1] == 0
                      || result_edge_reads[OLD_LAST_EDGE - 1] == 0 || result_edge_reads[NEW_FIRST_EDGE - 1] == 0))
      fail($sformatf("line %0d: STATUS or RESULT never read on edges %0d and %0d", line, OLD_LAST_EDGE,
                     NEW_FIRST_EDGE));
  endtask

  task automatic check_completeness();
    int missing = 0;
    for (int b = 0; b < 1024; b++) begin
      if (options[b][10] && options[b][26] && !seen[b]) begin
        missing++;
        if (missing <= 4) fail($sformatf("search %0d: block %0d with hits %h was not returned",
                                         search_number, b, options[b][9:0]));
      end
    end
    if (missing > 4) fail($sformatf("search %0d: %0d blocks missing in all", search_number, missing));
  endtask

  task automatic take_beat(input logic [31:0] data);
    int block;
    logic [9:0] hits;
    if (!armed || ended) begin
      fail($sformatf("beat %h with no search running", data));
      return;
    end
    if (data[31]) begin
      if (data[29:0] != '0) fail($sformatf("search %0d: end beat %h has stray bits", search_number, data));
      if ((arm_flags & ARM_ABORT) != 0 && !data[30])
        fail($sformatf("search %0d: end beat without the abort bit", search_number));
      if (arm_flags == '0 && data[30])
        fail($sformatf("search %0d: end beat reports an abort", search_number));
      if (!data[30]) check_completeness();
      ended = 1'b1;
      end_edge = core_edge;
      end_ns = $realtime + 0.1;
      if (result_reportable) begin
        result_end(end_edge, beats);
        report_open_at_end();
      end
      result_reportable = 1'b0;
      return;
    end
    block = int'(data[9:0]);
    hits = data[19:10];
    beats++;
    if (data[30:20] != '0) fail($sformatf("search %0d: candidate %h has stray bits", search_number, data));
    if (block >= last_block)
      fail($sformatf("search %0d: block %0d after block %0d", search_number, block, last_block));
    last_block = block;
    if (options[block][10] && options[block][9:0] == hits) seen[block] = 1'b1;
    else if (options[block][26] && options[block][25:16] == hits) seen[block] = 1'b1;
    else fail($sformatf("search %0d: unexpected candidate block %0d hits %h (options %h)",
                        search_number, block, hits, options[block]));
  endtask

  always @(core_pre) begin
    core_edge++;
    core_released_edges = rst_core_n ? core_released_edges + 1 : 0;

    if (first_cap_edge != 0 && core_edge >= first_cap_edge + 2) begin
      if (cap_out !== cap_history[2'(core_edge - 2)])
        fail($sformatf("cap_out %h, expected %h", cap_out, cap_history[2'(core_edge - 2)]));
    end

    // scan_out is tied low in the RTL but follows the last flop of each chain in a netlist, so only a
    // known level is required.
    if (started && $isunknown(scan_out)) fail("scan_out is unknown");

    if (started && !rst_core_n && cand_valid !== 1'b0) fail("cand_valid high while the core is in reset");

    if (started && !core_reset_since && rst_core_n && prev_valid && !prev_ready) begin
      if (cand_valid !== 1'b1) fail($sformatf("cand_valid fell before beat %h was taken", prev_data));
      else if (cand_data !== prev_data)
        fail($sformatf("cand_data changed from %h to %h before it was taken", prev_data, cand_data));
    end

    if (started && rst_core_n && cand_valid === 1'b1 && cand_ready) take_beat(cand_data);
    else if (started && rst_core_n && cand_valid !== 1'b0 && cand_valid !== 1'b1) fail("cand_valid unknown");

    prev_valid = cand_valid === 1'b1;
    prev_ready = cand_ready;
    prev_data = cand_data;
    core_reset_since = !rst_core_n;
  end

  // APB
  bit apb_reset_since = 1'b0;

  always @(negedge presetn) apb_reset_since = 1'b1;

  always @(apb_pre) begin
    if (started && presetn && !apb_reset_since && !(apb_sel && apb_enable) && apb_ready !== 1'b0)
      fail("apb_ready high outside an access phase");
    apb_reset_since = !presetn;
  end

  task automatic apb_release();
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = $urandom % 2 == 1;
    apb_addr = 12'($urandom);
    apb_wdata = $urandom;
  endtask

  // With release_reset set, presetn rises 1 ns after the setup phase is driven, so the setup phase is
  // sampled at the first pclk edge after the release.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input bit checked, input bit mark, input bit release_reset,
                              output logic [31:0] rdata, output logic error);
    longint setup_edge;
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? wdata : $urandom;
    if (release_reset) #1 presetn = 1'b1;
    @(apb_pre);
    setup_edge = core_edge;
    if (checked && apb_ready !== 1'b0) fail($sformatf("apb_ready high in the setup phase at %h", address));
    @(negedge pclk);
    apb_enable = 1'b1;
    @(apb_pre);
    rdata = apb_rdata;
    error = apb_slverr;
    if (mark) begin
      start_edge = core_edge;
      start_ns = $realtime + 0.1;
      marked = 1'b1;
    end
    if (checked && apb_ready !== 1'b1) fail($sformatf("apb_ready low in the access phase at %h", address));
    if (checked && !write && apb_ready === 1'b1) report_judge(address, rdata);
    if (write && address[11:2] == ADDR_CMD[11:2] && wdata[1:0] == 2'b10 && error === 1'b0 && presetn)
      result_start(setup_edge);
    if (write && address[11:2] == ADDR_CMD[11:2] && wdata[1:0] == 2'b01 && error === 1'b0 && presetn) begin
      lock_held = 1'b1;
      report_open = 1'b0;
    end
    apb_release();
  endtask

  // CAPTURE ORDER
  // CAPTURE is read back to back, one read every two pclk cycles. Each read must match one of the
  // listed index states at or after the one matched last, so reads may repeat or skip states but
  // never go back or show a mix of two.
  localparam logic [11:0] ADDR_CAPTURE = 12'h010;
  localparam int STATES = 4096;

  logic [31:0] state_word [STATES];
  logic [31:0] state_mask [STATES];
  int state_count = 0;
  int watch_number = 0;

  function automatic int state_from(input logic [31:0] value, input int first);
    for (int i = first; i < state_count; i++) begin
      if ((value & state_mask[i]) === (state_word[i] & state_mask[i])) return i;
    end
    return -1;
  endfunction

  task automatic watch_capture(input int line, input int flag, input int reads_after);
    logic [31:0] rdata;
    int position = 0;
    int found;
    int reads = 0;
    int strays = 0;
    int after = 0;
    int seen = 0;
    bit reached = 1'b0;
    watch_number++;
    if (state_count == 0) begin
      fail($sformatf("line %0d: no states to watch CAPTURE against", line));
      return;
    end

    @(negedge pclk);
    apb_sel = 1'b1;
    apb_write = 1'b0;
    apb_addr = ADDR_CAPTURE;
    forever begin
      apb_enable = 1'b0;
      apb_wdata = $urandom;
      @(apb_pre);
      if (apb_ready !== 1'b0) fail("apb_ready high in the setup phase of a CAPTURE read");
      @(negedge pclk);
      apb_enable = 1'b1;
      @(apb_pre);
      rdata = apb_rdata;
      if (apb_ready !== 1'b1 || apb_slverr !== 1'b0)
        fail($sformatf("CAPTURE read with apb_ready %b, apb_slverr %b", apb_ready, apb_slverr));
      reads++;

      found = state_from(rdata, position);
      if (found < 0) begin
        strays++;
        found = state_from(rdata, 0);
        $display("CAPTURE STRAY %0t ps: watch %0d read %h after state %0d (%h)%s", $time, watch_number,
                 rdata, position, state_word[position],
                 found < 0 ? ", no state of the index" : $sformatf(", back at state %0d", found));
        if (strays == 1)
          fail($sformatf("line %0d: CAPTURE read %h after state %0d of %0d (%h), %s", line, rdata, position,
                         state_count, state_word[position],
                         found < 0 ? "no state of the index" : $sformatf("back at state %0d", found)));
      end else begin
        if (found != position || reads == 1) seen++;
        position = found;
      end

      if (flags[flag[7:0]]) begin
        reached = state_from(rdata, state_count - 1) == state_count - 1;
        if (reached || after >= reads_after) break;
        after++;
      end
      @(negedge pclk);
    end

    apb_release();
    if (!reached)
      fail($sformatf("line %0d: CAPTURE never read the last state %h, last read %h", line,
                     state_word[state_count - 1], rdata));
    $display("CAPTURE watch %0d: %0d reads, %0d of %0d states read, %0d strays", watch_number, reads, seen,
             state_count, strays);
    state_count = 0;
  endtask

  // RESETS
  int resets_pending = 0;

  task automatic reset_pulse(input int which, input longint delay_ps, input longint hold_ps);
    #(delay_ps * 1.0e-3);
    if (which[0]) rst_core_n = 1'b0;
    if (which[1]) presetn = 1'b0;
    #(hold_ps * 1.0e-3);
    if (which[1]) @(negedge pclk);
    else @(negedge clk_core);
    #1;
    if (which[0]) rst_core_n = 1'b1;
    if (which[1]) presetn = 1'b1;
    resets_pending--;
  endtask

  // CONTROL PROGRAM
  task automatic run_control();
    logic [199:0] word;
    logic [31:0] a, b, rdata, mask;
    logic [127:0] c;
    logic error;
    int pc = 1;
    int timeout;
    bit done;
    longint cycles;
    forever begin
      word = ctl_prog[pc];
      a = a_of(word);
      b = b_of(word);
      c = c_of(word);
      case (op_of(word))
        OP_END: begin
          timeout = 0;
          while (!capture_done && timeout < 100000) begin
            @(negedge pclk);
            timeout++;
          end
          if (!capture_done) fail("capture program did not finish");
          if (armed && !ended && (arm_flags & ARM_MAYBE) == 0)
            fail($sformatf("search %0d never ended", search_number));
          if (late_resets.sum() != 0)
            $display("RESULT resets after an end beat by pclk edges 0 to 5: %0d %0d %0d %0d %0d %0d, kept %0d",
                     late_resets[0], late_resets[1], late_resets[2], late_resets[3], late_resets[4],
                     late_resets[5], late_taken);
          report_print();
          return;
        end
        OP_WRITE: begin
          apb_transfer(1'b1, a[11:0], b, !c[2], c[1], 1'b0, rdata, error);
          if (!c[2] && error !== c[0])
            fail($sformatf("line %0d: write %h to %h: slverr %b, expected %b", pc, b, a[11:0], error, c[0]));
        end
        OP_READ: begin
          mask = c[31:0];
          apb_transfer(1'b0, a[11:0], '0, !c[32], 1'b0, 1'b0, rdata, error);
          if (!c[32]) begin
            if (error !== 1'b0) fail($sformatf("line %0d: read of %h refused", pc, a[11:0]));
            if ((rdata & mask) !== (b & mask))
              fail($sformatf("line %0d: read %h from %h, expected %h under mask %h", pc, rdata, a[11:0], b, mask));
          end
        end
        OP_POLL: begin
          mask = c[31:0];
          timeout = int'(c[63:32]);
          done = 1'b0;
          for (int i = 0; i < timeout && !done; i++) begin
            apb_transfer(1'b0, a[11:0], '0, 1'b1, 1'b0, 1'b0, rdata, error);
            done = (rdata & mask) === (b & mask);
          end
          if (!done)
            fail($sformatf("line %0d: %h never read %h under mask %h, last %h", pc, a[11:0], b, mask, rdata));
        end
        OP_IDLE: repeat (a) @(negedge pclk);
        OP_SIGNAL: flags[a[7:0]] = 1'b1;
        OP_WAIT: while (!flags[a[7:0]]) @(negedge pclk);
        OP_READY: begin
          ready_mode = int'(a);
          ready_chance = int'(b);
        end
        OP_ARM: begin
          if (armed && !ended && (arm_flags & ARM_MAYBE) == 0)
            fail($sformatf("search %0d never ended", search_number));
          for (int i = 0; i < 1024; i++) begin
            options[i] = '0;
            seen[i] = 1'b0;
          end
          arm_flags = a[1:0];
          search_number = int'(b);
          last_block = 1024;
          beats = 0;
          marked = 1'b0;
          ended = 1'b0;
          armed = 1'b1;
        end
        OP_EXPECT: options[a[9:0]] = b;
        OP_WAIT_END: begin
          timeout = 0;
          while (!ended && timeout < int'(a)) begin
            @(core_pre);
            timeout++;
          end
          if (!ended) fail($sformatf("search %0d: no end beat within %0d cycles", search_number, a));
        end
        OP_WAIT_VALID: begin
          timeout = 0;
          while (cand_valid !== 1'b1 && timeout < int'(a)) begin
            @(core_pre);
            timeout++;
          end
          if (cand_valid !== 1'b1) fail($sformatf("line %0d: cand_valid did not rise", pc));
        end
        OP_RESET: begin
          resets_pending++;
          fork
            reset_pulse(int'(a), longint'(b), longint'(c[31:0]));
          join_none
        end
        OP_RESET_WAIT: while (resets_pending != 0) @(negedge pclk);
        // The count runs from the first clk_core edge after the START access phase to the edge that
        // takes the end beat, both included, less the three edges that fill the START synchronizer.
        // With the edge-detect flop this is one cycle more than the count from START taking effect.
        OP_FIGURE: begin
          if (!marked || !ended) fail("no measured search to report");
          else begin
            cycles = end_edge - start_edge - SYNC_EDGES;
            case (b)
              FIGURE_SEARCH: begin
                $display("FIGURE search_cycles %0d", cycles);
                $display("FIGURE search_start_ns %0.1f", start_ns);
                $display("FIGURE search_end_ns %0.1f", end_ns);
                $display("FIGURE search_beats %0d", beats);
              end
              FIGURE_LINKED: $display("FIGURE linked_search_cycles %0d", cycles);
              FIGURE_PRUNED: $display("FIGURE pruned_search_cycles %0d", cycles);
              FIGURE_PRUNED_LINKED: $display("FIGURE pruned_linked_search_cycles %0d", cycles);
              default: fail($sformatf("line %0d: unknown figure %0d", pc, b));
            endcase
            if (cycles > longint'(a))
              fail($sformatf("search %0d took %0d cycles, limit %0d", search_number, cycles, a));
          end
        end
        OP_BEATS: if (beats != int'(a))
          fail($sformatf("search %0d: %0d candidates taken, expected %0d", search_number, beats, a));
        OP_TEST_MODE: test_mode = a[0];
        OP_APB_FIRST: begin
          presetn = 1'b0;
          #(real'(c[63:32]) * 1.0e-3);
          apb_transfer(1'b1, a[11:0], b, 1'b1, 1'b0, 1'b1, rdata, error);
          if (error !== c[0])
            fail($sformatf("line %0d: write %h to %h: slverr %b, expected %b", pc, b, a[11:0], error, c[0]));
        end
        // The case reads RESULT only once BUSY has cleared or a reset has decided the report.
        OP_RESULT: begin
          if (result_waiting) begin
            result_word = result_pending;
            result_waiting = 1'b0;
          end
          apb_transfer(1'b0, ADDR_RESULT, '0, 1'b1, 1'b0, 1'b0, rdata, error);
          if (error !== 1'b0) fail($sformatf("line %0d: read of RESULT refused", pc));
          if (rdata !== result_word)
            fail($sformatf("line %0d: RESULT read %h, expected %h (CYCLES %0d, CANDIDATES %0d)",
                           pc, rdata, result_word, result_word[31:16], result_word[10:0]));
        end
        OP_STATE: begin
          if (state_count == STATES) fail($sformatf("line %0d: more than %0d states", pc, STATES));
          else begin
            state_word[state_count] = a;
            state_mask[state_count] = b;
            state_count++;
          end
        end
        OP_WATCH: watch_capture(pc, int'(a), int'(b));
        OP_EDGE_SIDES: report_sides(pc, a[2:0]);
        default: fail($sformatf("control line %0d: unknown operation %h", pc, op_of(word)));
      endcase
      pc++;
    end
  endtask

  // CAPTURE PROGRAM
  task automatic drive_idle();
    rec_tvalid = 1'b0;
    rec_tdata = random128();
    bc_valid = 1'b0;
    bc_block = 10'($urandom);
  endtask

  // The next operation is driven at the following negative edge, so it is sampled at the third
  // rising edge after the reset pin rose, the first that the two-flop synchronizer lets through.
  task automatic idle_until_released();
    drive_idle();
    while (core_released_edges < 1) begin
      @(negedge clk_core);
      drive_idle();
    end
  endtask

  task automatic run_capture();
    logic [199:0] word;
    int pc = 1;
    forever begin
      word = cap_prog[pc];
      case (op_of(word))
        OP_END: begin
          @(negedge clk_core);
          drive_idle();
          capture_done = 1'b1;
          return;
        end
        OP_CYCLE: begin
          @(negedge clk_core);
          rec_tvalid = a_of(word)[0];
          rec_tdata = a_of(word)[0] ? c_of(word) : random128();
          bc_valid = a_of(word)[1];
          bc_block = a_of(word)[1] ? b_of(word)[9:0] : 10'($urandom);
        end
        OP_IDLE: repeat (a_of(word)) begin
          @(negedge clk_core);
          drive_idle();
        end
        OP_SIGNAL: flags[a_of(word)[7:0]] = 1'b1;
        OP_WAIT: while (!flags[a_of(word)[7:0]]) begin
          @(negedge clk_core);
          drive_idle();
        end
        OP_JUNK: begin
          forever begin
            @(negedge clk_core);
            if (rst_core_n) break;
            rec_tvalid = 1'b1;
            rec_tdata = random128();
            bc_valid = 1'b1;
            bc_block = 10'($urandom);
          end
          idle_until_released();
        end
        // Drives the cycle at every negative edge from the fall of rst_core_n until an edge finds the
        // pin high again. The pin rises 1 ns after a negative edge, so exactly one rising edge after
        // the release samples the cycle, the first. The wait covers a reset scheduled in this step.
        OP_CORE_FIRST: begin
          wait (!rst_core_n);
          forever begin
            @(negedge clk_core);
            if (rst_core_n) break;
            rec_tvalid = a_of(word)[0];
            rec_tdata = a_of(word)[0] ? c_of(word) : random128();
            bc_valid = a_of(word)[1];
            bc_block = a_of(word)[1] ? b_of(word)[9:0] : 10'($urandom);
          end
          drive_idle();
        end
        default: fail($sformatf("capture line %0d: unknown operation %h", pc, op_of(word)));
      endcase
      pc++;
    end
  endtask

  // MAIN
  task automatic load_case(input string name, output real watchdog_us);
    $readmemh({CASE_FOLDER, name, ".ctl.hex"}, ctl_prog);
    $readmemh({CASE_FOLDER, name, ".cap.hex"}, cap_prog);
    if (op_of(ctl_prog[0]) !== OP_HEADER || op_of(cap_prog[0]) !== OP_HEADER) begin
      $display("BENCH ERROR case files for %s are missing or damaged", name);
      errors++;
      finished = 1'b1;
      $finish;
    end
    if (b_of(ctl_prog[0]) != NUM_TERMS) begin
      $display("BENCH ERROR case %s was generated for %0d terms, the design has %0d",
               name, b_of(ctl_prog[0]), NUM_TERMS);
      errors++;
      finished = 1'b1;
      $finish;
    end
    watchdog_us = real'(c_of(ctl_prog[0])[31:0]);
  endtask

  // A run can play several cases, named in one plusarg and separated by commas. Each starts from
  // both resets and its own watchdog.
  int case_number = 0;

  task automatic watchdog(input int number, input real limit_us);
    #(limit_us * 1000.0);
    if (case_number == number) begin
      fail($sformatf("watchdog expired after %0.0f us", limit_us));
      finished = 1'b1;
      $finish;
    end
  endtask

  initial begin
    string names [$];
    int first = 0;
    real watchdog_us;
    void'($value$plusargs("max_errors=%d", max_errors));
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH ERROR no +test=NAME given");
      errors++;
      finished = 1'b1;
      $finish;
    end
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end

    foreach (names[n]) begin
      case_number = n;
      load_case(names[n], watchdog_us);
      fork
        watchdog(n, watchdog_us);
      join_none

      foreach (flags[i]) flags[i] = 1'b0;
      capture_done = 1'b0;
      armed = 1'b0;
      ended = 1'b1;
      ready_mode = 1;
      ready_chance = 256;
      state_count = 0;
      test_mode = 1'b0;
      report_clear();

      // The reset pins stay high for the first 60 ns so that both synchronizers fill with ones.
      // Asserting them then gives every asynchronous reset a falling edge, which a zero or random
      // initial state would not otherwise provide.
      drive_idle();
      if (n == 0) #60;
      else @(negedge pclk);
      rst_core_n = 1'b0;
      presetn = 1'b0;
      #200;
      @(negedge pclk);
      #1;
      rst_core_n = 1'b1;
      presetn = 1'b1;
      started = 1'b1;

      fork
        begin
          @(negedge clk_core);
          idle_until_released();
          run_capture();
        end
      join_none
      @(negedge pclk);
      run_control();
    end
    finished = 1'b1;
    $finish;
  end

endmodule

/* verilator lint_on ZERODLY */
