include = "signoff/zfsq.limits.toml"
design = "designs/zfsq_15.json"
patience = 3

# Release 1.5: the release 1.4 RTL with a drain queue that keeps the order of arrival for every
# stream and a turn end that returns a stream to live when the turn took its last group, laid out in
# a new run, with the mends of the turn limit and of a resume at a final stop built in by two
# functional ECOs, and signed off in the functional, scan shift and scan capture modes
[files]
synth = "build/release15/mend/synth/zfsq.v"
def = "build/release15/mend/flow/final.def"
gds = "build/release15/mend/flow/final.gds"

# Release 1.5's two mends are functional ECOs on the layout run's final layout, which stays as it is
# but for the cells below: the turn-limit mend's netlist change removes three, and the repair's
# legalizer moved the others a few sites along their rows beside resized and new neighbours. The list
# is the removed and moved cells of scripts/eco_changes.py between the two final DEFs.
[frozen]
start = "build/release15/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_099235_", "_100374_", "_102549_", "_103317_", "_108604_", "_124406_", "_124419_", "_134633_",
  "_136718_", "_137647_", "_137806_", "_153094_", "_154559_", "_155251_", "_155807_", "_159237_",
  "_159256_", "_160810_", "_160813_", "_160897_", "_163212_", "_165039_", "_166993_", "_168522_",
  "_168740_", "_168754_", "_170994_", "_171120_", "_171161_", "_171176_", "_171177_", "_173498_",
  "hold56115", "hold61243", "rebuffer10988", "rebuffer11000", "rebuffer11002", "rebuffer11005",
  "rebuffer11076", "rebuffer11084", "rebuffer11142", "rebuffer11544", "rebuffer12804",
  "rebuffer12825", "rebuffer12975", "rebuffer14960", "rebuffer14994", "rebuffer18276",
  "rebuffer18923", "rebuffer2124", "rebuffer26679", "rebuffer26980", "rebuffer29678", "rebuffer3721",
  "rebuffer45139", "rebuffer5564", "rebuffer5569", "rebuffer57657", "rebuffer58118", "rebuffer58155",
  "rebuffer6178", "rebuffer6257", "rebuffer6323", "rebuffer6413", "rebuffer7115", "rebuffer7216",
  "rebuffer7227", "rebuffer7235", "rebuffer7237", "rebuffer7298", "rebuffer7471", "remap13903",
  "remap13955", "remap15250", "remap15320", "remap18442", "remap19389", "remap21275", "remap23160",
  "remap23161", "remap23224", 'u_classifier.notify_stream_q\[1\]$_DFF_P_',
  'u_classifier.notify_stream_q\[2\]$_DFF_P_', 'u_refill.join_valid\[1\]$_SDFF_PP0_',
  'u_refill.landing_index\[2\]\[5\]$_DFFE_PP_', 'u_refill.pending\[208\]$_DFFE_PP_',
  'u_refill.pending\[51\]$_DFFE_PP_', 'u_refill.queued\[67\]$_DFFE_PP_',
  'u_spill.spill_done_stream\[2\]$_DFFE_PP_'
]
reason = "the netlist change of the turn-limit mend removes three of them, and the repairs' legalizer moved the others a few sites along their rows to make room for resized and new neighbours"

# no refill record is read twice
[[goal]]
figure = "bench_max_extra_refetches"
max = 0

# The margins of the configuration, those of release 1.2, which no later release may give away: the
# worst setup and hold slack of its whole sign-off, functional hold at FF, scan shift setup at SS and
# scan capture setup at SS
[[goal]]
figure = "setup_slack_ns"
min = 0.033896

[[goal]]
figure = "hold_slack_ns"
min = 0.005164

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.009096

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.066209

[[goal]]
figure = "setup_slack_capture_SS_ns"
min = 4.45993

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
  "u_spill.job_aw_done", "u_spill.job_behind", "u_spill.job_w_done", "u_spill.outstanding_beats",
  "u_spill.outstanding_behind", "u_spill.outstanding_count",
  "u_spill.outstanding_read", "u_spill.outstanding_ring", "u_spill.outstanding_slot",
  "u_spill.outstanding_stream", "u_spill.outstanding_tries", "u_spill.outstanding_write",
  "u_spill.retry_beats", "u_spill.retry_count", "u_spill.retry_ring", "u_spill.retry_slot",
  "u_spill.retry_stream", "u_spill.retry_tries", "u_spill.retry_write", "u_spill.ring_busy",
  "u_spill.ring_used", "u_spill.spill_abort_slot", "u_spill.spill_abort_valid", "u_spill.spill_done_ring",
  "u_spill.spill_done_error", "u_spill.spill_done_ignored", "u_spill.spill_done_slot",
  "u_spill.spill_done_stream", "u_spill.spill_done_valid", "u_spill.w_count",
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


