# Clock tree

source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $routing_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Buffer ports that meet logic, and hold port nets that reach only buffers so that repairs keep them so
# An input may reach buffers and inverters, and every output comes from a held buffer of its own. An input into register
# data pins gets a buffer too, since sign-off wants one at every switching port and the port budgets leave some inputs
# without a hold buffer to stand in for it.
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set plain 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|INV)} [$master getName]]} {
        set plain 0
      }
    }
    if {!$plain} {
      insert_buffer -buffer_cell $port_buffer -net [$net getName] \
        -buffer_name port_buffer_[incr port_buffers] -net_name port_net_$port_buffers
    }
  } else {
    set buffer_cell $port_buffer
    foreach {pattern cell} $output_buffers {
      if {[string match $pattern [$bterm getName]]} {
        set buffer_cell $cell
      }
    }
    # Hold its size, or area recovery takes it down to the smallest buffer that meets the load's slew
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [get_ports [$bterm getName]] \
      -buffer_name port_buffer_[incr port_buffers] -net_name port_net_$port_buffers]
    set_dont_touch $buffer
  }
  set port_net [$bterm getNet]
  set held 1
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set held 0
    }
  }
  if {$held} {
    set_dont_touch [get_nets [$port_net getName]]
  }
}
puts "clock: buffered $port_buffers ports that met logic"

# Buffer small gated clocks ahead of the tree, which would leave them bare
# The buffers are held, so that the tree balances the other branches against them.
set small 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set registers 0
  foreach iterm [$net getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 0 && $registers <= $clock_small_registers} {
    set buffer [insert_buffer -buffer_cell $clock_small_buffer -net [$net getName] \
      -buffer_name clock_small_[incr small] -net_name clock_small_net_$small]
    set_dont_touch $buffer
  }
}
puts "clock: buffered $small gated clocks of $clock_small_registers registers or fewer"
detailed_placement

# Build the tree through the clock gates, bounded in skew, from the places of the registers alone
# Clusters chosen by the data paths followed the scan links within each clock gate's branch, and took half as
# many leaf buffers again; by place alone the tree is as large as before the chains were ordered by gate.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew -no_timing \
  -sink_clustering_size $clock_leaf_registers -sink_clustering_max_diameter $clock_leaf_span

# Time the ports against the tree on its estimated wires, as sign-off reads them
set ::clock_tree_built 1
source [file join [file dirname [info script]] signoff_timing.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_signoff_constraints $sdc_file slow fast
estimate_parasitics -placement
report_clock_latency -scenes slow -digits 1
puts [format "clock: mean insertion delay %.1f ps" [mean_clock_arrival clk_core slow]]

# Repair setup, then hold at both corners
set_opt_config -copy_registers off
repair_design
repair_timing -setup -setup_margin $setup_margin
# Let hold repair take the library's delay cells here, then bar them again with the other fractional drives
# The port buffers keep their size through it, since a delay cell in their place drives the whole port net weakly,
# and its delay on extracted wires then falls short of the estimate.
set port_buffer_cells [list]
foreach cell [get_cells -quiet port_buffer_*] {
  if {![[sta::sta_to_db_inst $cell] isDoNotTouch]} {
    lappend port_buffer_cells $cell
  }
}
set_dont_touch $port_buffer_cells
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin [expr {$hold_margin + $hold_estimate_allowance}] {*}$hold_repair_options
set_dont_use [get_lib_cells $hold_delay_cells]
unset_dont_touch $port_buffer_cells
detailed_placement
check_placement -verbose
global_connect

# Report the tree and timing
estimate_parasitics -placement
set reports $::env(STAGE_OUT)
report_cts -out_file $reports.cts.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap input fanout} -format full_clock_expanded > $reports.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports.hold.rpt
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1
  report_clock_skew -scenes $corner -digits 1
}
puts [format "clock: mean insertion delay %.1f ps slow, %.1f ps fast" \
  [mean_clock_arrival clk_core slow] [mean_clock_arrival clk_core fast]]
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min

source [file join [file dirname [info script]] save.tcl]
