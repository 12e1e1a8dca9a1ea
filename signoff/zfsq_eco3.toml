include = "signoff/zfsq.limits.toml"
design = "designs/zfsq_eco3.json"
patience = 3

# Release 1.3: three drain scheduler faults that the protocol model found and two refill engine
# faults that the stress run found, mended by a functional ECO on the final layout of release 1.2,
# signed off in the functional, scan shift and scan capture modes
[files]
synth = "build/eco3/synth/zfsq.v"
def = "build/eco3/flow/final.def"
gds = "build/eco3/flow/final.gds"

[frozen]
start = "build/eco2/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The netlist change removes the first 59 cells, as the count before the build lists them
# (runs/eco3.rst). The repair's legalizers in the ECO stage and the trim moved the last 74 a few
# sites along their rows, for resized and new neighbours on the paths that the change slowed; the
# stages list them in eco1_moved.txt and eco3_trim_moved.txt.
except = [
  "_085319_", "_085329_", "_085341_", "_102720_", "_102850_", "_102856_", "_103113_", "_103120_",
  "_103140_", "_103148_", "_103158_", "_103165_", "_103173_", "_103178_", "_103182_", "_109145_",
  "_110417_", "_113057_", "_113066_", "_113469_", "_114059_", "_114060_", "_114435_", "_121291_",
  "_121292_", "_121845_", "_121846_", "_121863_", "_121864_", "_122092_", "_124644_", "_124793_",
  "_127828_", "_127833_", "_129828_", "_129829_", "_130192_", "_130195_", "_133553_", "_133554_",
  "_133555_", "_133556_", "_138990_", "_140734_", "_140743_", "_140744_", "_140746_", "_140747_",
  "_140824_", "_152597_", "rebuffer9472", "remap25173", "remap25268", "remap25408", "remap25410",
  "remap25411", "remap26126", "remap26276", "remap27573", "_085737_", "_085920_", "_085928_",
  "_099139_", "_099161_", "_099163_", "_099167_", "_099169_", "_099177_", "_101521_", "_102738_",
  "_102973_", "_110343_", "_124230_", "_127541_", "_127551_", "_127560_", "_127572_", "_128306_",
  "_128307_", "_135457_", "_139232_", "_139652_", "_139759_", "_139866_", "_139880_", "_141446_",
  "_141501_", "_141677_", "_141733_", "_141792_", "_144391_", "_150203_", "_150273_", "_152477_",
  "_152482_", "rebuffer16795", "rebuffer16955", "rebuffer17405", "rebuffer17408", "rebuffer18732",
  "rebuffer18808", "rebuffer22651", "rebuffer23282", "rebuffer23285", "rebuffer23286",
  "rebuffer23287", "rebuffer23321", "rebuffer23493", "rebuffer23589", "rebuffer26481",
  "rebuffer5628", "rebuffer5724", "remap14314", "remap15382", "remap15384", "remap15385",
  "remap15387", "remap18382", "remap18472", "remap20142", "remap23954", "remap24203", "remap24205",
  "remap26817", "remap26830", "remap26880", "remap27268", "remap27310", "remap27311", "remap27312",
  'u_refill.tag_slot\[12\]\[4\]$_DFFE_PP_', 'u_refill.tag_slot\[9\]\[3\]$_DFFE_PP_',
  'u_refill.window_present\[1\]\[0\]$_DFFE_PP_'
]
reason = "the netlist change of the patched logic removes the first 59, as counted before the ECO was built, and the repair's legalizers moved the other 74 a few sites along their rows to make room for resized and new neighbours"

# the ECO's own targets, with the derivation of the bounds in runs/eco3.rst, written before the build
[[goal]]
figure = "bench_max_extra_refetches"
max = 0

# the worst setup and hold slack of release 1.2's whole sign-off, which the ECO may not give away
[[goal]]
figure = "setup_slack_ns"
min = 0.033896

[[goal]]
figure = "hold_slack_ns"
min = 0.005164

# and the other margins of release 1.2 that the ECO may not give away, each from the timing checks of
# that release's layout: functional hold at FF (its scan path between the pending flags), scan shift
# setup at SS and scan capture setup at SS (the scan enable tree)
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.009096

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.066209

[[goal]]
figure = "setup_slack_capture_SS_ns"
min = 4.45993

[[goal]]
figure = "cells_added"
max = 580

[[goal]]
figure = "cells_removed"
max = 59

[[goal]]
figure = "cells_moved"
max = 102

