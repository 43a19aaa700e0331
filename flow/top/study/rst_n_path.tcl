# ============================================================================
# rst_n_path.tcl    Flat path of each engine's rst_n input, slow corner, func
# ============================================================================

# A study, not a check: it loads both levels as checks/flat_timing.tcl does
# (that script is sourced whole, so its own reports land in FLAT_OUT too)
# and prints the latest path through each engine copy's rst_n pin with the
# clock paths expanded. It reads the cause of the input maximum that flat
# timing gives engine 1's rst_n.

source checks/flat_timing.tcl

foreach engine $::flat_engines {
    puts "=== $engine/rst_n"
    report_checks -path_delay max -through [get_pins $engine/rst_n] \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
