# written by scripts/make_grade.py from signoff/gunnison.shared.toml; edit that file and run make grade-files
# power over the streaming part of the workload run, fed at the sources of gunnison.power.toml
[power]
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[timing]
max_fanout = 8

# scan ports, the specification's budgets in shift and a quarter of the grade's period in func
# These entries follow the locked catch-all, which sets only the driver and load, so they bind the budgets
# as tighter entries.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.875]
output_ns = [0.0, 1.875]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# functional ports while the chains shift, at their func budgets
[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "lbl_*"
modes = ["shift"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 20

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "rrst_n"]
stages = 3
modes = ["func"]
reason = "asynchronous pins, each released through a three-stage reset_sync in every domain that it reaches"

[[crossing]]
scheme = "other"
from = ["rst_n", "rrst_n"]
modes = ["shift"]
reason = "test_mode routes the reset pins around their synchronizers, and the tester holds them inactive while the chains shift"

# register port, rclk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_hold_reg"]
reason = "four-phase request, taken through sync_2ff in reg_file"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.we_hold_reg", "u_reg_port.addr_hold*", "u_reg_port.wdata_hold*"]
reason = "held by reg_port from the request until the acknowledge, and sampled only after the synchronized request"

# register port, clk to rclk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.ack_core_reg"]
reason = "four-phase acknowledge, taken through sync_2ff in reg_port"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.rdata_core*"]
reason = "held by reg_file while the acknowledge is high, and captured only after the synchronized acknowledge"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan, and the chains are stitched after placement"
