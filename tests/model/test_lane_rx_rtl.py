import random
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import pimc_model as pm

BENCH = """
module lane_rx_check;
  logic clk = 0;
  logic rst_n = 0;
  logic [65:0] lane_data = '0;
  logic [63:0] payload;
  logic mb_start, locked, word_valid;
  logic [65:0] words [0:COUNT-1];
  pimc_lane_rx dut (.clk(clk), .rst_n(rst_n), .lane_data(lane_data), .payload(payload),
                    .mb_start(mb_start), .locked(locked), .word_valid(word_valid));
  always #5 clk = ~clk;
  initial begin
    $readmemh("words.hex", words);
    repeat (3) @(posedge clk);
    rst_n <= 1;
    for (int n = 0; n < COUNT + 4; n++) begin
      @(posedge clk);
      lane_data <= n < COUNT ? words[n] : '0;
      $display("%h %0d %0d %0d", payload, mb_start, locked, word_valid);
    end
    $finish;
  end
endmodule
"""

# Reset leaves two zero words in the input registers before word 0.
LEADING_ZEROS = 2
OUTPUT_DELAY = 3 - LEADING_ZEROS


@pytest.mark.skipif(shutil.which("iverilog") is None, reason="iverilog not installed")
@pytest.mark.parametrize("offset", [0, 1, 37, 65])
def test_lane_receiver_rtl_matches_model(tmp_path, offset):
    rng = random.Random(offset)
    samples = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(64 * 12)]
    words = pm.frame_lane(samples, offset, rng)
    (tmp_path / "words.hex").write_text("".join(f"{word:017x}\n" for word in words))
    (tmp_path / "bench.sv").write_text(BENCH.replace("COUNT", str(len(words))))

    subprocess.run(["iverilog", "-g2012", "-o", "sim", "bench.sv",
                    str(ROOT / "rtl/part/pimc_lane_rx.sv")], cwd=tmp_path, check=True)
    run = subprocess.run(["vvp", "-n", "sim"], cwd=tmp_path, check=True,
                         capture_output=True, text=True)
    rows = [line.split() for line in run.stdout.splitlines() if len(line.split()) == 4]

    receiver = pm.LaneReceiver()
    model = [receiver.word(word) for word in [0] * LEADING_ZEROS + words]
    compared = 0
    for index, row in enumerate(rows):
        k = index - OUTPUT_DELAY
        if k < 0 or k >= len(model) or "x" in row[0]:
            continue
        payload, mb_start, locked, valid = model[k]
        assert (int(row[2]), int(row[3])) == (int(locked), int(valid)), f"word {k}"
        if locked:
            assert int(row[0], 16) == payload and int(row[1]) == int(mb_start), f"word {k}"
            compared += 1
    assert compared > 100
