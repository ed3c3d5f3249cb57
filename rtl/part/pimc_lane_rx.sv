// Lane receiver. We register each PHY word, cut a 66-bit block out of the
// last two words at a slipping bit offset, and hunt for block lock on the
// sync headers. The payload is descrambled (1 + x^39 + x^58) against the
// previous block's scrambled payload, and the sync-header stream is searched
// for the 0,0,0,0,1 pilot that ends every 32-block multiblock.
module pimc_lane_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [65:0] lane_data,
  output logic [63:0] payload,
  output logic        mb_start,
  output logic        locked,
  output logic        word_valid
);

  // Input register
  logic [65:0] word_current;
  logic [65:0] word_previous;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_current <= '0;
      word_previous <= '0;
    end else begin
      word_current <= lane_data;
      word_previous <= word_current;
    end
  end

  // Block alignment
  logic [6:0]   offset;
  logic [131:0] word_pair;
  logic [65:0]  block;
  logic [1:0]   header;
  logic         header_ok;
  logic         header_bit;

  assign word_pair = {word_current, word_previous};
  assign block = 66'(word_pair >> offset);
  assign header = block[1:0];
  assign header_ok = header == 2'b01 || header == 2'b10;
  assign header_bit = header == 2'b10;

  // Descrambler
  logic [57:0]  scrambled_history;
  logic [82:0]  scrambled_stream;
  logic [63:0]  descrambled;

  assign scrambled_stream = {block[26:2], scrambled_history};
  assign descrambled = block[65:2] ^ scrambled_stream[82:19] ^ scrambled_stream[63:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrambled_history <= '0;
    end else begin
      scrambled_history <= block[65:8];
    end
  end

  // Block lock
  logic       block_lock;
  logic [5:0] good_count;
  logic [5:0] window_count;
  logic [4:0] error_count;
  logic [4:0] error_next;
  logic       lock_gained;
  logic       lock_lost;

  assign error_next = error_count + 5'(!header_ok);
  assign lock_gained = !block_lock && header_ok && good_count == 6'd63;
  assign lock_lost = block_lock && error_next == 5'd16;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_lock <= 1'b0;
      good_count <= '0;
      window_count <= '0;
      error_count <= '0;
      offset <= '0;
    end else if (!block_lock) begin
      window_count <= '0;
      error_count <= '0;
      if (!header_ok) begin
        good_count <= '0;
        offset <= offset == 7'd65 ? 7'd0 : offset + 7'd1;
      end else begin
        good_count <= good_count + 6'd1;
        block_lock <= lock_gained;
      end
    end else if (lock_lost) begin
      block_lock <= 1'b0;
      good_count <= '0;
    end else begin
      window_count <= window_count + 6'd1;
      error_count <= window_count == 6'd63 ? 5'd0 : error_next;
    end
  end

  // Multiblock alignment
  // The header history restarts as all ones, so a pilot needs five fresh
  // headers after every loss of lock.
  logic       aligning;
  logic [3:0] header_history;
  logic [4:0] history_next;
  logic       pilot;
  logic       pilot_seen;
  logic [5:0] since_pilot;
  logic [5:0] since_next;
  logic       mb_lock;
  logic       mb_lock_next;
  logic       miss;
  logic       miss_next;
  logic       mb_lost;

  assign aligning = block_lock && !lock_lost;
  assign history_next = {header_history, header_bit};
  assign pilot = history_next == 5'b00001;
  assign since_next = pilot_seen && since_pilot != 6'd63 ? since_pilot + 6'd1 : since_pilot;
  assign miss_next = !pilot && (since_next == 6'd32);
  assign mb_lost = mb_lock && miss && miss_next;

  always_comb begin
    mb_lock_next = mb_lock;
    if (!aligning || mb_lost) begin
      mb_lock_next = 1'b0;
    end else if (!mb_lock && pilot) begin
      mb_lock_next = pilot_seen && since_next == 6'd32;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !aligning || mb_lost) begin
      header_history <= '1;
      pilot_seen <= 1'b0;
      since_pilot <= '0;
      miss <= 1'b0;
      mb_lock <= 1'b0;
    end else begin
      header_history <= history_next[3:0];
      mb_lock <= mb_lock_next;
      if (mb_lock) begin
        if (since_next == 6'd32) begin
          since_pilot <= '0;
          miss <= miss_next;
        end else begin
          since_pilot <= since_next;
        end
      end else if (pilot) begin
        pilot_seen <= 1'b1;
        since_pilot <= '0;
      end else begin
        since_pilot <= since_next;
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload <= '0;
      mb_start <= 1'b0;
      locked <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      payload <= descrambled;
      mb_start <= mb_lock_next && since_next == 6'd1;
      locked <= mb_lock_next;
      word_valid <= aligning;
    end
  end

endmodule
