diff -ruN a/model/tse_model.py b/model/tse_model.py
--- a/model/tse_model.py
+++ b/model/tse_model.py
@@ -361,7 +361,7 @@
 
 ID_VALUE = 0x5453_4501
 ADDR_ID, ADDR_PARAM, ADDR_CMD, ADDR_STATUS = 0x000, 0x004, 0x008, 0x00C
-ADDR_CAPTURE, ADDR_RANGE, ADDR_LINK = 0x010, 0x014, 0x018
+ADDR_CAPTURE, ADDR_RANGE, ADDR_LINK, ADDR_RESULT = 0x010, 0x014, 0x018, 0x01C
 TERM_BASE, TERM_STRIDE = 0x100, 0x20
 TABLE_BASE = 0x400
 
@@ -403,7 +403,7 @@
 
     def decode(self, address):
         a = address & 0xFFC
-        if a in (ADDR_ID, ADDR_PARAM, ADDR_CMD, ADDR_STATUS, ADDR_CAPTURE, ADDR_RANGE, ADDR_LINK):
+        if a in (ADDR_ID, ADDR_PARAM, ADDR_CMD, ADDR_STATUS, ADDR_CAPTURE, ADDR_RANGE, ADDR_LINK, ADDR_RESULT):
             return (a, None)
         if TERM_BASE <= a < TERM_BASE + TERM_STRIDE * self.num_terms:
             t, reg = divmod(a - TERM_BASE, TERM_STRIDE)
@@ -501,6 +501,9 @@
             return self.range, MASK32
         if kind == ADDR_LINK:
             return self.link, MASK32
+        if kind == ADDR_RESULT:
+            # RESULT depends on core edges, which the bench counts itself.
+            return 0, 0
         if kind == "term":
             t, reg = where
             return self.term[t][reg], MASK32
diff -ruN a/rtl/tse_apb_regs.sv b/rtl/tse_apb_regs.sv
--- a/rtl/tse_apb_regs.sv
+++ b/rtl/tse_apb_regs.sv
@@ -36,7 +36,9 @@
   input  logic                          search_end_toggle,
   input  logic                          status_ack_toggle,
   input  logic [31:0]                   status_word,
-  input  logic                          core_idle
+  input  logic                          core_idle,
+  input  logic [10:0]                   result_candidates,
+  input  logic [15:0]                   result_cycles
 );
 
   localparam logic [31:0] ID_VALUE = 32'h5453_4501;
@@ -327,6 +329,18 @@
     end
   end
 
+  // SEARCH RESULT
+  // Taken with the event that clears BUSY, while the core holds the word.
+  logic [26:0] result_q;
+
+  always_ff @(posedge pclk or negedge rst_n) begin
+    if (!rst_n) begin
+      result_q <= '0;
+    end else if (search_end_event) begin
+      result_q <= {result_cycles, result_candidates};
+    end
+  end
+
   // READ DATA
   logic [31:0] read_value;
   logic [31:0] term_value;
@@ -356,6 +370,7 @@
         10'h004: read_value = capture_q;
         10'h005: read_value = {6'b0, range_hi, 6'b0, range_lo};
         10'h006: read_value = {27'b0, link_enable, 2'b0, link};
+        10'h007: read_value = {result_q[26:11], 5'b0, result_q[10:0]};
         default: read_value = '0;
       endcase
     end
diff -ruN a/rtl/tse_merger.sv b/rtl/tse_merger.sv
--- a/rtl/tse_merger.sv
+++ b/rtl/tse_merger.sv
@@ -16,7 +16,8 @@
   output logic                            cand_valid,
   output logic [31:0]                     cand_data,
   input  logic                            cand_ready,
-  output logic                            end_taken
+  output logic                            end_taken,
+  output logic                            candidate_taken
 );
 
   localparam int ENTRY_BITS = 8 + NUM_TERMS + 2;
@@ -179,5 +180,6 @@
   end
 
   assign end_taken = cand_valid && cand_ready && cand_data[31];
