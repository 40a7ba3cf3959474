# Save a stage

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
puts "saved [file tail $::env(STAGE_OUT)]"
