# ECO settings that name the tools' own output

# Log line that sums up synthesis
ECO_SYNTH_SUMMARY := FLOW-040
