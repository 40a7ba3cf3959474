# Synthesis of one level

set design $::env(DESIGN)
set out $::env(OUT)
set_thread_count $::env(NUM_THREADS)
puts "synthesis: $design into $out"

# Read the slow corner, flops and clock cells from RVT first
foreach lib $::env(LIBS_SLOW) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# Map logic to LVT, and keep flops and clock gates on RVT, only flops that have a scan twin
set rvt_logic {}
foreach cell [get_lib_cells *_ASAP7_75t_R] {
  if {![regexp {^(DFF|SDF|ICG|TIE)} [get_name $cell]]} {
    lappend rvt_logic [get_name $cell]
  }
}
set_dont_use [concat {*x1p*_ASAP7* *xp*_ASAP7*
  DFF*_ASAP7_75t_L DHL*_ASAP7_75t_L DLL*_ASAP7_75t_L ICG*_ASAP7_75t_L SDF*
  DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_* DHL* DLL*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*} $rvt_logic]

# Read the sources, macros and lower levels as black boxes
set sources {}
set list [open $::env(RTL_LIST)]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] ne ""} {
    lappend sources [string trim $line]
  }
}
close $list
set boxes {}
foreach box $::env(BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $design {*}$boxes $sources

# Keep every register of the source, with its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Add clock gates on register enables, at most 64 flops a gate
set_clock_gating -cells ICGx1_ASAP7_75t_R -max_bits 64

read_sdc -read_dir $::env(SDC_DIR) $::env(SDC)

# Build, keeping the inner stages for the equivalence check
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/synth_stages
write_hints $out/synth_hints

# Write netlist and reports
write_netlist $out/synth.v
report_results > $out/synth_results.rpt
report_cell_usage > $out/synth_cells.rpt
report_design_area > $out/synth_area.rpt
report_checks -path_count 20 > $out/synth_paths.rpt
write_register_record $out/synth_registers.tsv
puts "synthesis: done"
