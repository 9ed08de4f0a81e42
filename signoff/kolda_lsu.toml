include = "signoff/kolda_lsu.limits.toml"
design = "designs/kolda_lsu.json"
patience = 4

# The layout of the ECO's closing step ("eco_swap", make eco), the top's
# final database; "-D variant=base" reads the flow's own routed top, and
# "eco_a" and "eco_b" the ECO's two routed rounds.
[vars]
variant = "eco_swap"

[files]
synth = "build/flow/kolda_lsu/results/asap7/kolda_lsu/base/1_2_yosys.v"
odb = "build/flow/kolda_lsu/results/asap7/kolda_lsu/$variant/6_final.odb"
gds = "build/flow/kolda_lsu/results/asap7/kolda_lsu/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kolda_lsu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kolda_lsu.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

[[macro]]
name = "kolda_slice"
lef = "views/kolda_slice/kolda_slice.lef"
gds = "build/flow/kolda_slice/results/asap7/kolda_slice/base/6_final.gds"
lib = { slow = "views/kolda_slice/kolda_slice_slow.lib", typical = "views/kolda_slice/kolda_slice_typ.lib", fast = "views/kolda_slice/kolda_slice_fast.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.u_handshake.request", "u_reg_block.u_handshake.acknowledge", "u_reg_block.u_handshake.core_running", "idle", "u_reg_block.u_core.fill_error", "u_tag_clear.core_in_reset"]
reason = "single bits between clk and hclk, each through its kolda_sync: the request into u_request_sync on clk; the acknowledge, the core's running flag, idle, the fill error and the tag clear's in-reset level into u_acknowledge_sync, u_running_sync and the three status synchronizers on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.u_handshake.access_index", "u_reg_block.u_handshake.access_write", "u_reg_block.u_handshake.access_data"]
reason = "the payload is loaded on hclk only at the launch and held; the core takes it only in the cycle of the request's rising edge out of u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.u_handshake.read_data", "u_reg_block.u_handshake.refused"]
reason = "read data and the verdict are loaded on clk only at the core's action and held; the slave takes them only while the acknowledge out of u_acknowledge_sync is high"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two flops of u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode u_reset_sync passes rst_n straight to the core registers, so the tester drives the reset itself and holds it still through each shift"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched into chains after it"

# Budgets for ports that the specification times only in one mode. The AHB
# reset is synchronous to hclk and takes the AHB budget. In shift mode the
# functional ports keep their functional budgets against the 10 ns clocks, and
# in functional mode the scan data ports take 40% of the core period.
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "CONFIG is the only writable register and has four bits, so write data bits 31 to 4 are ignored as the register map states; htrans[0] only tells SEQ from NONSEQ and BUSY from IDLE, and the slave serves single word transfers and answers BUSY like IDLE"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches of the scan chains, in each hop between two clock branches and behind each slice's scan_out pin; they feed only scan inputs, which scan_en low ignores"

[[timing.port]]
name = "hresetn"
modes = ["func", "shift"]
input_ns = [0.0, 1.1]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4704]
output_ns = [0.0, 0.4704]

[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "wb_*"
modes = ["shift"]
output_ns = [0.0, 0.59]

[[timing.port]]
name = ["miss_*", "fill_*"]
modes = ["shift"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[coverage.exclude]]
module = "kolda_miss_queue"
text = ["count != (POINTER + 1)'(DEPTH)"]
reason = "no input fills the queue: DEPTH is MISS_LINES, every CAM entry is queued at most once until its miss request is taken, and the output register takes the head whenever it is empty, so a full queue would need MISS_LINES + 1 lines waiting for their miss requests"