+  assign candidate_taken = cand_valid && cand_ready && !cand_data[31];
 
 endmodule
diff -ruN a/rtl/tse_search_ctrl.sv b/rtl/tse_search_ctrl.sv
--- a/rtl/tse_search_ctrl.sv
+++ b/rtl/tse_search_ctrl.sv
@@ -74,7 +74,12 @@
   output logic [TABLE_SIZE-1:0]              survive,
 
   // MERGER
-  input  logic                               end_taken
+  input  logic                               end_taken,
+  input  logic                               candidate_taken,
+
+  // SEARCH RESULT
+  output logic [10:0]                        result_candidates,
+  output logic [15:0]                        result_cycles
 );
 
   localparam int TERM_BITS = $clog2(NUM_TERMS);
@@ -532,6 +537,42 @@
       end
     end
   end
+
+  // SEARCH RESULT
+  // The word has no reset and holds from the end beat to the next START, so
+  // a core reset between the end beat and its capture in pclk leaves it
+  // whole. The START edge counts as the first cycle, so the edge after it
+  // loads 2.
+  logic result_beat_q;
+  logic result_counting_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      result_beat_q <= 1'b0;
+      result_counting_q <= 1'b0;
+    end else begin
+      result_beat_q <= candidate_taken;
+      if (start_wait_q[0]) begin
+        result_counting_q <= 1'b1;
+      end else if (end_taken) begin
+        result_counting_q <= 1'b0;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (start_wait_q[0]) begin
+      result_cycles <= 16'd2;
+      result_candidates <= '0;
+    end else if (result_counting_q) begin
+      if (result_cycles != 16'hFFFF) begin
+        result_cycles <= result_cycles + 1'b1;
+      end
+      if (result_beat_q) begin
+        result_candidates <= result_candidates + 1'b1;
+      end
+    end
+  end
 
   // REPORTS TO PCLK
   logic load_active_next;
diff -ruN a/rtl/tse_top.sv b/rtl/tse_top.sv
--- a/rtl/tse_top.sv
+++ b/rtl/tse_top.sv
@@ -158,6 +158,8 @@
   logic                         status_ack_toggle;
   logic [31:0]                  status_word;
   logic                         core_idle;
+  logic [10:0]                  result_candidates;
+  logic [15:0]                  result_cycles;
 
   tse_apb_regs u_apb_regs (
     .pclk                  (pclk),
@@ -190,7 +192,9 @@
     .search_end_toggle     (search_end_toggle),
     .status_ack_toggle     (status_ack_toggle),
     .status_word           (status_word),
-    .core_idle             (core_idle)
+    .core_idle             (core_idle),
+    .result_candidates     (result_candidates),
+    .result_cycles         (result_cycles)
   );
 
   // SEARCH CONTROLLER
@@ -220,6 +224,7 @@
   logic [NUM_TERMS-1:0][127:0] term_masks;
   logic [TABLE_SIZE-1:0]      survive;
   logic                       end_taken;
+  logic                       candidate_taken;
 
   tse_search_ctrl u_search_ctrl (
     .clk                   (clk_core),
@@ -282,7 +287,10 @@
     .newer_hi              (newer_hi),
     .term_masks            (term_masks),
     .survive               (survive),
-    .end_taken             (end_taken)
+    .end_taken             (end_taken),
+    .candidate_taken       (candidate_taken),
+    .result_candidates     (result_candidates),
+    .result_cycles         (result_cycles)
   );
 
   // LEVEL-1 SCAN AND SUPERBLOCK SRAMS
@@ -368,8 +376,9 @@
     .res_last   (res_last),
     .cand_valid (cand_valid),
     .cand_data  (cand_data),
-    .cand_ready (cand_ready),
-    .end_taken  (end_taken)
+    .cand_ready      (cand_ready),
+    .end_taken       (end_taken),
+    .candidate_taken (candidate_taken)
   );
 
   // SLICES
