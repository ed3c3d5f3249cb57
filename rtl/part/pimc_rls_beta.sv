// Three lanes of RND(value * RLS_BETA, 16): the forgotten diagonal br, or the
// coefficients cb and sb, which are also saturated to 16 bits. Results are held
// between loads.
module pimc_rls_beta (
  input  logic                  clk,
  input  logic [26:0]           beta_digits,
  input  logic [2:0][19:0]      value,
  input  logic                  saturate,
  input  logic                  load,
  output logic [2:0][19:0]      result
);

  localparam int WIDTH = 38;

  logic                  saturate_q;
  logic                  load_q;
  logic [2:0][1:0][WIDTH-1:0] rows;

  always_ff @(posedge clk) begin
    saturate_q <= saturate;
    load_q <= load;
  end

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    logic [WIDTH-1:0] total;

    pimc_rls_product_sum #(
      .COUNT    (1),
      .A_WIDTH  (20),
      .DIGITS   (9),
      .WIDTH    (WIDTH),
      .OFFSET   (WIDTH'(32768))
    ) u_tree (
      .clk    (clk),
      .a      (value[lane]),
      .digits (beta_digits),
      .addend ('0),
      .rows   (rows[lane])
    );

    assign total = rows[lane][0] + rows[lane][1];

    // Lane 0 carries br unsaturated; it never exceeds the diagonal it came from
    always_ff @(posedge clk) begin
      if (!load_q) begin
        result[lane] <= result[lane];
      end else if (lane != 0 || saturate_q) begin
        if (total[WIDTH-1:31] != '0 && total[WIDTH-1:31] != '1) begin
          result[lane] <= total[WIDTH-1] ? 20'hf8000 : 20'h07fff;
        end else begin
          result[lane] <= 20'($signed(total[31:16]));
        end
      end else begin
        result[lane] <= total[35:16];
      end
    end
  end

endmodule
