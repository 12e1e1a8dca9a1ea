# gatesyn script: the block on the restricted cells at the slow corner

set kit $::env(KIT_DIR)
set out $::env(SYNTH_OUT)
set top $::env(SYNTH_TOP)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries, RVT first so that its units count and its cells lead, macros last
foreach flavour $::env(SYNTH_FLAVOURS) {
  foreach family {SEQ INVBUF SIMPLE AO OA} {
    read_liberty $kit/lib/asap7sc7p5t_${family}_${flavour}_SS.lib
  }
}
foreach macro_lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $macro_lib
}

read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
foreach flavour $::env(SYNTH_FLAVOURS) {
  set suffix [dict get {RVT R LVT L SLVT SL} $flavour]
  read_lef $kit/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}

# Flops and clock gates stay RVT, and scan flops come with the layout.
set_dont_use -quiet {*DFF*_ASAP7_75t_L *DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# figures of the layout estimate, such as leak_price for the low-Vt twins
if {[info exists ::env(SYNTH_FIGURES)] && $::env(SYNTH_FIGURES) ne ""} {
  set_layout_estimate -figures $::env(SYNTH_FIGURES)
}

# registers as written, for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The reset synchronizers keep their borders, so that their scan bypass stays one
# cell whose select case analysis can hold. Merged with the logic behind it, the raw
# reset reached every flop through gates that no constant cuts.
set_keep_hierarchy -ports zfsq_reset_sync

# sources
set parameters {}
foreach setting $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $setting
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_FILES)

# the constraints source the sign-off helper from its own folder
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival, which the helper can only
# name once the tree is built. Without a latency gatesyn counts them from the clock
# source and takes the whole estimated tree off every output, so set it to zero here.
set_clock_latency 0 [all_clocks]

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt
write_netlist $out/$top.v
