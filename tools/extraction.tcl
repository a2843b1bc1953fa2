# Extracted wires for the timer

# Hand the extraction to the timer in the session
# The layout tool does this with -for_timing. In OpenROAD the same step is
# write_spef followed by read_spef.
proc extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}
