// APB3 register block with command refusals and the pclk ends of the crossings.
module tse_apb_regs import tse_pkg::*; (
  input  logic                          pclk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          rst_core_n,           // raw, synchronous clear only

  // APB3 SLAVE
  input  logic                          apb_sel,
  input  logic                          apb_enable,
  input  logic                          apb_write,
  input  logic [11:0]                   apb_addr,
  input  logic [31:0]                   apb_wdata,
  output logic [31:0]                   apb_rdata,
  output logic                          apb_ready,
  output logic                          apb_slverr,

  // SEARCH CONFIGURATION, RANGE AND LINK
  output logic [NUM_TERMS-1:0][63:0]    term_address,
  output logic [NUM_TERMS-1:0][15:0]    term_id,
  output logic [NUM_TERMS-1:0][7:0]     term_opcode,
  output logic [NUM_TERMS-1:0][2:0]     term_fields,
  output logic [NUM_TERMS-1:0][31:0]    term_win_lo,
  output logic [NUM_TERMS-1:0][31:0]    term_win_hi,
  output logic [TABLE_WORDS-1:0][31:0]  table_words,
  output logic [9:0]                    range_lo,
  output logic [9:0]                    range_hi,
  output logic [1:0]                    link,
  output logic                          link_enable,

  // HANDSHAKES WITH THE CORE
  output logic                          load_toggle,
  output logic                          start_toggle,
  output logic                          status_request_toggle,
  input  logic                          load_done_toggle,
  input  logic                          search_end_toggle,
  input  logic                          status_ack_toggle,
  input  logic [31:0]                   status_word,
  input  logic                          core_idle,
  input  logic [10:0]                   result_candidates,
  input  logic [15:0]                   result_cycles
);

  localparam logic [31:0] ID_VALUE = 32'h5453_4501;
  localparam int TERM_BASE = 'h040;                     // word address of 0x100
  localparam int TABLE_BASE = 'h100;                    // word address of 0x400
  localparam int TERM_BITS = $clog2(NUM_TERMS);
  localparam int TABLE_BITS = (TABLE_WORDS > 1) ? $clog2(TABLE_WORDS) : 1;

  // CORE RESET AND IDLE
  logic core_reset_sync_n;
  logic core_clear;
  logic core_idle_sync;

  tse_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_rst_core_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .async_in (rst_core_n),
    .sync_out (core_reset_sync_n)
  );

  tse_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_idle_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .async_in (core_idle),
    .sync_out (core_idle_sync)
  );

  assign core_clear = !core_reset_sync_n;

  // REPORT EVENTS
  logic load_done_event;
  logic search_end_event;
  logic status_ack_event;

  tse_toggle_event u_load_done_event (
    .clk         (pclk),
    .rst_n       (rst_n),
    .clear       (core_clear),
    .toggle_in   (load_done_toggle),
    .event_pulse (load_done_event)
  );

  tse_toggle_event u_search_end_event (
    .clk         (pclk),
    .rst_n       (rst_n),
    .clear       (core_clear),
    .toggle_in   (search_end_toggle),
    .event_pulse (search_end_event)
  );

  tse_toggle_event u_status_ack_event (
    .clk         (pclk),
    .rst_n       (rst_n),
    .clear       (core_clear),
    .toggle_in   (status_ack_toggle),
    .event_pulse (status_ack_event)
  );

  // ADDRESS DECODE
  // Byte address bits 1:0 are ignored.
  logic [9:0]            word;
  logic                  unused_addr;
  logic [9:0]            term_offset;
  logic                  term_hit;
  logic [TERM_BITS-1:0]  term_select;
  logic [2:0]            term_register;
  logic                  table_hit;
  logic [TABLE_BITS-1:0] table_select;

  assign word = apb_addr[11:2];
  assign unused_addr = ^apb_addr[1:0];
  assign term_offset = word - 10'(TERM_BASE);
  assign term_hit = (word >= 10'(TERM_BASE)) && (word < 10'(TERM_BASE + 8 * NUM_TERMS)) && (term_offset[2:0] < 3'd6);
  assign term_select = TERM_BITS'(term_offset >> 3);
  assign term_register = term_offset[2:0];
  assign table_hit = (word >= 10'(TABLE_BASE)) && (word < 10'(TABLE_BASE + TABLE_WORDS));
  assign table_select = TABLE_BITS'(word - 10'(TABLE_BASE));

  // STATUS FLAGS
  logic loading_q;
  logic loaded_q;
  logic busy_q;
  logic locked_q;

  // REFUSALS
  logic setup;
  logic write_setup;
  logic config_write;
  logic range_write;
  logic link_write;
  logic command_write;
  logic load_command;
  logic start_command;
  logic load_refused;
  logic start_refused;
  logic refused;
  logic config_accept;
  logic load_accept;
  logic start_accept;

  assign setup = apb_sel && !apb_enable;
  assign write_setup = setup && apb_write;
  assign config_write = write_setup && (term_hit || table_hit);
  assign range_write = write_setup && (word == 10'h005);
  assign link_write = write_setup && (word == 10'h006);
  assign command_write = write_setup && (word == 10'h002);
  assign load_command = command_write && apb_wdata[0];
  assign start_command = command_write && apb_wdata[1];

  assign load_refused = core_clear || loading_q || busy_q || !core_idle_sync;
  assign start_refused = core_clear || loading_q || !loaded_q || busy_q || !core_idle_sync || (range_hi < range_lo);
  assign refused = (config_write && locked_q)
                 || ((range_write || link_write) && busy_q)
                 || (load_command && start_command)
                 || (load_command && load_refused)
                 || (start_command && start_refused);

  assign config_accept = config_write && !locked_q;
  assign load_accept = load_command && !start_command && !load_refused;
  assign start_accept = start_command && !load_command && !start_refused;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      loading_q <= 1'b0;
      loaded_q <= 1'b0;
      busy_q <= 1'b0;
      locked_q <= 1'b0;
      load_toggle <= 1'b0;
      start_toggle <= 1'b0;
    end else if (core_clear) begin
      loading_q <= 1'b0;
      loaded_q <= 1'b0;
      busy_q <= 1'b0;
      locked_q <= 1'b0;
      load_toggle <= 1'b0;
      start_toggle <= 1'b0;
    end else begin
      if (load_accept) begin
        loading_q <= 1'b1;
        locked_q <= 1'b1;
        load_toggle <= !load_toggle;
      end
      if (load_done_event) begin
        loading_q <= 1'b0;
        loaded_q <= 1'b1;
      end
      if (config_accept) begin
        loaded_q <= 1'b0;
      end
      if (start_accept) begin
        busy_q <= 1'b1;
        start_toggle <= !start_toggle;
      end
      if (search_end_event) begin
        busy_q <= 1'b0;
        locked_q <= 1'b0;
      end
    end
  end

  // RANGE AND LINK
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      range_lo <= '0;
      range_hi <= '0;
      link <= '0;
      link_enable <= 1'b0;
    end else begin
      if (range_write && !busy_q) begin
        range_lo <= apb_wdata[9:0];
        range_hi <= apb_wdata[25:16];
      end
      if (link_write && !busy_q) begin
        link <= apb_wdata[1:0];
        link_enable <= apb_wdata[4];
      end
    end
  end

  // TERM REGISTERS
  logic [NUM_TERMS-1:0][31:0] term_address_lo;
  logic [NUM_TERMS-1:0][31:0] term_address_hi;
  logic [NUM_TERMS-1:0][23:0] term_id_op;

  for (genvar term = 0; term < NUM_TERMS; term++) begin : gen_term
    logic term_write;

    assign term_write = config_accept && term_hit && (term_select == TERM_BITS'(term));

    tse_gated_reg #(.WIDTH(32)) u_address_lo (
      .clk        (pclk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (term_write && (term_register == 3'd0)),
      .write_data (apb_wdata),
      .value      (term_address_lo[term])
    );

    tse_gated_reg #(.WIDTH(32)) u_address_hi (
      .clk        (pclk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (term_write && (term_register == 3'd1)),
      .write_data (apb_wdata),
      .value      (term_address_hi[term])
    );

    tse_gated_reg #(.WIDTH(24)) u_id_op (
      .clk        (pclk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (term_write && (term_register == 3'd2)),
      .write_data (apb_wdata[23:0]),
      .value      (term_id_op[term])
    );

    tse_gated_reg #(.WIDTH(3)) u_fields (
      .clk        (pclk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (term_write && (term_register == 3'd3)),
      .write_data (apb_wdata[2:0]),
      .value      (term_fields[term])
    );

    tse_gated_reg #(.WIDTH(32)) u_win_lo (
      .clk        (pclk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (term_write && (term_register == 3'd4)),
      .write_data (apb_wdata),
      .value      (term_win_lo[term])
    );

    tse_gated_reg #(.WIDTH(32), .RESET_VALUE(32'hFFFF_FFFF)) u_win_hi (
      .clk        (pclk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (term_write && (term_register == 3'd5)),
      .write_data (apb_wdata),
      .value      (term_win_hi[term])
    );

    assign term_address[term] = {term_address_hi[term], term_address_lo[term]};
    assign term_id[term] = term_id_op[term][15:0];
    assign term_opcode[term] = term_id_op[term][23:16];
  end

  // TRUTH TABLE
  for (genvar index = 0; index < TABLE_WORDS; index++) begin : gen_table
    tse_gated_reg #(.WIDTH(32)) u_word (
      .clk        (pclk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (config_accept && table_hit && (table_select == TABLE_BITS'(index))),
      .write_data (apb_wdata),
      .value      (table_words[index])
    );
  end

  // STATUS COPY
  // A new request goes out as each copy arrives, so the copy lags the core
  // by one round trip at most.
  logic        request_pending_q;
  logic [31:0] capture_q;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      status_request_toggle <= 1'b0;
      request_pending_q <= 1'b0;
      capture_q <= '0;
    end else if (core_clear) begin
      status_request_toggle <= 1'b0;
      request_pending_q <= 1'b0;
      capture_q <= '0;
    end else if (status_ack_event) begin
      capture_q <= status_word;
      status_request_toggle <= !status_request_toggle;
    end else if (!request_pending_q) begin
      status_request_toggle <= !status_request_toggle;
      request_pending_q <= 1'b1;
    end
  end

  // SEARCH RESULT
  // Taken with the event that clears BUSY, while the core holds the word.
  logic [26:0] result_q;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      result_q <= '0;
    end else if (search_end_event) begin
      result_q <= {result_cycles, result_candidates};
    end
  end

  // READ DATA
  logic [31:0] read_value;
  logic [31:0] term_value;

  always_comb begin
    case (term_register)
      3'd0:    term_value = term_address_lo[term_select];
      3'd1:    term_value = term_address_hi[term_select];
      3'd2:    term_value = {8'b0, term_id_op[term_select]};
      3'd3:    term_value = {29'b0, term_fields[term_select]};
      3'd4:    term_value = term_win_lo[term_select];
      default: term_value = term_win_hi[term_select];
    endcase
  end

  always_comb begin
    read_value = '0;
    if (term_hit) begin
      read_value = term_value;
    end else if (table_hit) begin
      read_value = table_words[table_select];
    end else begin
      case (word)
        10'h000: read_value = ID_VALUE;
        10'h001: read_value = 32'(NUM_TERMS);
        10'h003: read_value = {26'b0, core_idle_sync, locked_q, busy_q, loaded_q, loading_q, core_clear};
        10'h004: read_value = capture_q;
        10'h005: read_value = {6'b0, range_hi, 6'b0, range_lo};
        10'h006: read_value = {27'b0, link_enable, 2'b0, link};
        10'h007: read_value = {result_q[26:11], 5'b0, result_q[10:0]};
        default: read_value = '0;
      endcase
    end
  end

  // ACCESS PHASE OUTPUTS
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
    end else begin
      apb_ready <= setup;
      apb_slverr <= write_setup && refused;
      if (setup) begin
        apb_rdata <= apb_write ? 32'b0 : read_value;
      end
    end
  end

endmodule
