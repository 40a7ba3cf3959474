# ECO layout from its spliced DEF

set design $::env(DESIGN)
source [file join [file dirname [info script]] $design.tcl]
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_IN)
source [file join [file dirname [info script]] save.tcl]
