# Router settings beyond OpenROAD's commands

# Turn the router's noise cures off at the top
# They buffered 2,848 nets into or over the tiles and SRAMs at global route in runs F2 and F4, where no
# net broke a limit of slew, capacitance or fanout, and no limit of the specification or sign-off check
# asks for them. Repeaters at the top are planned by net class at the slew limit instead.
if {$::env(DESIGN) eq "firebrat" && [llength [info commands set_signoff_parts]]} {
  set_signoff_parts -noise_cures 0
}

# Repair hold at the top's global routes only where it misses the margin
# Left to pad the ends that already met the margin, that repair added 367 buffers for 3 ends under it in
# run F7, most of them on the bridge's read data, whose gated tree the global routes estimate about 40 ps
# later than the routed top has it.
if {$::env(DESIGN) eq "firebrat" && [llength [info commands set_signoff_parts]]} {
  set route_hold_options {-hold_missed_only}
}

# Repair hold in the tile only where it misses the margin
# Left to pad the ends that already met the margin, that repair added 193 buffers at the tile's global routes in
# run F7, where no end missed it, most of them between flops of one clock gate and behind the link inputs.
if {$::env(DESIGN) eq "firebrat_tile" && [llength [info commands set_signoff_parts]]} {
  set hold_repair_options {-hold_missed_only}
}
