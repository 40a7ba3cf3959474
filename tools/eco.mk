# ECO settings that name the tools' own output

# Prefix of the clock gates that synthesis infers, which the patch matches by the registers they clock
ECO_INFERRED_GATES := clockgate$$

# Log lines that sum up synthesis and each ECO layout stage
ECO_SYNTH_SUMMARY := FLOW-040
ECO_STAGE_SUMMARY := GRT-0096\|GRT-0118\|DRT-1231