diff -ruN a/tb/tse_top_tb.sv b/tb/tse_top_tb.sv
--- a/tb/tse_top_tb.sv
+++ b/tb/tse_top_tb.sv
@@ -9,6 +9,7 @@
 
   localparam int DEPTH = 65536;
   localparam longint SYNC_EDGES = 3;                // START toggle synchronizer, outside the search count
+  localparam string CASE_FOLDER = "build/eco1/src/tests/cases/";   // from the repository root
 
   // OPERATIONS
   localparam logic [7:0] OP_END        = 8'h00;
@@ -29,6 +30,7 @@
   localparam logic [7:0] OP_BEATS      = 8'h10;
   localparam logic [7:0] OP_TEST_MODE  = 8'h11;
   localparam logic [7:0] OP_APB_FIRST  = 8'h12;   // APB reset, then a write from the first edge after it
+  localparam logic [7:0] OP_RESULT     = 8'h13;
   localparam logic [7:0] OP_CYCLE      = 8'h20;
   localparam logic [7:0] OP_JUNK       = 8'h21;
   localparam logic [7:0] OP_CORE_FIRST = 8'h22;   // a cycle held over the release of rst_core_n
@@ -217,6 +219,62 @@
     endcase
   end
 
+  // SEARCH RESULT
+  // The word is predicted from the edges seen here. The end beat leaves it pending until the case
+  // reads RESULT with BUSY clear, the next START is accepted, or a reset decides it.
+  localparam logic [11:0] ADDR_RESULT = 12'h01C;
+  localparam logic [11:0] ADDR_CMD = 12'h008;
+  localparam longint START_TAKEN_EDGES = 4;          // three synchronizer stages and the edge detect
+  localparam longint CYCLES_LIMIT = 65535;
+  localparam int TAKE_EDGES = 2;                     // a core reset from this pclk edge on keeps the word
+
+  logic [31:0] result_word = '0;                    // last word reported to pclk
+  logic [31:0] result_pending = '0;
+  bit result_waiting = 1'b0;
+  bit result_reportable = 1'b0;
+  longint result_start_edge = 0;
+  int edges_after_end = 0;
+  int late_resets [6] = '{0, 0, 0, 0, 0, 0};         // core resets after an end beat, by pclk edges
+  int late_taken = 0;
+
+  task automatic result_start(input longint setup_edge);
+    if (result_waiting) begin
+      result_word = result_pending;
+      result_waiting = 1'b0;
+    end
+    result_start_edge = setup_edge + START_TAKEN_EDGES;
+    result_reportable = 1'b1;
+  endtask
+
+  task automatic result_end(input longint edge_number, input int candidates);
+    longint cycles;
+    cycles = edge_number - result_start_edge + 1;
+    if (cycles > CYCLES_LIMIT) cycles = CYCLES_LIMIT;
+    result_pending = {16'(cycles), 5'b0, 11'(candidates)};
+    result_waiting = 1'b1;
+    edges_after_end = 0;
+  endtask
+
+  always @(posedge pclk) if (result_waiting) edges_after_end++;
+
+  always @(negedge rst_core_n) begin
+    if (result_waiting) begin
+      late_resets[edges_after_end < 5 ? edges_after_end : 5]++;
+      if (edges_after_end >= TAKE_EDGES) begin
+        result_word = result_pending;
+        late_taken++;
+      end
+      result_waiting = 1'b0;
+    end
+    result_reportable = 1'b0;
+  end
+
+  always @(negedge presetn) begin
+    result_word = '0;
+    result_waiting = 1'b0;
+    result_reportable = 1'b0;
+  end
+
   task automatic check_completeness();
     int missing = 0;
     for (int b = 0; b < 1024; b++) begin
@@ -246,6 +304,8 @@
       ended = 1'b1;
       end_edge = core_edge;
       end_ns = $realtime + 0.1;
+      if (result_reportable) result_end(end_edge, beats);
+      result_reportable = 1'b0;
       return;
     end
     block = int'(data[9:0]);
@@ -307,6 +367,7 @@
   task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                               input bit checked, input bit mark, input bit release_reset,
                               output logic [31:0] rdata, output logic error);
