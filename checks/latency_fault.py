"""Copy of the RTL whose output register is followed by more stages, for the latency check to fail on.

usage: latency_fault.py RTL_DIR OUT_DIR STAGES
"""

import shutil
import sys
from pathlib import Path

rtl, out, stages = Path(sys.argv[1]), Path(sys.argv[2]), int(sys.argv[3])
shutil.rmtree(out, ignore_errors=True)
shutil.copytree(rtl, out)

path = out / "csf_insert.sv"
text = path.read_text()
edits = {
    "      tx_data <= '0;\n      tx_valid <= 1'b0;\n      tx_frame <= 1'b0;\n":
        "      late_data[0] <= '0;\n      late_valid[0] <= 1'b0;\n      late_frame[0] <= 1'b0;\n",
    "      tx_data <= word;\n      tx_valid <= e_valid;\n      tx_frame <= e_valid && e_frame_start;\n":
        "      late_data[0] <= word;\n      late_valid[0] <= e_valid;\n      late_frame[0] <= e_valid && e_frame_start;\n",
}
for old, new in edits.items():
    if text.count(old) != 1:
        sys.exit(f"latency_fault: the output register of {path.name} has changed")
    text = text.replace(old, new)

delay = f"""
  logic [127:0] late_data [{stages}];
  logic         late_valid [{stages}];
  logic         late_frame [{stages}];

  always_ff @(posedge clk) begin
    for (int stage = 1; stage < {stages}; stage++) begin
      late_data[stage] <= rst_n ? late_data[stage - 1] : '0;
      late_valid[stage] <= rst_n && late_valid[stage - 1];
      late_frame[stage] <= rst_n && late_frame[stage - 1];
    end
    tx_data <= rst_n ? late_data[{stages} - 1] : '0;
    tx_valid <= rst_n && late_valid[{stages} - 1];
    tx_frame <= rst_n && late_frame[{stages} - 1];
  end

endmodule"""
head, tail = text.rsplit("endmodule", 1)
path.write_text(head.rstrip("\n") + "\n" + delay + tail)
