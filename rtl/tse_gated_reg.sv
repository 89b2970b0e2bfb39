// Register bank word written through clock gates of its own.
module tse_gated_reg #(
  parameter int               WIDTH       = 32,
  parameter int               GATE_WIDTH  = WIDTH,  // bits behind one clock gate
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] value
);

  for (genvar group = 0; group < WIDTH / GATE_WIDTH; group++) begin : gen_gate
    logic gated_clk;

    tse_clkgate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value[GATE_WIDTH*group +: GATE_WIDTH] <= RESET_VALUE[GATE_WIDTH*group +: GATE_WIDTH];
      end else begin
        value[GATE_WIDTH*group +: GATE_WIDTH] <= write_data[GATE_WIDTH*group +: GATE_WIDTH];
      end
    end
  end

endmodule