+    longint setup_edge;
     @(negedge pclk);
     apb_sel = 1'b1;
     apb_enable = 1'b0;
@@ -315,6 +376,7 @@
     apb_wdata = write ? wdata : $urandom;
     if (release_reset) #1 presetn = 1'b1;
     @(apb_pre);
+    setup_edge = core_edge;
     if (checked && apb_ready !== 1'b0) fail($sformatf("apb_ready high in the setup phase at %h", address));
     @(negedge pclk);
     apb_enable = 1'b1;
@@ -327,6 +389,8 @@
       marked = 1'b1;
     end
     if (checked && apb_ready !== 1'b1) fail($sformatf("apb_ready low in the access phase at %h", address));
+    if (write && address[11:2] == ADDR_CMD[11:2] && wdata[1:0] == 2'b10 && error === 1'b0 && presetn)
+      result_start(setup_edge);
     @(negedge pclk);
     apb_sel = 1'b0;
     apb_enable = 1'b0;
@@ -376,6 +440,10 @@
           if (!capture_done) fail("capture program did not finish");
           if (armed && !ended && (arm_flags & ARM_MAYBE) == 0)
             fail($sformatf("search %0d never ended", search_number));
+          if (late_resets.sum() != 0)
+            $display("RESULT resets after an end beat by pclk edges 0 to 5: %0d %0d %0d %0d %0d %0d, kept %0d",
+                     late_resets[0], late_resets[1], late_resets[2], late_resets[3], late_resets[4],
+                     late_resets[5], late_taken);
           return;
         end
         OP_WRITE: begin
@@ -482,6 +550,18 @@
           if (error !== c[0])
             fail($sformatf("line %0d: write %h to %h: slverr %b, expected %b", pc, b, a[11:0], error, c[0]));
         end
+        // The case reads RESULT only once BUSY has cleared or a reset has decided the report.
+        OP_RESULT: begin
+          if (result_waiting) begin
+            result_word = result_pending;
+            result_waiting = 1'b0;
+          end
+          apb_transfer(1'b0, ADDR_RESULT, '0, 1'b1, 1'b0, 1'b0, rdata, error);
+          if (error !== 1'b0) fail($sformatf("line %0d: read of RESULT refused", pc));
+          if (rdata !== result_word)
+            fail($sformatf("line %0d: RESULT read %h, expected %h (CYCLES %0d, CANDIDATES %0d)",
+                           pc, rdata, result_word, result_word[31:16], result_word[10:0]));
+        end
         default: fail($sformatf("control line %0d: unknown operation %h", pc, op_of(word)));
       endcase
       pc++;
@@ -577,8 +657,8 @@
       $finish;
     end
     foreach (flags[i]) flags[i] = 1'b0;
-    $readmemh({"tests/cases/", test_name, ".ctl.hex"}, ctl_prog);
-    $readmemh({"tests/cases/", test_name, ".cap.hex"}, cap_prog);
+    $readmemh({CASE_FOLDER, test_name, ".ctl.hex"}, ctl_prog);
+    $readmemh({CASE_FOLDER, test_name, ".cap.hex"}, cap_prog);
     if (op_of(ctl_prog[0]) !== OP_HEADER || op_of(cap_prog[0]) !== OP_HEADER) begin
       $display("BENCH ERROR case files for %s are missing or damaged", test_name);
       errors++;
diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -18,7 +18,7 @@
 OP_IDLE, OP_SIGNAL, OP_WAIT = 0x04, 0x06, 0x07
 OP_READY, OP_ARM, OP_EXPECT, OP_WAIT_END = 0x08, 0x09, 0x0A, 0x0B
 OP_WAIT_VALID, OP_RESET, OP_RESET_WAIT, OP_FIGURE = 0x0C, 0x0D, 0x0E, 0x0F
-OP_BEATS, OP_TEST_MODE, OP_APB_FIRST = 0x10, 0x11, 0x12
+OP_BEATS, OP_TEST_MODE, OP_APB_FIRST, OP_RESULT = 0x10, 0x11, 0x12, 0x13
 OP_CYCLE, OP_JUNK, OP_CORE_FIRST, OP_HEADER = 0x20, 0x21, 0x22, 0xFF
 
 ARM_ABORT, ARM_MAYBE = 1, 2
@@ -317,6 +317,12 @@
         self.regs.locked = False
         self.regs.core_idle = True
         self.poll_status(reads=END_READS)
+        self.result()
+
+    def result(self):
+        """Read RESULT against the word that the bench predicts. The last search must have cleared
+        BUSY, met a reset or be held by cand_ready low, so that no report is under way."""
+        self.ctl_op(OP_RESULT)
 
     def search(self, lo, hi, link_en=False, link=0, ready=(1, 256), views=None, optional=(),
                timeout=6000, mark=False, during=None):
@@ -498,9 +504,11 @@
     assert len(probe.level1(config, 0, 1023)) == 64
     assert all(config.masks[t] for t in range(NUM_TERMS) if t != 5)
 
-    # Configuration and LOAD go on while the capture runs.
+    # Configuration, LOAD and the first RESULT read go on while the capture runs, which keeps the
+    # measured search where it was.
     case.configure(terms, table)
     case.load()
+    case.result()
     for n, records in enumerate(plan):
         case.block(n, records)
     case.sync()
@@ -528,6 +536,7 @@
         case.reset(RESET_APB)
         case.ctl_op(OP_WAIT_END, 4000)
         case.poll_status()
+        case.result()
     case.configure([term_window(0, m.MASK32)], table_low(lambda h: h & 1))
     case.load()
     case.search(0, 1023, timeout=4000)
@@ -541,6 +550,7 @@
     case.write(m.ADDR_CMD, 2, refused=False)
     case.ctl_op(OP_RESET_WAIT)
     case.after_reset(RESET_CORE)
+    case.result()
     case.poll_status()
     case.sync()
     for n in range(300, 306):
@@ -640,9 +650,10 @@
             case.read(m.term_address(t, reg))
     for w in range(case.regs.table_words):
         case.read(m.table_address(w))
-    unlisted = (0x01C, 0x020, 0x0FC, 0x118, 0x11C, 0x1F8, TERM_END, 0x3FC, TABLE_END, 0x800, 0xFFC)
+    unlisted = (0x020, 0x0FC, 0x118, 0x11C, 0x1F8, TERM_END, 0x3FC, TABLE_END, 0x800, 0xFFC)
     for address in unlisted:
         case.read(address)
+    case.result()
 
     # Read-back with every bit set, then with a pattern, then back to reset
     rw = [m.ADDR_RANGE, m.ADDR_LINK]
@@ -665,10 +676,11 @@
         case.write(address, reset_value, refused=False)
 
     # Read-only and unlisted addresses take writes without an error and keep their values
-    for address in (m.ADDR_ID, m.ADDR_PARAM, m.ADDR_STATUS, m.ADDR_CAPTURE) + unlisted:
+    for address in (m.ADDR_ID, m.ADDR_PARAM, m.ADDR_STATUS, m.ADDR_CAPTURE, m.ADDR_RESULT) + unlisted:
         case.write(address, m.MASK32, refused=False)
     for address in (m.ADDR_ID, m.ADDR_PARAM, m.ADDR_STATUS) + unlisted:
         case.read(address)
+    case.result()
 
     # Address bits 1:0 are ignored
     case.write(m.ADDR_RANGE | 2, 0x0123_0045, refused=False)
@@ -1139,6 +1151,7 @@
     # A core reset clears both sticky bits
     case.drain()
     case.reset(RESET_CORE)
+    case.result()
     case.poll_status()
     case.sync()
     case.block(5, [tagged("restart")])
@@ -1153,8 +1166,12 @@
 
 # BACK-PRESSURE
 
+# 65,536 core cycles of 7.5 ns are 24,576 pclk cycles of 20 ns.
+STALL_CYCLES = 24_600
+
+
 def case_backpressure():
-    case = Case("backpressure", seed=66, watchdog_us=400)
+    case = Case("backpressure", seed=66, watchdog_us=1000)
     rng = case.rng
     TAG = 0x0BAC_0000
     for n in range(128):
@@ -1169,13 +1186,24 @@
         case.search(0, 127, ready=(2, chance), timeout=60000)
     case.search(10, 100, link_en=True, link=2, ready=(2, 90), timeout=30000)
 
-    # Ready held low until the candidate has waited, then released
+    # Ready held low until the candidate has waited, then released. RESULT keeps the last word
+    # while the search runs.
     def hold():
         case.ctl_op(OP_WAIT_VALID, 2000)
         case.idle(30)
+        case.result()
         case.set_ready(2, 200)
 
     case.search(0, 127, ready=(0, 0), during=hold, timeout=30000)
+
+    # A stream held back for longer than CYCLES can count, which then reads 65,535
+    def stall():
+        case.ctl_op(OP_WAIT_VALID, 2000)
+        case.result()
+        case.idle(STALL_CYCLES)
+        case.set_ready(1)
+
+    case.search(0, 127, ready=(0, 0), during=stall)
     case.end()
     return case
 
@@ -1207,10 +1235,12 @@
     case.regs.core_reset = True
     case.regs.core_idle = False
     case.read_status()
+    case.result()
     case.write(m.ADDR_CMD, 1, refused=True)
     case.write(m.ADDR_CMD, 2, refused=True)
     case.ctl_op(OP_RESET_WAIT)
     case.after_reset(RESET_CORE)
+    case.result()
     case.poll_status()
     case.read(m.ADDR_RANGE)
     case.read(m.ADDR_LINK)
@@ -1232,6 +1262,7 @@
     case.junk()
     case.ctl_op(OP_RESET_WAIT)
     case.after_reset(RESET_CORE)
+    case.result()
     case.block(500, [case.record(address=TAG)], tight=True)
     small_capture(case, 501, 19, TAG)
     case.poll_status()
@@ -1249,6 +1280,7 @@
     case.start()
     case.ctl_op(OP_WAIT_VALID, 2000)
     case.reset(RESET_CORE)
+    case.result()
     case.set_ready(1)
     case.poll_status()
     case.quiet()
@@ -1264,6 +1296,7 @@
     case.write(m.ADDR_CMD, 2, unchecked=True)
     case.ctl_op(OP_RESET_WAIT)
     case.after_reset(RESET_CORE)
+    case.result()
     case.poll_status()
     case.quiet(60)
 
@@ -1273,6 +1306,7 @@
     case.write(m.ADDR_CMD, 1, refused=False)
     case.idle(4)
     case.reset(RESET_CORE)
+    case.result()
     case.poll_status()
     case.quiet(60)
     case.sync()
@@ -1299,16 +1333,47 @@
     # One more search makes the count odd again before the last reset
     case.search(200, 203)
     case.reset(RESET_CORE)
+    case.result()
     case.poll_status()
     case.quiet()
     small_capture(case, 300, 4, TAG)
     case.sync()
     case.load()
     case.search(0, 1023)
+    late_core_resets(case, TAG)
     case.end()
     return case
 
 
+# Delays from the end beat to the fall of rst_core_n. Steps of 1.5 ns put resets in every pclk
+# cycle up to the fourth edge after the end beat, at phases from 0.15 ns after a pclk edge to
+# 0.35 ns before one, and never on an edge.
+LATE_RESET_DELAYS = [1_000 + 1_500 * k for k in range(48)]
+
+
+def late_core_resets(case, tag):
+    """A core reset after each search's end beat, before BUSY clears. The bench counts the pclk edges
+    from the end beat to the reset and expects the search's word from the second edge on. Each
+    search has one candidate more than the last, and every other one follows a search of block 0
+    alone, so a kept word never equals a taken one and the number of searches since the reset is
+    odd and even in turn."""
+    for step, delay in enumerate(LATE_RESET_DELAYS):
+        small_capture(case, 0, step + 2, tag)
+        case.sync()
+        case.load()
+        if step % 2:
+            case.search(0, 0)
+        case.set_range(0, 1023)
+        case.arm(case.expected(0, 1023))
+        case.write(m.ADDR_CMD, 2, refused=False)
+        case.ctl_op(OP_WAIT_END, 2000)
+        case.reset(RESET_CORE, delay_ps=delay, wait=False)
+        case.ctl_op(OP_RESET_WAIT)
+        case.after_reset(RESET_CORE)
+        case.result()
+        case.poll_status()
+
+
 # APB RESET
 
 def case_apb_reset():
@@ -1321,13 +1386,15 @@
     case.configure(terms, table)
     case.load()
 
-    # Abort with the candidate held: that candidate, then the end beat with bit 30
-    case.set_range(0, 1023)
+    # Abort with the candidate held: that candidate, then the end beat with bit 30. RESULT returns
+    # to 0 from the word of the search before, and the aborted search reports nothing.
+    case.search(0, 1023)
     case.set_ready(0, 0)
     case.arm(case.expected(0, 1023), flags=ARM_ABORT)
     case.start()
     case.ctl_op(OP_WAIT_VALID, 2000)
     case.reset(RESET_APB)
+    case.result()
     case.regs.core_idle = False
     case.read_status()
     case.read(m.ADDR_RANGE)
@@ -1342,6 +1409,7 @@
     case.ctl_op(OP_BEATS, 1)
     case.regs.core_idle = True
     case.poll_status()
+    case.result()
     case.poll_capture()
 
     # The reset configuration loads and finds nothing
@@ -1357,15 +1425,18 @@
     case.start()
     case.idle(4)
     case.reset(RESET_APB)
+    case.result()
     case.ctl_op(OP_WAIT_END, 4000)
     case.set_ready(1)
     case.poll_status()
+    case.result()
 
     # Reset while a LOAD runs: it is cancelled and no LOADED appears
     case.configure(terms, table)
     case.write(m.ADDR_CMD, 1, refused=False)
     case.idle(3)
     case.reset(RESET_APB)
+    case.result()
     case.poll_status()
     case.quiet(80)
 
@@ -1403,6 +1474,7 @@
         for _ in range(searches):
             case.search(0, 1023)
         case.reset(RESET_APB)
+        case.result()
         case.poll_status()
         case.quiet()
     case.configure(terms, table)
@@ -1431,6 +1503,8 @@
     case.sync()
     case.configure(terms, table)
     case.load()
+    case.search(0, 29)
+    case.load()
     go = case.new_flag()
     case.cap_wait(go)
     views = [case.index.snapshot()]
@@ -1451,6 +1525,7 @@
     case.junk()
     case.ctl_op(OP_RESET_WAIT)
     case.after_reset(RESET_BOTH)
+    case.result()
     case.set_ready(1)
     case.poll_status()
     for address in (m.ADDR_RANGE, m.ADDR_LINK, m.term_address(0, 0), m.table_address(0)):
@@ -1459,15 +1534,16 @@
     case.sync()
     case.quiet()
 
-    def prepare():
+    def prepare(blocks=8):
         if not case.index.valid:
-            small_capture(case, 0, 8, TAG)
+            small_capture(case, 0, blocks, TAG)
             case.sync()
         case.configure(terms, table)
 
     def settle(kind):
         case.ctl_op(OP_RESET_WAIT)
         case.after_reset(kind)
+        case.result()
         case.set_ready(1)
         case.poll_status()
         case.quiet(50)
@@ -1505,13 +1581,14 @@
             command(kind, 2, delay)
             settle(kind)
 
-        # Search end crossing back
-        for delay in range(0, 110_000, 10_000):
-            prepare()
+        # Search end crossing back. The range grows by a block each time, so that RESULT shows
+        # whether a core reset kept the search's word.
+        for step, delay in enumerate(range(0, 110_000, 10_000)):
+            prepare(16)
             case.load()
-            case.set_range(0, 7)
+            case.set_range(0, 3 + step)
             case.set_ready(1)
-            case.arm(case.expected(0, 7))
+            case.arm(case.expected(0, 3 + step))
             case.write(m.ADDR_CMD, 2, refused=False)
             case.ctl_op(OP_WAIT_END, 2000)
             case.reset(kind, delay_ps=delay, wait=False)
@@ -1557,6 +1634,7 @@
     case.cap_wait(go)
     case.ctl_op(OP_RESET_WAIT)
     case.after_reset(RESET_CORE)
+    case.result()
     case.cycle_op(case.record(address=FIRST, link=1), close=700, op=OP_CORE_FIRST)
     small_capture(case, 701, 7, TAG, link=1)
     case.poll_status()
diff -ruN a/tests/run_bench.sh b/tests/run_bench.sh
--- a/tests/run_bench.sh
+++ b/tests/run_bench.sh
@@ -2,9 +2,11 @@
 # Builds tse_top_tb in Verilator and runs every bench case; usage: tests/run_bench.sh [case ...]
 set -euo pipefail
 
-cd "$(dirname "$0")/.."
-root=$(pwd)
+root=$(cd "$(dirname "$0")/.." && pwd)
 build=${BENCH_BUILD:-$root/build/h_tb/verilator}
+mkdir -p "$build"
+build=$(cd "$build" && pwd)
+cd "$root"
 kit=${PDK_ROOT:?PDK_ROOT must point at the kits}/ihp-sg13g2/libs.ref
 export TMPDIR=/tmp
 
@@ -24,7 +26,6 @@
 )
 rtl=(rtl/tse_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/tse_pkg.sv$'))
 
-mkdir -p "$build"
 verilator --binary --timing -j 2 --top-module tse_top_tb +define+FUNCTIONAL \
   -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
   --Mdir "$build" -o tse_top_tb \
@@ -34,14 +35,26 @@
   exit 1
 }
 
+# RUN DIRECTORY
+# The bench reads its cases from build/eco1/src/tests/cases, as sign-off runs it from the
+# repository root. A copy that is not the repository's build/eco1/src is reached through a link
+# in the build folder instead.
+run=$(cd "$root/../../.." && pwd)
+if ! [ "$run/build/eco1/src" -ef "$root" ]; then
+  run=$build/root
+  mkdir -p "$run/build/eco1"
+  ln -sfn "$root" "$run/build/eco1/src"
+fi
+
 # RUN
 failed=0
 seed=0
 for name in "${cases[@]}"; do
   log="$build/$name.log"
+  seed=$((seed + 1))
   start=$(date +%s.%N)
   set +e
-  "$build/tse_top_tb" +test="$name" +verilator+rand+reset+2 +verilator+seed+$((seed += 1)) ${BENCH_ARGS:-} +period_ns=7.5 +verilator+quiet > "$log" 2>&1
+  (cd "$run" && "$build/tse_top_tb" +test="$name" +verilator+rand+reset+2 +verilator+seed+$seed ${BENCH_ARGS:-} +period_ns=7.5 +verilator+quiet) > "$log" 2>&1
   status=$?
   set -e
   seconds=$(echo "$(date +%s.%N) - $start" | bc)
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -176,6 +176,11 @@
         self.assertEqual(regs.read(m.ADDR_PARAM)[0], 8)
         self.assertEqual(regs.read(0x200)[0], 0)
 
+    def test_result_is_read_only(self):
+        regs = m.Registers(8)
+        self.assertFalse(regs.write(m.ADDR_RESULT, 0xFFFF_FFFF))
+        self.assertEqual(regs.read(m.ADDR_RESULT), (0, 0))
+
 
 if __name__ == "__main__":
     unittest.main()
