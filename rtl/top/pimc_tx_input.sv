// Transmit input. The west-edge registers feed one 4-beat FIFO per stream.
// Until the release a FIFO keeps only the newest two beats. From the release
// slot on, every slot takes the oldest beat as the stream's transmit sample,
// an empty FIFO gives zero and a full one drops the arriving beat.
// The FIFOs leave reset on a synchronizer's output (fifo_rst_n), two edges
// before the rest of the top, so that the beat of the first core cycle after
// the core reset is kept.
module pimc_tx_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fifo_rst_n,
  input  logic [127:0] tx_tdata,
  input  logic [3:0]   tx_tvalid,
  input  logic         slot,
  input  logic         run,
  input  logic         clear,
  output logic         take,
  output logic [127:0] sample,
  output logic [3:0]   overflow,
  output logic [3:0]   underflow
);

  logic [127:0] beat_data;
  logic [3:0]   beat_valid;

  // Port registers
  // The valid bits have no reset: a beat taken while the FIFOs are in reset
  // is written and then discarded by the next restart.
  always_ff @(posedge clk) begin
    beat_data <= tx_tdata;
    beat_valid <= tx_tvalid;
  end

  assign take = slot && run;

  for (genvar stream = 0; stream < 4; stream++) begin : g_stream
    logic [31:0] entry_complement [4];
    logic [1:0]  read_pointer;
    logic [1:0]  write_pointer;
    logic [2:0]  count;
    logic [1:0]  read_start;
    logic [1:0]  write_start;
    logic [2:0]  count_start;
    logic        empty;
    logic        pop;
    logic        full;
    logic        push;
    logic        drop_oldest;

    // Restart
    // In reset every edge starts from an empty FIFO and still writes the beat
    // it sees. The last edge in reset therefore writes the beat of the first
    // cycle after the release, and the FIFO runs on from there.
    assign read_start = fifo_rst_n ? read_pointer : 2'd0;
    assign write_start = fifo_rst_n ? write_pointer : 2'd0;
    assign count_start = fifo_rst_n ? count : 3'd0;

    assign empty = count_start == 3'd0;
    assign pop = take && !empty;
    assign full = count_start == 3'd4 && !take;
    assign push = beat_valid[stream] && (!run || !full);
    assign drop_oldest = beat_valid[stream] && !run && count_start == 3'd2;

    // The entries and the sample register hold the complement: the library
    // flop has only an inverted output, so neither the hold paths nor the
    // port need an inverter.
    always_ff @(posedge clk) begin
      if (push) begin
        entry_complement[write_start] <= ~beat_data[32*stream +: 32];
      end
    end

    always_ff @(posedge clk) begin
      write_pointer <= write_start + 2'(push);
      read_pointer <= read_start + 2'(pop || drop_oldest);
      count <= count_start + 3'(push) - 3'(pop || drop_oldest);
    end

    // Sample of the slot
    logic [31:0] sample_complement;

    always_ff @(posedge clk) begin
      if (take) begin
        sample_complement <= empty ? 32'hffffffff : entry_complement[read_pointer];
      end
    end

    assign sample[32*stream +: 32] = ~sample_complement;

    // Sticky flags
    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        overflow[stream] <= 1'b0;
        underflow[stream] <= 1'b0;
      end else begin
        overflow[stream] <= overflow[stream] || (beat_valid[stream] && run && full);
        underflow[stream] <= underflow[stream] || (take && empty);
      end
    end
  end

endmodule
