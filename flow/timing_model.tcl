# ============================================================================
# timing_model.tcl : Liberty timing model for one corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# Each session loads one corner, because with several loaded the fast
# model gets the slow clock-to-output delays.
set corner $::env(CORNER)
load_stage 7_eco $corner 1
read_spef $results_dir/7_eco.spef

write_timing_model -library_name ${design}_$corner $::env(VIEWS_DIR)/${design}_$corner.lib

# Mean clock arrival at the registers, from which the port budgets count
set arrival [open $::env(VIEWS_DIR)/${design}_$corner.arrival w]
puts $arrival [format "clk %.1f pclk %.1f" [mean_clock_arrival clk] [mean_clock_arrival pclk]]
close $arrival

# Paths through the banks rest on their typical-only view, so the model
# says that it is an estimate
set lib_file $::env(VIEWS_DIR)/${design}_$corner.lib
set handle [open $lib_file r]
set text [read $handle]
close $handle
set handle [open $lib_file w]
puts $handle "/* Estimate: timing through the buffer banks rests on their typical-only view, derated by 10%. */"
puts -nonewline $handle $text
close $handle
