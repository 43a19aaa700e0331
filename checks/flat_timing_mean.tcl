# ============================================================================
# flat_timing_mean.tcl    Mean clock arrival over the top's own registers
# ============================================================================

# Sourced by the flat timing run right after the sign-off SDC procedures.
# The engines' registers are dropped from the mean, so that the top's port
# budgets count from the same registers as in the top's own sign-off run.
catch {rename ::clock_arrival::latencies_all ""}
rename ::clock_arrival::latencies ::clock_arrival::latencies_all

proc ::clock_arrival::latencies {{skip {}}} {
    set kept {}
    dict for {clock pins} [::clock_arrival::latencies_all $skip] {
        dict for {pin corners} $pins {
            set name [sta::get_full_name $pin]
            set inside 0
            foreach engine $::flat_engines {
                if {[string first "$engine/" $name] == 0} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                dict set kept $clock $pin $corners
            }
        }
    }
    return $kept
}