[[goal]]
figure = "nets_rerouted"
max = 2623

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# functional mode first, then scan shift and scan capture
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# The capture clocks come from the tester at the shift rate. The locked limits bind only func and
# shift, so the capture mode's clock and port entries are the project's own.
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# interface budgets hold in scan shift too
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "eg_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "ats_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# interface budgets hold in scan capture too
[[timing.port]]
name = "in_*"
modes = ["capture"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "eg_*"
modes = ["capture"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "axi_*"
modes = ["capture"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "ats_*"
modes = ["capture"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "csr_*"
modes = ["capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports: a third of the cycle in functional use, 40% of the shift period in shift and capture,
# where scan_en is a test input of both clocks
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["capture"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["capture"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [0.0, 4.0]

# outputs that the AXI constants and the ring's 256-byte alignment fix
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awaddr[6]", "axi_awaddr[7]", "axi_arlen", "axi_arsize", "axi_arburst", "axi_arlock", "axi_arcache", "axi_arprot", "axi_arqos", "axi_arregion", "axi_awid", "axi_awlen", "axi_awsize", "axi_awburst", "axi_awlock", "axi_awcache", "axi_awprot", "axi_awqos", "axi_awregion", "axi_wstrb"]
reason = "every burst is eight full 32-byte beats at a 256-byte aligned ring slot, spill writes use one ID, and the interface specification fixes lock, cache, protection, QoS and region"

# inputs that the specification ignores
[[allow]]
what = "unread_input"
names = ["ats_event[10]", "ats_event[11]", "ats_event[12]", "ats_event[13]", "ats_event[14]", "ats_event[15]", "ats_event[16]", "ats_event[17]", "ats_event[18]", "ats_event[19]", "ats_event[20]", "ats_event[21]", "ats_event[22]", "ats_event[23]", "ats_event[24]", "ats_event[25]", "ats_event[26]", "ats_event[27]", "ats_event[28]", "ats_event[29]", "ats_event[30]", "ats_event[31]", "axi_bid", "axi_bresp[0]", "axi_rresp[0]"]
reason = "ATS event bits 31 to 10 are ignored; B responses come in issue order for the one write ID, so BID is not needed; bit 0 of a response only tells OKAY from EXOKAY or SLVERR from DECERR, which are handled alike"

# register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_level", "u_regs.ack_level"]
reason = "four-phase request and acknowledge levels of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_addr", "u_regs.hold_write", "u_regs.hold_wdata"]
reason = "address, direction and write data are held in reg_clk flops while the request level is up, and the core side uses them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
reason = "read data is held in core_clk flops while the acknowledge level is up, and the reg_clk side captures it only after the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_sync.stable"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.meta", "u_reg_reset_sync.stable"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in scan shift the reset synchronizers are bypassed by scan_mode and the tester holds both resets inactive"

# The synchronized resets assert asynchronously by design. In func each pin clears its
# synchronizer's stable flop at once, and the flops below take that output within the
# cycle. Only these destinations are listed, so a new use of the pins fails.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = [
  "core_classifier_rst_n", "core_merge_rst_n", "core_park_rst_n", "core_refill_rst_n", "core_regs_rst_n",
  "core_spill_rst_n", "u_refill.ar_busy", "u_refill.r_valid_q", "u_spill.axi_awvalid_q",
  "u_spill.ev_spill_fail", "u_spill.ev_spill_retry", "u_spill.give_up_hold", "u_spill.give_up_stream",
  "u_spill.job_aw_done", "u_spill.job_w_done", "u_spill.outstanding_beats", "u_spill.outstanding_count",
  "u_spill.outstanding_read", "u_spill.outstanding_ring", "u_spill.outstanding_slot",
  "u_spill.outstanding_stream", "u_spill.outstanding_tries", "u_spill.outstanding_write",
  "u_spill.retry_beats", "u_spill.retry_count", "u_spill.retry_ring", "u_spill.retry_slot",
  "u_spill.retry_stream", "u_spill.retry_tries", "u_spill.retry_write", "u_spill.ring_busy",
  "u_spill.ring_used", "u_spill.spill_abort_slot", "u_spill.spill_abort_valid", "u_spill.spill_done_ring",
  "u_spill.spill_done_slot", "u_spill.spill_done_stream", "u_spill.spill_done_valid", "u_spill.w_count",
  "u_spill.w_data", "u_spill.w_last"
]
modes = ["func"]
reason = "in func the pin clears u_core_reset_sync.stable asynchronously; the units' reset stage flops take its output as data, and registers of the spill and refill engines whose next state reads the ready and valid gates that AND it in; one may capture a wrong value at the first edge after the pin falls, but a reset lasts at least four cycles, so the stage holds 0 from the second edge and these registers are cleared by the third, or are not read before they are written again"

[[crossing]]
scheme = "other"
from = ["reg_rst_n"]
to = [
  "u_regs.csr_ack_q", "u_regs.csr_rdata_q", "u_regs.port_state", "u_regs.request_level", "u_regs.request_q",
  "u_regs.u_ack_sync.meta", "u_regs.u_ack_sync.stable"
]
modes = ["func"]
reason = "in func the pin clears u_reg_reset_sync.stable asynchronously, and the register bridge's port registers and acknowledge synchronizer take its output as their synchronous reset; one may capture a wrong value at the first reg_clk edge after the pin falls, but a reset lasts at least four cycles, so they are cleared at the second edge, while the csr_ack gate holds the port low"


# Faults in the project's own checks, on the ECO's final netlist, layout and patched RTL. The
# floorplan check has no entry: the ECO has no placement stage of its own, and the frozen
# outline, pins and macros are judged by the sign-off command.

[[fault]]
name = "banned_cell"
build = "python3 tests/faults/banned_cell.py build/eco3/flow/final.v"
command = "make BUILD=build/eco3 KIT_DIR=build/kit -o build/eco3/flow/final.v -o build/kit/allowed_cells.txt final-cells"
says = "banned cell INVxp33_ASAP7_75t_R"
needs = ["build/eco3/flow/final.v"]

[[fault]]
name = "scan_link_bypassed"
build = "python3 tests/faults/scan_chain_damage.py bypass build/eco3/flow/final.v"
command = "make scan-sim NETLIST=build/eco3/flow/final.v"
says = "the scan path reaches"
needs = ["build/eco3/flow/final.v"]

# the chain description of the hand-off, written for pattern generation from release 1.2
[[fault]]
name = "scan_chain_description_broken"
build = "python3 tests/faults/scan_chain_damage.py bypass build/eco3/flow/final.v"
command = "python3 scripts/scan_chains.py build/eco3/flow/final.v build/eco3/flow/zfsq_chains.txt --models $FLOW_HOME/platforms/asap7/verilog/stdcell"
says = "breaks after"
needs = ["build/eco3/flow/final.v"]

[[fault]]
name = "scan_flop_falling_edge"
build = "python3 tests/faults/scan_chain_damage.py falling-edge build/eco3/flow/final.v"
command = "make scan-sim NETLIST=build/eco3/flow/final.v"
says = "SCAN SHIFT FAIL"
needs = ["build/eco3/flow/final.v"]

# the patch damages the locked RTL, from which make copies and patches the ECO's sources
[[fault]]
name = "spill_awvalid_unreset"
patch = "tests/faults/spill_awvalid_unreset.patch"
command = "make eco3-four-state"
says = "unknown axi_awvalid"

# The report reads the final DEF and SPEF once for each mode, about five minutes.
[[fault]]
name = "clock_net_load"
build = "python3 tests/faults/clock_net_load.py build/eco3/flow/final.spef"
command = "make BUILD=build/eco3 KIT_DIR=build/kit -o build/eco3/flow/final.def -o build/eco3/flow/final.spef clock-report"
says = "FAIL clock tree"
needs = [
  "build/eco3/flow/final.def",
  "build/eco3/flow/final.spef",
  "build/kit/lib/asap7sc7p5t_SEQ_RVT_SS.lib",
  "build/kit/lib/asap7sc7p5t_SEQ_LVT_SS.lib",
  "build/kit/lib/asap7sc7p5t_SEQ_SLVT_SS.lib",
  "build/kit/lib/asap7sc7p5t_SIMPLE_RVT_SS.lib",
  "build/kit/lib/asap7sc7p5t_SIMPLE_LVT_SS.lib",
  "build/kit/lib/asap7sc7p5t_SIMPLE_SLVT_SS.lib",
  "build/kit/lib/asap7sc7p5t_SEQ_RVT_FF.lib",
  "build/kit/lib/asap7sc7p5t_SEQ_LVT_FF.lib",
  "build/kit/lib/asap7sc7p5t_SEQ_SLVT_FF.lib",
  "build/kit/lib/asap7sc7p5t_SIMPLE_RVT_FF.lib",
  "build/kit/lib/asap7sc7p5t_SIMPLE_LVT_FF.lib",
  "build/kit/lib/asap7sc7p5t_SIMPLE_SLVT_FF.lib"
]
release = true

# the stress soak, on three short seeds, with the discard fix of release 1.3 taken out of the copy
[[fault]]
name = "soak_discard_turn_room"
build = "python3 tests/faults/discard_turn_room.py build/eco3/src/rtl/zfsq_refill.sv"
command = "make -o build/eco3/src/patched eco3-soak ECO3_SOAK_SEEDS='1 2 3' ECO3_SOAK_ARGS="
says = "SOAK FAIL"
needs = ["build/eco3/src/patched", "build/eco3/src/rtl/zfsq_refill.sv"]

[[fault]]
name = "buffers_doubled"
build = "python3 tests/faults/double_buffers.py build/eco3/flow/final.def"
command = "python3 scripts/utilization.py build/eco3/flow/final.def"
says = "FAIL utilization"
needs = ["build/eco3/flow/final.def"]