# Faults in the project's own checks, on the final netlist and layout of release 1.5 and its patched
# RTL. Each build step damages a copied build file, and make -o marks that file as up to date, because
# the copy's dates would otherwise make it rebuild the layout.

[[fault]]
name = "banned_cell"
build = "python3 tests/faults/banned_cell.py build/release15/mend/flow/final.v"
command = "make BUILD=build/release15/mend KIT_DIR=build/kit -o build/release15/mend/flow/final.v -o build/kit/allowed_cells.txt final-cells"
says = "banned cell INVxp33_ASAP7_75t_R"
needs = ["build/release15/mend/flow/final.v"]

[[fault]]
name = "scan_link_bypassed"
build = "python3 tests/faults/scan_chain_damage.py bypass build/release15/mend/flow/final.v"
command = "make scan-sim NETLIST=build/release15/mend/flow/final.v"
says = "the scan path reaches"
needs = ["build/release15/mend/flow/final.v"]

# the chain description of the hand-off, written for pattern generation
[[fault]]
name = "scan_chain_description_broken"
build = "python3 tests/faults/scan_chain_damage.py bypass build/release15/mend/flow/final.v"
command = "python3 scripts/scan_chains.py build/release15/mend/flow/final.v build/release15/mend/flow/zfsq_chains.txt --models $FLOW_HOME/platforms/asap7/verilog/stdcell"
says = "breaks after"
needs = ["build/release15/mend/flow/final.v"]

[[fault]]
name = "scan_flop_falling_edge"
build = "python3 tests/faults/scan_chain_damage.py falling-edge build/release15/mend/flow/final.v"
command = "make scan-sim NETLIST=build/release15/mend/flow/final.v"
says = "SCAN SHIFT FAIL"
needs = ["build/release15/mend/flow/final.v"]

# the patch damages the locked RTL, from which make copies and patches the release's sources
[[fault]]
name = "spill_awvalid_unreset"
patch = "tests/faults/spill_awvalid_unreset.patch"
command = "make release15-four-state"
says = "unknown axi_awvalid"

# The report reads the final DEF and SPEF once for each mode, about five minutes.
[[fault]]
name = "clock_net_load"
build = "python3 tests/faults/clock_net_load.py build/release15/mend/flow/final.spef"
command = "make BUILD=build/release15/mend KIT_DIR=build/kit -o build/release15/mend/flow/final.def -o build/release15/mend/flow/final.spef clock-report"
says = "FAIL clock tree"
needs = [
  "build/release15/mend/flow/final.def",
  "build/release15/mend/flow/final.spef",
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

[[fault]]
name = "macro_off_edge"
build = "python3 tests/faults/move_macro.py build/release15/flow/place.def"
command = "make BUILD=build/release15 KIT_DIR=build/kit UTILIZATION_OPEN=0.625 -o build/release15/flow/place.def check-floorplan"
says = "macros flush on the south edge and"
needs = ["build/release15/flow/place.def"]

# the stress soak, on three short seeds, with the discard fix of release 1.3 taken out of the copy
[[fault]]
name = "soak_discard_turn_room"
build = "python3 tests/faults/discard_turn_room.py build/release15/mend/src/rtl/zfsq_refill.sv"
command = "make -o build/release15/mend/src/patched release15-soak R15_SOAK_SEEDS='1 2 3' R15_SOAK_ARGS="
says = "SOAK FAIL"
needs = ["build/release15/mend/src/patched", "build/release15/mend/src/rtl/zfsq_refill.sv"]

[[fault]]
name = "buffers_doubled"
build = "python3 tests/faults/double_buffers.py build/release15/mend/flow/final.def"
command = "python3 scripts/utilization.py build/release15/mend/flow/final.def --open-up-to 0.640"
says = "FAIL utilization"
needs = ["build/release15/mend/flow/final.def"]
