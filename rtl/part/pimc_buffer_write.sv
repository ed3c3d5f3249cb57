// Elastic buffer, lane side: eight flop entries and the Gray write pointer.
// Writing starts at a multiblock start once the core has armed and its read
// pointer reads zero, and then takes every lane word until the arm drops.
module pimc_buffer_write (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [63:0]  payload,
  input  logic         mb_start,
  input  logic         locked,
  input  logic         arm,
  input  logic [3:0]   read_gray,
  output logic [3:0]   write_gray,
  output logic [527:0] entries
);

  logic       writing;
  logic       start;
  logic       write;
  logic [3:0] write_count;
  logic [3:0] count_next;

  assign start = arm && read_gray == 4'd0 && locked && mb_start;
  assign write = rst_n && arm && (writing || start);
  assign count_next = write_count + 4'd1;

  // Write pointer
  always_ff @(posedge clk) begin
    if (!rst_n || !arm) begin
      writing <= 1'b0;
      write_count <= '0;
      write_gray <= '0;
    end else if (write) begin
      writing <= 1'b1;
      write_count <= count_next;
      write_gray <= count_next ^ (count_next >> 1);
    end
  end

  // Entries, one clock gate each
  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic        entry_clk;
    logic [65:0] entry;

    pimc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_count[2:0] == 3'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {locked, mb_start, payload};
    end

    assign entries[66*index +: 66] = entry;
  end

endmodule
