// Lane transmitter for the benches: 64b/66b blocks, scrambled payload and a
// sync-header stream that ends every multiblock in the 0,0,0,0,1 pilot.
// Block b carries samples 2b and 2b + 1, each {b-derived tag, sample index}.
module lane_source #(
  parameter int SEED = 1
) (
  input  logic        clk,
  input  logic [6:0]  offset,
  input  logic [31:0] first_block,
  input  logic        corrupt_header,
  input  logic        corrupt_pilot,
  input  logic [7:0]  lane_tag,
  output logic [65:0] data,
  output logic [31:0] block_number
);

  logic [57:0]  history;
  logic [131:0] leftover;
  logic [31:0]  header_bits;
  int unsigned  random_state;

  function automatic int unsigned next_random(inout int unsigned state);
    state = state * 1664525 + 1013904223;
    return state;
  endfunction

  function automatic logic [31:0] sample_value(logic [7:0] tag, logic [31:0] index);
    return {tag, index[23:0]};
  endfunction

  initial begin
    random_state = SEED;
    history = 58'h2aaaaaaa5555555 ^ 58'(SEED);
    leftover = '0;
    block_number = first_block;
    header_bits = '0;
    data = '0;
  end

  always @(posedge clk) begin
    logic [63:0]  payload;
    logic [63:0]  scrambled;
    logic [65:0]  block;
    logic [131:0] combined;
    logic         header;
    int           position;

    position = block_number % 32;
    if (position == 0) begin
      for (int p = 0; p < 27; p++) begin
        header_bits[p] = (p % 4 == 3) ? 1'b1 : 1'(next_random(random_state) >> 16);
      end
      header_bits[31:27] = 5'b10000;
    end
    header = header_bits[position];
    if (corrupt_pilot && position == 31) begin
      header = 1'b0;
    end

    payload = {sample_value(lane_tag, 2 * block_number + 1), sample_value(lane_tag, 2 * block_number)};
    for (int i = 0; i < 64; i++) begin
      scrambled[i] = payload[i] ^ history[38] ^ history[57];
      history = {history[56:0], scrambled[i]};
    end

    block = {scrambled, header ? 2'b10 : 2'b01};
    if (corrupt_header) begin
      block[1:0] = 2'b11;
    end

    combined = (132'(block) << offset) | leftover;
    data <= combined[65:0];
    leftover = combined >> 66;
    block_number <= block_number + 1;
  end

endmodule
