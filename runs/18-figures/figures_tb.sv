// Measures the interface figures of the run record on tse_top.
`timescale 1ns/1ps
/* verilator lint_off ZERODLY */

module figures_tb;
  import tse_pkg::*;

  // CLOCKS
  real core_period = 7.5;
  real apb_period = 20.0;
  real apb_offset = 2.5;
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  longint core_edge = 0;
  longint apb_edge = 0;
  event core_pre;
  event apb_pre;
  real core_time [longint];
  real apb_time [longint];

  initial begin
    void'($value$plusargs("core_ns=%f", core_period));
    forever begin
      #(core_period / 2.0 - 0.1);
      -> core_pre;
      #0.1 clk_core = 1'b1;
      core_edge++;
      core_time[core_edge] = $realtime;
      #(core_period / 2.0) clk_core = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("apb_ns=%f", apb_period));
    void'($value$plusargs("apb_offset=%f", apb_offset));
    #(apb_offset);
    forever begin
      #(apb_period / 2.0 - 0.1);
      -> apb_pre;
      #0.1 pclk = 1'b1;
      apb_edge++;
      apb_time[apb_edge] = $realtime;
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
  logic [287:0]           cap_out;
  logic                   cand_valid;
  logic [31:0]            cand_data;
  logic                   cand_ready = 1'b1;
  logic                   apb_sel = 1'b0;
  logic                   apb_enable = 1'b0;
  logic                   apb_write = 1'b0;
  logic [11:0]            apb_addr = '0;
  logic [31:0]            apb_wdata = '0;
  logic [31:0]            apb_rdata;
  logic                   apb_ready;
  logic                   apb_slverr;
  logic [SCAN_CHAINS-1:0] scan_out;

  tse_top dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .rec_tvalid (rec_tvalid),
    .rec_tdata  (rec_tdata),
    .bc_valid   (bc_valid),
    .bc_block   (bc_block),
    .cap_in     ('0),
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
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // ADDRESSES
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_PARAM = 12'h004;
  localparam logic [11:0] A_CMD = 12'h008;
  localparam logic [11:0] A_STATUS = 12'h00C;
  localparam logic [11:0] A_CAPTURE = 12'h010;
  localparam logic [11:0] A_RANGE = 12'h014;
  localparam logic [11:0] A_LINK = 12'h018;
  localparam logic [11:0] A_RESULT = 12'h01C;

  int errors = 0;
  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // CORE MONITOR, SAMPLED 0.1 NS BEFORE EACH EDGE (EDGE NUMBER core_edge + 1)
  longint start_go_edge = 0;
  longint load_go_edge = 0;
  longint load_finish_edge = 0;
  longint end_taken_edge = 0;
  longint last_bc_edge = 0;
  longint commit_edge = 0;
  int beats = 0;
  int beat_block [$];
  bit seen_block [1024];
  longint close_edge_of [1024];
  bit log_commits = 1'b0;

  always @(core_pre) begin
    longint e;
    e = core_edge + 1;
    if (dut.u_search_ctrl.start_go) start_go_edge = e;
    if (dut.u_search_ctrl.load_go) load_go_edge = e;
    if (dut.u_search_ctrl.load_finish) load_finish_edge = e;
    if (dut.u_merger.end_taken) end_taken_edge = e;
    if (dut.u_merger.candidate_taken) begin
      beats++;
      seen_block[cand_data[9:0]] = 1'b1;
      beat_block.push_back(int'(cand_data[9:0]));
    end
    if (bc_valid && rst_core_n) begin
      last_bc_edge = e;
      close_edge_of[bc_block] = e;
    end
    if (dut.u_sum_builder.commit_now) begin
      commit_edge = e;
      if (log_commits) $display("COMMIT block %0d at edge %0d", dut.u_sum_builder.commit_block_q, e);
    end
  end

  // START TRACE
  bit trace_on = 1'b0;
  always @(core_pre) begin
    longint e;
    e = core_edge + 1;
    if (trace_on && start_go_edge != 0 && e >= start_go_edge && e < start_go_edge + 80)
      $display("TRACE +%0d: l1 issue %b sb %0d sb_write %b stall %b sv_valid %b sv_ready %b | surv %0d %0d %0d %0d | rd %b%b%b%b slot %b%b%b%b | pbeat %b%b%b%b",
               e - start_go_edge, dut.u_l1_scan.issue, dut.u_l1_scan.issue_sb, dut.u_l1_scan.sb_write,
               dut.u_l1_scan.stall, dut.u_l1_scan.sv_valid, dut.u_l1_scan.sv_ready,
               dut.u_slice0.survivor_count, dut.u_slice1.survivor_count, dut.u_slice2.survivor_count,
               dut.u_slice3.survivor_count,
               dut.u_slice0.read_enable, dut.u_slice1.read_enable, dut.u_slice2.read_enable, dut.u_slice3.read_enable,
               dut.u_slice0.read_slot_q, dut.u_slice1.read_slot_q, dut.u_slice2.read_slot_q, dut.u_slice3.read_slot_q,
               dut.u_slice0.pointer_beat_q, dut.u_slice1.pointer_beat_q, dut.u_slice2.pointer_beat_q, dut.u_slice3.pointer_beat_q);
  end

  // PCLK MONITOR
  longint flag_change_edge [string];
  logic [3:0] prev_flags = '0;
  logic [26:0] prev_result = '0;
  bit log_flags = 1'b0;

  always @(apb_pre) begin
    longint e;
    e = apb_edge + 1;
    if (dut.u_apb_regs.load_done_event) flag_change_edge["load_done"] = e;
    if (dut.u_apb_regs.search_end_event) flag_change_edge["search_end"] = e;
  end

  always @(posedge pclk) begin
    #0.05;
    if ({dut.u_apb_regs.loading_q, dut.u_apb_regs.loaded_q, dut.u_apb_regs.busy_q, dut.u_apb_regs.locked_q} != prev_flags
        || dut.u_apb_regs.result_q != prev_result) begin
      if (log_flags)
        $display("FLAGS pclk edge %0d (t=%0.2f): LOADING %b LOADED %b BUSY %b LOCKED %b RESULT %h", apb_edge,
                 apb_time[apb_edge], dut.u_apb_regs.loading_q, dut.u_apb_regs.loaded_q, dut.u_apb_regs.busy_q,
                 dut.u_apb_regs.locked_q, dut.u_apb_regs.result_q);
      prev_flags = {dut.u_apb_regs.loading_q, dut.u_apb_regs.loaded_q, dut.u_apb_regs.busy_q, dut.u_apb_regs.locked_q};
      prev_result = dut.u_apb_regs.result_q;
    end
  end

  // Number of pclk rising edges in (t0, t1].
  function automatic int apb_edges_between(input real t0, input real t1);
    int count = 0;
    foreach (apb_time[i]) if (apb_time[i] > t0 && apb_time[i] <= t1) count++;
    return count;
  endfunction

  // APB
  task automatic apb_idle();
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  // Returns the pclk edge number that sampled the setup phase.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error, output longint setup_edge);
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = wdata;
    @(posedge pclk);
    setup_edge = apb_edge;
    @(negedge pclk);
    apb_enable = 1'b1;
    if (apb_ready !== 1'b1) fail($sformatf("no apb_ready at %h", address));
    rdata = apb_rdata;
    error = apb_slverr;
    @(posedge pclk);
    @(negedge pclk);
    apb_idle();
  endtask

  task automatic wr(input logic [11:0] address, input logic [31:0] wdata, output logic error);
    logic [31:0] rdata;
    longint e;
    apb_transfer(1'b1, address, wdata, rdata, error, e);
  endtask

  task automatic wrq(input logic [11:0] address, input logic [31:0] wdata);
    logic error;
    wr(address, wdata, error);
    if (error) fail($sformatf("write %h to %h refused", wdata, address));
  endtask

  task automatic rd(input logic [11:0] address, output logic [31:0] rdata);
    logic error;
    longint e;
    apb_transfer(1'b0, address, '0, rdata, error, e);
  endtask

  task automatic poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                      input int limit);
    logic [31:0] rdata;
    for (int i = 0; i < limit; i++) begin
      rd(address, rdata);
      if ((rdata & mask) == value) return;
    end
    fail($sformatf("poll of %h for %h under %h timed out, last %h", address, value, mask, rdata));
  endtask

  // CAPTURE SIDE
  task automatic cap_idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk_core);
      rec_tvalid = 1'b0;
      bc_valid = 1'b0;
    end
  endtask

  // One record and the close of its block in the same cycle.
  task automatic close_block(input int number, input bit candidate, input bit with_record);
    @(negedge clk_core);
    rec_tvalid = with_record;
    rec_tdata = '0;
    rec_tdata[127:96] = candidate ? 32'd100 : 32'd5000;
    bc_valid = 1'b1;
    bc_block = 10'(number);
    @(negedge clk_core);
    rec_tvalid = 1'b0;
    bc_valid = 1'b0;
  endtask

  // PLACEMENTS
  bit cand_map [1024];
  int cand_count = 0;
  string placement_name = "";

  task automatic set_placement(input string name, input int seed);
    int s;
    int n;
    int per;
    placement_name = name;
    s = seed;
    for (int b = 0; b < 1024; b++) cand_map[b] = 1'b0;
    case (name)
      "none": ;
      "row_bottom": for (int b = 0; b < 1024; b++) cand_map[b] = (b % 16) < 4;
      "row_top": for (int b = 0; b < 1024; b++) cand_map[b] = (b % 16) >= 12;
      "diag": for (int b = 0; b < 1024; b++) cand_map[b] = (b % 16) inside {0, 5, 10, 15};
      "antidiag": for (int b = 0; b < 1024; b++) cand_map[b] = (b % 16) inside {3, 6, 9, 12};
      "slice0": for (int b = 0; b < 1024; b++) cand_map[b] = (b % 4) == 0;
      "slice1": for (int b = 0; b < 1024; b++) cand_map[b] = (b % 4) == 1;
      "slice2": for (int b = 0; b < 1024; b++) cand_map[b] = (b % 4) == 2;
      "slice3": for (int b = 0; b < 1024; b++) cand_map[b] = (b % 4) == 3;
      "slices01": for (int b = 0; b < 1024; b++) cand_map[b] = (b % 8) < 2;
      "slices23": for (int b = 0; b < 1024; b++) cand_map[b] = (b % 8) inside {2, 3};
      "slices01_hi": for (int b = 0; b < 1024; b++) cand_map[b] = (b % 16) inside {8, 9, 12, 13};
      "b0_15": for (int b = 0; b < 16; b++) cand_map[b] = 1'b1;
      "b0_3": for (int b = 0; b < 4; b++) cand_map[b] = 1'b1;
      "b12_15": for (int b = 12; b < 16; b++) cand_map[b] = 1'b1;
      "sb0_slice0": for (int b = 0; b < 16; b += 4) cand_map[b] = 1'b1;
      "sb0_slice1": for (int b = 1; b < 16; b += 4) cand_map[b] = 1'b1;
      "sb0_slice2": for (int b = 2; b < 16; b += 4) cand_map[b] = 1'b1;
      "sb0_slice3": for (int b = 3; b < 16; b += 4) cand_map[b] = 1'b1;
      "sb63_slice0": for (int b = 1008; b < 1024; b += 4) cand_map[b] = 1'b1;
      "b1020_1023": for (int b = 1020; b < 1024; b++) cand_map[b] = 1'b1;
      "sb0_1_slice0": for (int b = 0; b < 32; b += 4) cand_map[b] = 1'b1;
      "b16k_6": for (int b = 0; b < 1024; b++) cand_map[b] = (b % 16) < 7;
      "b16k_7": for (int b = 0; b < 1024; b++) cand_map[b] = (b % 16) < 8;
      "b16k_8": for (int b = 0; b < 1024; b++) cand_map[b] = (b % 16) < 9;
      "b768_1023": for (int b = 768; b < 1024; b++) cand_map[b] = 1'b1;
      "b0_255": for (int b = 0; b < 256; b++) cand_map[b] = 1'b1;
      "b0_127": for (int b = 0; b < 128; b++) cand_map[b] = 1'b1;
      "b0_31": for (int b = 0; b < 32; b++) cand_map[b] = 1'b1;
      "b0_511": for (int b = 0; b < 512; b++) cand_map[b] = 1'b1;
      "b0_767": for (int b = 0; b < 768; b++) cand_map[b] = 1'b1;
      "b256_511": for (int b = 256; b < 512; b++) cand_map[b] = 1'b1;
      "b512_527": for (int b = 512; b < 528; b++) cand_map[b] = 1'b1;
      "even": for (int b = 0; b < 1024; b++) cand_map[b] = (b % 2) == 0;
      "all": for (int b = 0; b < 1024; b++) cand_map[b] = 1'b1;
      "sb_alt_full": for (int b = 0; b < 1024; b++) cand_map[b] = ((b / 16) % 2) == 0;
      "sb_alt_full_odd": for (int b = 0; b < 1024; b++) cand_map[b] = ((b / 16) % 2) == 1;
      "low4_slice0_rest_row": for (int b = 0; b < 1024; b++) cand_map[b] = (b % 4) == 0;
      // Random, at most four in each superblock.
      "rand4": begin
        for (int k = 0; k < 64; k++) begin
          per = $urandom(s + k) % 5;
          s = s + 7919;
          n = 0;
          while (n < per) begin
            int b;
            b = 16 * k + ($urandom() % 16);
            if (!cand_map[b]) begin
              cand_map[b] = 1'b1;
              n++;
            end
          end
        end
      end
      // Random, exactly four in each superblock.
      "rand4x": begin
        void'($urandom(s));
        for (int k = 0; k < 64; k++) begin
          n = 0;
          while (n < 4) begin
            int b;
            b = 16 * k + ($urandom() % 16);
            if (!cand_map[b]) begin
              cand_map[b] = 1'b1;
              n++;
            end
          end
        end
      end
      // Random count per superblock, 0 to 16.
      "randany": begin
        void'($urandom(s));
        for (int k = 0; k < 64; k++) begin
          per = $urandom() % 17;
          n = 0;
          while (n < per) begin
            int b;
            b = 16 * k + ($urandom() % 16);
            if (!cand_map[b]) begin
              cand_map[b] = 1'b1;
              n++;
            end
          end
        end
      end
      // Random clusters: full superblocks chosen at random, else empty.
      "randsb": begin
        void'($urandom(s));
        for (int k = 0; k < 64; k++) begin
          per = ($urandom() % 4) == 0 ? 16 : 0;
          for (int b = 16 * k; b < 16 * k + per; b++) cand_map[b] = 1'b1;
        end
      end
      // Random density per block.
      "randp": begin
        void'($urandom(s));
        per = $urandom() % 100;
        for (int b = 0; b < 1024; b++) cand_map[b] = ($urandom() % 100) < per;
      end
      default: fail({"unknown placement ", name});
    endcase
    cand_count = 0;
    for (int b = 0; b < 1024; b++) cand_count += cand_map[b];
  endtask

  // CLOSER DURING A SEARCH
  bit closer_on = 1'b0;
  int closer_gap = 8;
  int next_block = 0;
  int closes_during = 0;
  int close_phase = 0;
  bit pattern_mode = 1'b0;
  bit use_map = 1'b0;
  int pattern [$];
  int start_delay = 0;
  int max_closes = 100000;
  bit capture_busy = 1'b0;

  initial begin
    forever begin
      @(negedge clk_core);
      if (closer_on && !capture_busy && closes_during < max_closes) begin
        capture_busy = 1'b1;
        rec_tvalid = 1'b1;
        rec_tdata = '0;
        rec_tdata[127:96] = cand_map[next_block] ? 32'd100 : 32'd5000;
        bc_valid = 1'b1;
        bc_block = 10'(next_block);
        next_block = (next_block + 1) % 1024;
        closes_during++;
        @(negedge clk_core);
        rec_tvalid = 1'b0;
        bc_valid = 1'b0;
        repeat (closer_gap - 2) @(negedge clk_core);
        capture_busy = 1'b0;
      end
    end
  end

  // SEQUENCES
  task automatic core_reset();
    @(negedge pclk);
    rst_core_n = 1'b0;
    repeat (10) @(negedge pclk);
    #1 rst_core_n = 1'b1;
    poll(A_STATUS, 32'h21, 32'h20, 100);     // CORE_IDLE and not CORE_RESET
  endtask

  task automatic fill_all();
    for (int b = 0; b < 1024; b++) begin
      close_block(b, cand_map[b], 1'b1);
      cap_idle(6);
    end
    next_block = 0;
    cap_idle(40);
  endtask

  task automatic configure();
    wrq(12'h114, 32'd1000);                  // term 0 window end
    wrq(12'h47C, 32'h8000_0000);             // table entry 1023 only
  endtask

  task automatic load(output int load_cycles);
    wrq(A_CMD, 32'h1);
    poll(A_STATUS, 32'h6, 32'h4, 100);
    load_cycles = int'(load_finish_edge - load_go_edge);
  endtask

  task automatic search(input int lo, input int hi, input bit closes, output int cycles, output int candidates,
                        output int tb_cycles);
    logic [31:0] rdata;
    wrq(A_RANGE, (32'(hi) << 16) | 32'(lo));
    beats = 0;
    beat_block.delete();
    foreach (seen_block[i]) seen_block[i] = 1'b0;
    end_taken_edge = 0;
    closes_during = 0;
    if (closes) fork
      begin
        // The closer starts close_phase core cycles after the START write goes out and stops at the end beat.
        repeat (close_phase) @(negedge clk_core);
        closer_on = 1'b1;
        wait (end_taken_edge != 0);
        closer_on = 1'b0;
      end
    join_none
    if (pattern_mode) fork
      begin
        int offs [$];
        int blks [$];
        offs = pattern;
        blks.delete();
        foreach (offs[i]) begin
          blks.push_back(next_block);
          next_block = (next_block + 1) % 1024;
        end
        closes_during = offs.size();
        capture_busy = 1'b1;
        use_map = 1'b1;
        drive_closes(blks, offs, 1'b0);
        use_map = 1'b0;
        capture_busy = 1'b0;
      end
    join_none
    if (closes || pattern_mode) repeat (start_delay) @(negedge clk_core);
    wrq(A_CMD, 32'h2);
    poll(A_STATUS, 32'h8, 32'h0, 400);
    rd(A_RESULT, rdata);
    cycles = int'(rdata[31:16]);
    candidates = int'(rdata[10:0]);
    tb_cycles = int'(end_taken_edge - start_go_edge + 1);
    wait (!capture_busy);
  endtask

  // TESTS
  task automatic test_cycles();
    string names [$];
    string list = "none,row_bottom";
    int first = 0;
    int seed = 1;
    int repeats = 1;
    int closes = 0;
    int cycles, candidates, tb_cycles, load_cycles;
    void'($value$plusargs("placements=%s", list));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("repeats=%d", repeats));
    void'($value$plusargs("closes=%d", closes));
    void'($value$plusargs("gap=%d", closer_gap));
    void'($value$plusargs("close_phase=%d", close_phase));
    void'($value$plusargs("max_closes=%d", max_closes));
    void'($value$plusargs("start_delay=%d", start_delay));
    pattern_mode = $test$plusargs("pattern");
    trace_on = $test$plusargs("trace");
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    end
    configure();
    foreach (names[n]) begin
      for (int r = 0; r < repeats; r++) begin
        set_placement(names[n], seed + 1000 * r);
        if (pattern_mode) make_pattern(seed + 1000 * r);
        core_reset();
        fill_all();
        load(load_cycles);
        search(0, 1023, closes != 0, cycles, candidates, tb_cycles);
        $display("CYCLES %-16s seed %0d: expected %0d candidates, RESULT CANDIDATES %0d CYCLES %0d (tb %0d), closes during %0d, load %0d, per-sb max %0d, last-sb %0d",
                 names[n], seed + 1000 * r, cand_count, candidates, cycles, tb_cycles, closes_during, load_cycles,
                 max_per_sb(), per_sb(0));
        $display("SBCOUNTS %s", sb_string());
        if (closes != 0) $display("FIRSTCLOSE bc edge - START edge = %0d, commit edge - START edge = %0d", close_edge_of[0] - start_go_edge, commit_edge - start_go_edge);
        if (pattern_mode) begin
          string rel = "";
          for (int i = 0; i < pattern.size(); i++) rel = {rel, $sformatf("%0d ", close_edge_of[i] - start_go_edge)};
          $display("PATTERN bc edges relative to the START edge: %s", rel);
        end
        $display("RES %s %0d %0d %0d %0d %0d %0d %0d", names[n], seed + 1000 * r, cand_count, candidates, cycles,
                 closes_during, max_per_sb(), per_sb(0));
        if (closes == 0 && candidates != cand_count) fail("candidate count differs");
      end
    end
  endtask

  // Random close times in [0, 70) cycles, START write after start_delay cycles. Any three closes
  // span at least 8 cycles, so none is dropped.
  task automatic make_pattern(input int seed);
    int t;
    int count;
    int begin_q [$];
    void'($urandom(seed));
    pattern.delete();
    count = 1 + $urandom() % 6;
    t = $urandom() % 12;
    for (int i = 0; i < count && t < 70; i++) begin
      int n;
      n = pattern.size();
      // Writes run one at a time, 8 cycles each; a close must not find two waiting.
      if (n >= 2 && t < begin_q[n - 2] + 8) t = begin_q[n - 2] + 8;
      pattern.push_back(t);
      begin_q.push_back(n == 0 ? t : (t > begin_q[n - 1] + 8 ? t : begin_q[n - 1] + 8));
      t = t + 1 + $urandom() % 14;
    end
  endtask

  function automatic string pattern_string();
    string s = "";
    foreach (pattern[i]) s = {s, $sformatf("%0d ", pattern[i] - start_delay)};
    return s;
  endfunction

  function automatic int per_sb(input int k);
    int c = 0;
    for (int b = 16 * k; b < 16 * k + 16; b++) c += cand_map[b];
    return c;
  endfunction

  function automatic int max_per_sb();
    int m = 0;
    for (int k = 0; k < 64; k++) if (per_sb(k) > m) m = per_sb(k);
    return m;
  endfunction

  function automatic string sb_string();
    string s = "";
    for (int k = 63; k >= 0; k--) s = {s, $sformatf("%0d ", per_sb(k))};
    return s;
  endfunction


  // FIRST EDGE AFTER A RESET PIN RISES
  // rst_core_n rises 1 ns after a falling clk_core edge, so the next rising edge is edge 1.
  task automatic test_core_first();
    logic [31:0] rdata;
    for (int k = 1; k <= 5; k++) begin
      for (int kind = 0; kind < 2; kind++) begin
        longint release_edge;
        bit taken;
        @(negedge clk_core);
        rst_core_n = 1'b0;
        repeat (30) @(negedge clk_core);
        #1 rst_core_n = 1'b1;
        release_edge = core_edge;              // edge 1 is release_edge + 1
        repeat (k - 1) @(negedge clk_core);
        // Edge k samples the record or the close.
        rec_tvalid = kind == 0;
        rec_tdata = '0;
        rec_tdata[127:96] = 32'd77;
        bc_valid = kind == 1;
        bc_block = 10'd5;
        @(negedge clk_core);
        if (core_edge - release_edge != k) fail("edge count");
        rec_tvalid = 1'b0;
        bc_valid = 1'b0;
        cap_idle(4);
        if (kind == 0) begin
          taken = dut.u_sum_builder.open_min_q == 32'd77;
          $display("CORE_FIRST record sampled at edge %0d after rst_core_n rose: %s", k, taken ? "taken" : "ignored");
        end else begin
          cap_idle(30);
          poll(A_STATUS, 32'h21, 32'h20, 100);
          repeat (40) @(negedge pclk);
          rd(A_CAPTURE, rdata);
          taken = rdata[26] && rdata[9:0] == 10'd5;
          $display("CORE_FIRST close sampled at edge %0d after rst_core_n rose: %s (CAPTURE %h)", k,
                   taken ? "taken" : "ignored", rdata);
        end
      end
    end
  endtask

  // presetn rises 1 ns after a falling pclk edge, so the next rising edge is edge 1. The master
  // drives a setup phase sampled at edge k and holds the access phase for 12 cycles.
  task automatic test_apb_first();
    for (int k = 1; k <= 5; k++) begin
      longint release_edge;
      longint ready_edge;
      @(negedge pclk);
      presetn = 1'b0;
      repeat (10) @(negedge pclk);
      #1 presetn = 1'b1;
      release_edge = apb_edge;
      repeat (k - 1) @(negedge pclk);
      apb_sel = 1'b1;
      apb_enable = 1'b0;
      apb_write = 1'b0;
      apb_addr = A_ID;
      @(negedge pclk);
      if (apb_edge - release_edge != k) fail("apb edge count");
      apb_enable = 1'b1;
      ready_edge = 0;
      for (int w = 0; w < 12; w++) begin
        if (apb_ready === 1'b1) begin
          ready_edge = apb_edge + 1 - release_edge;
          break;
        end
        @(negedge pclk);
      end
      $display("APB_FIRST setup sampled at edge %0d after presetn rose: %s, rdata %h", k,
               ready_edge != 0 ? $sformatf("apb_ready taken at edge %0d", ready_edge) : "never ready in 12 cycles",
               apb_rdata);
      apb_idle();
      @(negedge pclk);
      // A normal read right after, to show that the port works.
      begin
        logic [31:0] rdata;
        longint e;
        logic error;
        apb_transfer(1'b0, A_ID, '0, rdata, error, e);
        $display("APB_FIRST   next read: setup at edge %0d, ID %h", e - release_edge, rdata);
      end
    end
  endtask

  // WRITES TO READ-ONLY REGISTERS
  task automatic small_fill(input int count, input bit candidate);
    for (int b = 0; b < count; b++) begin
      close_block(next_block, candidate, 1'b1);
      next_block = (next_block + 1) % 1024;
      cap_idle(8);
    end
    cap_idle(40);
  endtask

  task automatic test_ro_writes();
    logic [11:0] addresses [5] = '{A_ID, A_PARAM, A_STATUS, A_CAPTURE, A_RESULT};
    string names [5] = '{"ID", "PARAM", "STATUS", "CAPTURE", "RESULT"};
    logic [31:0] value_was, value_now, rdata;
    logic error;
    int load_cycles, cycles, candidates, tb_cycles;
    configure();
    small_fill(12, 1'b1);
    load(load_cycles);
    search(0, 1023, 1'b0, cycles, candidates, tb_cycles);
    repeat (40) @(negedge pclk);
    foreach (addresses[i]) begin
      for (int j = 0; j < 3; j++) begin
        logic [31:0] value;
        value = j == 0 ? 32'hFFFF_FFFF : j == 1 ? 32'h0 : 32'hA5A5_5A5A;
        rd(addresses[i], value_was);
        wr(addresses[i], value, error);
        rd(addresses[i], value_now);
        $display("RO_WRITE %-8s write %h: apb_slverr %b, read before %h after %h", names[i], value, error, value_was, value_now);
      end
    end
    // CMD and STATUS after the writes, to show nothing was started.
    rd(A_STATUS, rdata);
    $display("RO_WRITE STATUS after all writes %h", rdata);
  endtask

  // A CORE RESET DROPS THE OPEN BLOCK
  task automatic test_open_drop();
    logic [31:0] rdata;
    int load_cycles, cycles, candidates, tb_cycles;
    configure();
    for (int variant = 0; variant < 2; variant++) begin
      core_reset();
      next_block = 0;
      small_fill(10, 1'b0);
      // Records of block 10 that would make it a candidate.
      repeat (3) begin
        @(negedge clk_core);
        rec_tvalid = 1'b1;
        rec_tdata = '0;
        rec_tdata[127:96] = 32'd100;
      end
      @(negedge clk_core);
      rec_tvalid = 1'b0;
      cap_idle(5);
      if (variant == 1) begin
        @(negedge pclk);
        rst_core_n = 1'b0;
        repeat (10) @(negedge pclk);
        #1 rst_core_n = 1'b1;
        poll(A_STATUS, 32'h21, 32'h20, 100);
      end
      // Close block 10 with no record in the closing cycle.
      close_block(10, 1'b0, 1'b0);
      next_block = 11;
      cap_idle(40);
      repeat (40) @(negedge pclk);
      rd(A_CAPTURE, rdata);
      load(load_cycles);
      search(0, 1023, 1'b0, cycles, candidates, tb_cycles);
      $display("OPEN_DROP %s: CAPTURE %h, candidates %0d, block 10 returned %b",
               variant == 1 ? "core reset between records and close" : "no reset (control)", rdata, candidates,
               seen_block[10]);
    end
  endtask

  // CORE RESET ALONE
  // STATUS and CAPTURE are read alternately while the core reset is asserted. The bench also checks
  // at each pclk edge that CAPTURE would read 0 at every edge after one at which STATUS would show
  // CORE_RESET.
  bit core_reset_window = 1'b0;
  longint clear_seen_edge = 0;
  int capture_nonzero_after_clear = 0;
  int capture_nonzero_at_clear_edge = 0;

  always @(apb_pre) begin
    if (core_reset_window) begin
      // A read whose setup is sampled at the coming edge returns these values.
      if (clear_seen_edge != 0 && dut.u_apb_regs.core_clear && dut.u_apb_regs.capture_q != 0)
        capture_nonzero_after_clear++;
      if (clear_seen_edge == 0 && dut.u_apb_regs.core_clear) begin
        clear_seen_edge = apb_edge + 1;
        if (dut.u_apb_regs.capture_q != 0) capture_nonzero_at_clear_edge++;
      end
    end
  end

  task automatic test_core_alone();
    logic [31:0] rdata, status, values [6], after [6];
    logic [11:0] addrs [6] = '{A_RANGE, A_LINK, 12'h100 + 12'h20 * 3, 12'h114 + 12'h20 * 7, 12'h404, 12'h47C};
    logic [31:0] data [6] = '{32'h0123_0045, 32'h0000_0013, 32'hDEAD_BEEF, 32'h0000_1234, 32'h5555_AAAA, 32'h8000_0000};
    longint e;
    logic error;
    int load_cycles;
    foreach (addrs[i]) wrq(addrs[i], data[i]);
    wrq(12'h114, 32'd1000);
    for (int trial = 0; trial < 24; trial++) begin
      core_reset();
      next_block = 0;
      small_fill(3 + trial % 5, 1'b0);
      repeat (30) @(negedge pclk);
      rd(A_CAPTURE, rdata);
      if (rdata == 0) fail("CAPTURE is 0 before the reset");
      clear_seen_edge = 0;
      core_reset_window = 1'b1;
      // Assert the core reset at a different phase each trial.
      @(negedge pclk);
      #(trial * 0.83);
      rst_core_n = 1'b0;
      for (int r = 0; r < 4; r++) begin
        logic [31:0] st, ca;
        longint es, ec;
        apb_transfer(1'b0, A_STATUS, '0, st, error, es);
        apb_transfer(1'b0, A_CAPTURE, '0, ca, error, ec);
        if (trial < 3)
          $display("CORE_ALONE trial %0d: STATUS (setup edge %0d) %h, CAPTURE (setup edge %0d) %h", trial, es, st,
                   ec, ca);
        if (st[0] && ca != 0) fail("CAPTURE nonzero after CORE_RESET read 1");
      end
      repeat (4) @(negedge pclk);
      core_reset_window = 1'b0;
      #1 rst_core_n = 1'b1;
      poll(A_STATUS, 32'h21, 32'h20, 100);
    end
    $display("CORE_ALONE internal check over 24 phases: CAPTURE nonzero at an edge after the first CORE_RESET edge: %0d; nonzero at that first edge itself: %0d",
             capture_nonzero_after_clear, capture_nonzero_at_clear_edge);
    foreach (addrs[i]) begin
      rd(addrs[i], rdata);
      $display("CORE_ALONE after core resets: register %h wrote %h reads %h", addrs[i], data[i], rdata);
    end
    rd(12'h114, rdata);
    $display("CORE_ALONE after core resets: register 114 wrote 000003e8 reads %h", rdata);
  endtask


  // Drives closes of the given blocks at the given cycle offsets from the next falling clk_core edge.
  task automatic drive_closes(input int blocks [$], input int offsets [$], input bit candidate);
    int last;
    last = offsets[offsets.size() - 1];
    for (int c = 0; c <= last + 1; c++) begin
      @(negedge clk_core);
      rec_tvalid = 1'b0;
      bc_valid = 1'b0;
      foreach (offsets[i]) begin
        if (offsets[i] == c) begin
          rec_tvalid = 1'b1;
          rec_tdata = '0;
          rec_tdata[127:96] = (use_map ? cand_map[blocks[i]] : candidate) ? 32'd100 : 32'd5000;
          bc_valid = 1'b1;
          bc_block = 10'(blocks[i]);
        end
      end
    end
  endtask

  // LATEST CLOSE IN A SEARCH
  task automatic test_close_window();
    logic [31:0] rdata;
    int load_cycles;
    int min_in [9];
    int max_out [9];
    configure();
    core_reset();
    next_block = 0;
    small_fill(20, 1'b0);
    load(load_cycles);
    wrq(A_RANGE, 32'h03FF_0000);
    foreach (min_in[a]) begin
      min_in[a] = 1000;
      max_out[a] = -1000;
    end
    // Pattern p: closes ahead at k - a1 and k - a2 (0 = none).
    for (int a1 = 0; a1 <= 7; a1++) begin
      for (int a2 = 0; a2 <= 17; a2++) begin
        int lo_in = 1000;
        int hi_out = -1000;
        if (a1 == 0 && a2 != 0) continue;
        if (a2 != 0 && (a2 < 8 || a2 <= a1 || a2 > a1 + 10)) continue;
        for (int k = 0; k <= 44; k++) begin
          int test_block;
          int d;
          int blocks [$];
          int offsets [$];
          blocks.delete();
          offsets.delete();
          if (a2 != 0) begin
            blocks.push_back(next_block);
            offsets.push_back(k + 20 - a2);
            next_block++;
          end
          if (a1 != 0) begin
            blocks.push_back(next_block);
            offsets.push_back(k + 20 - a1);
            next_block++;
          end
          test_block = next_block;
          blocks.push_back(next_block);
          offsets.push_back(k + 20);
          next_block++;
          if (next_block > 1000) begin
            // Start again from an empty index well before the range end.
            core_reset();
            next_block = 0;
            small_fill(20, 1'b0);
            load(load_cycles);
            k--;
            continue;
          end
          foreach (seen_block[i]) seen_block[i] = 1'b0;
          @(negedge pclk);
          fork
            begin
              drive_closes(blocks, offsets, 1'b1);
            end
            begin
              repeat (16) @(negedge pclk);
              wrq(A_CMD, 32'h2);
            end
          join
          poll(A_STATUS, 32'h8, 32'h0, 400);
          if (dut.u_sum_builder.overflow) fail("overflow in the window test");
          d = int'(start_go_edge - close_edge_of[test_block]);
          if (seen_block[test_block] && d < lo_in) lo_in = d;
          if (!seen_block[test_block] && d > hi_out) hi_out = d;
          cap_idle(40);
        end
        $display("WINDOW closes ahead at -%0d and -%0d: smallest distance included %0d, largest distance excluded %0d",
                 a1, a2, lo_in, hi_out);
      end
    end
  endtask

  // SUMMARY QUEUE
  task automatic queue_case(input string label, input int blocks [$], input int offsets [$]);
    logic [31:0] rdata;
    core_reset();
    close_block(0, 1'b0, 1'b1);
    cap_idle(40);
    drive_closes(blocks, offsets, 1'b0);
    cap_idle(60);
    repeat (40) @(negedge pclk);
    rd(A_CAPTURE, rdata);
    $display("QUEUE %-44s CAPTURE %h: VALID %b NEWEST %0d OLDEST %0d SEQ_ERR %b OVERFLOW %b", label, rdata, rdata[26],
             rdata[9:0], rdata[25:16], rdata[28], rdata[29]);
  endtask

  task automatic test_queue();
    for (int k = 2; k <= 10; k++) queue_case($sformatf("1@0 2@1 3@%0d", k), '{1, 2, 3}, '{0, 1, k});
    for (int k = 1; k <= 9; k++) queue_case($sformatf("1@0 2@%0d (two closes only)", k), '{1, 2}, '{0, k});
    for (int k = 2; k <= 9; k++) queue_case($sformatf("1@0 2@1 wrong 50@%0d", k), '{1, 2, 50}, '{0, 1, k});
    queue_case("1@0 wrong 50@1 51@2 (restart waiting)", '{1, 50, 51}, '{0, 1, 2});
    queue_case("1@0 wrong 50@1 wrong 60@2 (restart waiting)", '{1, 50, 60}, '{0, 1, 2});
    queue_case("wrong 50@0 51@1 52@2 (restart being written)", '{50, 51, 52}, '{0, 1, 2});
    queue_case("1@0 2@1 3@2 4@10 (after the drop)", '{1, 2, 3, 4}, '{0, 1, 2, 10});
    queue_case("1@0 2@1 3@2 9@10 (after the drop)", '{1, 2, 3, 9}, '{0, 1, 2, 10});
  endtask

  // CAPTURE LAG
  // CAPTURE is read back to back (setup, access, setup, ...). Each read is stamped with the time of
  // the rising pclk edge that ends its access phase, when the master takes the data.
  bit reader_on = 1'b0;
  logic [31:0] read_value_q [$];
  real read_time_q [$];
  real setup_time_q [$];

  task automatic reader();
    real setup_t;
    forever begin
      @(negedge pclk);
      if (!reader_on) begin
        apb_idle();
        continue;
      end
      apb_sel = 1'b1;
      apb_enable = 1'b0;
      apb_write = 1'b0;
      apb_addr = A_CAPTURE;
      @(posedge pclk);
      setup_t = $realtime;
      @(negedge pclk);
      apb_enable = 1'b1;
      @(posedge pclk);
      read_value_q.push_back(apb_rdata);
      read_time_q.push_back($realtime);
      setup_time_q.push_back(setup_t);
    end
  endtask

  task automatic test_capture_lag();
    int trials = 64;
    real worst [3];
    real worst_setup [3];
    worst = '{0.0, 0.0, 0.0};
    worst_setup = '{0.0, 0.0, 0.0};
    void'($value$plusargs("trials=%d", trials));
    core_reset();
    next_block = 0;
    small_fill(2, 1'b0);
    fork
      reader();
    join_none
    reader_on = 1'b1;
    for (int t = 0; t < trials; t++) begin
      for (int ahead = 0; ahead < 3; ahead++) begin
        int test_block;
        real t_close;
        real lag;
        real lag_setup;
        bit found;
        int blocks [$];
        int offsets [$];
        blocks.delete();
        offsets.delete();
        cap_idle(t % 37 + 1);
        // ahead 1: one close a cycle before; ahead 2: closes 8 and 1 cycles before.
        if (ahead == 2) begin
          blocks.push_back(next_block);
          offsets.push_back(0);
          next_block++;
        end
        if (ahead != 0) begin
          blocks.push_back(next_block);
          offsets.push_back(ahead == 2 ? 7 : 0);
          next_block++;
        end
        test_block = next_block;
        blocks.push_back(next_block);
        offsets.push_back(ahead == 2 ? 8 : ahead);
        next_block++;
        if (next_block > 1000) fail("ran past block 1000");
        read_value_q.delete();
        read_time_q.delete();
        setup_time_q.delete();
        drive_closes(blocks, offsets, 1'b0);
        t_close = core_time[close_edge_of[test_block]];
        found = 1'b0;
        for (int w = 0; w < 200 && !found; w++) begin
          @(negedge pclk);
          foreach (read_value_q[i]) begin
            if (read_value_q[i][26] && read_value_q[i][9:0] == 10'(test_block)) begin
              lag = read_time_q[i] - t_close;
              lag_setup = setup_time_q[i] - t_close;
              found = 1'b1;
              break;
            end
          end
        end
        if (!found) fail($sformatf("block %0d never seen in CAPTURE", test_block));
        if (lag > worst[ahead]) worst[ahead] = lag;
        if (lag_setup > worst_setup[ahead]) worst_setup[ahead] = lag_setup;
        $display("LAG ahead %0d trial %0d block %0d: %0.2f ns to the edge ending the access phase (%0.2f ns to the setup edge)",
                 ahead, t, test_block, lag, lag_setup);
        cap_idle(20);
      end
    end
    reader_on = 1'b0;
    $display("LAG SUMMARY worst: none ahead %0.2f ns (setup edge %0.2f); one close 1 cycle ahead %0.2f ns (%0.2f); closes 8 and 1 ahead %0.2f ns (%0.2f)",
             worst[0], worst_setup[0], worst[1], worst_setup[1], worst[2], worst_setup[2]);
  endtask

  // LOAD TIME AND STATUS LATENCY
  function automatic int first_apb_edge_after(input real t);
    longint e;
    e = apb_edge;
    while (e > 1 && apb_time[e - 1] > t) e--;
    return int'(e);
  endfunction

  task automatic test_load_status();
    int trials = 12;
    int load_cycles, cycles, candidates, tb_cycles;
    void'($value$plusargs("trials=%d", trials));
    configure();
    core_reset();
    next_block = 0;
    small_fill(30, 1'b1);
    log_flags = 1'b1;
    for (int t = 0; t < trials; t++) begin
      int first;
      int change;
      real t_core;
      repeat (t % 3 + 1) @(negedge pclk);
      #(t * 1.37);
      load(load_cycles);
      repeat (6) @(negedge pclk);
      t_core = core_time[load_finish_edge];
      first = first_apb_edge_after(t_core);
      change = int'(flag_change_edge["load_done"]);
      $display("LOADREP trial %0d: load_go edge %0d, report edge %0d (%0d edges later); LOADING/LOADED change on pclk edge %0d after the report edge",
               t, load_go_edge, load_finish_edge, load_cycles, change - first + 1);
      repeat (t % 3 + 1) @(negedge pclk);
      #(t * 1.37);
      search(0, 1023, 1'b0, cycles, candidates, tb_cycles);
      repeat (6) @(negedge pclk);
      t_core = core_time[end_taken_edge];
      first = first_apb_edge_after(t_core);
      change = int'(flag_change_edge["search_end"]);
      $display("ENDREP trial %0d: end beat edge %0d; BUSY/LOCKED/RESULT change on pclk edge %0d after it; RESULT CYCLES %0d",
               t, end_taken_edge, change - first + 1, cycles);
    end
  endtask

  // MAIN
  initial begin
    string test = "cycles";
    void'($value$plusargs("test=%s", test));
    #40;
    rst_core_n = 1'b0;
    presetn = 1'b0;
    #200;
    @(negedge pclk);
    #1;
    rst_core_n = 1'b1;
    presetn = 1'b1;
    repeat (5) @(negedge pclk);
    case (test)
      "cycles": test_cycles();
      "core_first": test_core_first();
      "apb_first": test_apb_first();
      "ro_writes": test_ro_writes();
      "open_drop": test_open_drop();
      "core_alone": test_core_alone();
      "close_window": test_close_window();
      "queue": test_queue();
      "capture_lag": test_capture_lag();
      "load_status": test_load_status();
      default: fail({"unknown test ", test});
    endcase
    $display("DONE %s, %0d errors", test, errors);
    $finish;
  end

endmodule

/* verilator lint_on ZERODLY */
