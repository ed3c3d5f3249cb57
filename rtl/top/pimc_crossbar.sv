// Rotation crossbar: at position s branch b takes delay line (b + s) mod 8, which holds term (b + s) mod 8.
module pimc_crossbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [255:0] line_data,
  output logic [255:0] branch_data,
  output logic [23:0]  branch_term
);

  logic [2:0] position;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      position <= '0;
    end else begin
      position <= position + 3'd1;
    end
  end

  for (genvar branch = 0; branch < 8; branch++) begin : g_branch
    logic [2:0]  line;
    logic [31:0] data_complement;
    logic [2:0]  term_complement;

    assign line = 3'(branch) + position;

    // Output registers hold the complement: the library flop has only an
    // inverted output, so the ports are then driven without an inverter.
    always_ff @(posedge clk) begin
      data_complement <= ~line_data[32*line +: 32];
      term_complement <= ~line;
    end

    assign branch_data[32*branch +: 32] = ~data_complement;
    assign branch_term[3*branch +: 3] = ~term_complement;
  end

endmodule
