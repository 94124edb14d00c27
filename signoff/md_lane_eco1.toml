include = "signoff/md_lane.limits.toml"
design = "eco/design.json"
patience = 3

[vars]
# the synthesized netlist that the ECO layout carries (make eco-reference):
# the base layout's synthesis with the ECO's changed cones, which the
# patched sources' own synthesis (build/eco/synth) is not
synth = "build/eco/reference"
flow = "build/flow/results/asap7/md_lane/eco1"
base = "build/flow/results/asap7/md_lane/main"

[files]
synth = "$synth/md_lane.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

# our own behavioural models: the kit ships none for two of them
[[macro]]
name = "fakeram7_128x64"
model = ["build/eco/src/rtl/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/rtl/models/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/md_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/md_lane.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched by the layout flow"

# port budgets that the locked limits leave open, from the interface specification
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 0.900]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "ms_*"
modes = ["shift"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "ec_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "fs_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 0.900]

[[timing.port]]
name = "hresetn"
modes = ["shift"]
input_ns = [0.0, 0.900]

# board driver and load of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# clock-domain crossings: four-phase handshakes between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.done_ack", "u_ahb_regs.error_ack", "u_ahb_regs.row_req", "u_ahb_regs.start_req", "u_ahb_regs.u_shadow.busy_level_q", "u_ahb_regs.u_shadow.done_req_q", "u_ahb_regs.u_shadow.error_req_q", "u_ahb_regs.u_shadow.row_ack_q", "u_ahb_regs.u_shadow.start_ack_q"]
reason = "request and acknowledge of the four-phase handshakes, and the lane-busy level, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
reason = "the core reset pin, synchronized on both edges by reset_sync"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_fabric_reset_sync.u_sync.stage2", "u_ahb_regs.fabric_reset_q", "u_ahb_regs.u_sync_start_ack.stage*", "u_ahb_regs.u_sync_row_ack.stage*", "u_ahb_regs.u_sync_done_req.stage*", "u_ahb_regs.u_sync_error_req.stage*"]
reason = "registers that take the fabric reset as data: the second stage of its synchronizer, which the release clears and which an assertion cannot change while the first stage is low, and, past the kept gate of fabric_reset_sync that the synchronizer holds low until an assertion has passed through it, the reset's copy for the clk side and the clears of the four synchronizers from clk; make reset-proofs shows that the reset rises only with an hclk edge"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_fabric_reset_sync.u_sync.stage1"]
reason = "the assertion of the fabric reset pin, through a two-flop synchronizer that the pin's release clears"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_fabric_reset_sync.bus_reset_q"]
reason = "the bus outputs' reset flop, which takes the pin at every hclk edge so that HREADYOUT is high and HRESP OKAY from the first edge that sees the assertion, as AHB-Lite asks; it feeds no functional register, only the gates in front of ahb_hreadyout and ahb_hresp, which the master samples an hclk cycle later"

[[crossing]]
scheme = "qualified"
from = ["hresetn"]
reason = "the fabric reset pin reaches the register file only through the kept gate of fabric_reset_sync, which the synchronizer of its assertion holds low; the release is synchronous to hclk and timed"

[[crossing]]
scheme = "reset"
from = ["u_ahb_regs.fabric_reset_q", "u_ahb_regs.u_shadow.reset_level_q"]
reason = "each domain's reset level, synchronized into the other domain so that it clears its half of every handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.quant_reg[*].value", "u_ahb_regs.dequant_reg[*].value", "u_ahb_regs.lambda", "u_ahb_regs.frame_size"]
to = ["u_ahb_regs.u_shadow.shadow_quant", "u_ahb_regs.u_shadow.shadow_dequant", "u_ahb_regs.u_shadow.shadow_lambda", "u_ahb_regs.u_shadow.shadow_frame_size"]
reason = "configuration copied into the core's shadow registers on the synchronized START request, and held by wait states until the core confirms"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.staging", "u_ahb_regs.staging_row"]
to = ["u_ahb_regs.u_shadow.row_data_q", "u_ahb_regs.u_shadow.row_addr_q"]
reason = "the staged rate-table row, taken on the synchronized row request and held until its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_shadow.perf_recon_q", "u_ahb_regs.u_shadow.perf_mb_q", "u_ahb_regs.u_shadow.start_ok_q"]
to = ["u_ahb_regs.perf_recon_q", "u_ahb_regs.perf_mb_q", "u_ahb_regs.busy_flag", "u_ahb_regs.hrdata_q", "u_ahb_regs.irq_q", "u_ahb_regs.irq_status"]
reason = "performance figures held with the frame-done request, and the START outcome, which changes only as the START acknowledge rises and keeps its value through a core reset (make reset-proofs), read on hclk while the synchronized handshake is high"

# AHB-Lite input that the register file does not decode
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer is taken on htrans[1] alone (NONSEQ or SEQ), as the interface specification (Register file) gives it"

# the ECO starts from the final layout of release 1.0
[frozen]
start = "$base/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]

# the gates that the patch sweeps out of the old cones (build/eco/patch/plan.txt)
except = ["_110493_", "_134038_", "_134037_", "_127258_", "_127265_", "_127264_", "_110280_", "_110279_",
  "_110278_", "_110277_", "_096171_", "_127261_", "_127260_", "_127292_", "_127291_", "_127290_", "_127288_",
  "_110394_", "_110393_", "_110392_", "_127289_", "_119042_", "_127287_", "_110275_", "_110274_"]
reason = "the ECO replaces the fan-in cones of six ahb_regs registers, and these gates of the old cones drive nothing afterwards"

# targets of the ECO, from its plan: 102 gates of the new cones, an input
# buffer for each of the five ports that had no loads, at most four hold
# buffers in front of each of the six changed registers, and the 25 gates
# swept out; no start cell moves or changes size
[[goal]]
figure = "cells_added"
max = 130

[[goal]]
figure = "cells_removed"
max = 26

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# about 200 nets that the patch creates or reconnects, and as many again for
# neighbouring wires that the router moves
[[goal]]
figure = "nets_rerouted"
max = 400
