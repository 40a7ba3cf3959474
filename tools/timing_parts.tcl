# Timer settings beyond OpenROAD's commands, from the clock tree on

# Time the inputs of a gate that carry one signal one by one, as sign-off's timer does
# Timed as switching together, the crossing from region_block_end[128] to read_ends_block in the top read 23 ps
# slower in shift mode at SS than sign-off read it.
if {[llength [info commands set_joint_inputs]]} {
  set_joint_inputs 0
}
