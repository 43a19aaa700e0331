# ============================================================================
# clock_slew.tcl    Clock-pin slew of a routed top stage at the typical corner
# ============================================================================

# Sign-off holds the slew at every register clock pin to 60 ps at the
# typical corner. The stages repair at the slow and fast corners, so this
# session loads the typical corner alone, with the stage's extraction, and
# writes the slew at every input pin on a clock net: one line a pin, its
# name and its slew in ps. SLEW_STAGE names the stage, SLEW_SPEF its
# parasitics and SLEW_OUT the file written.

source flow/top/top_common.tcl

set ::clock_tree_built 1
load_stage $::env(SLEW_STAGE) typical
read_spef $::env(SLEW_SPEF)

set block [ord::get_db_block]
set out [open $::env(SLEW_OUT).new w]
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set name [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
        set slew [get_property [get_pins $name] slew_max]
        if {$slew eq ""} {
            error "clock slew: no slew at $name"
        }
        puts $out [format "%s %.2f" $name $slew]
        incr count
    }
}
close $out
if {$count == 0} {
    error "clock slew: no clock pins in $::env(SLEW_STAGE)"
}
file rename -force $::env(SLEW_OUT).new $::env(SLEW_OUT)
puts "clock slew: $count clock pins of $::env(SLEW_STAGE) at the typical corner written to $::env(SLEW_OUT)"
