# ============================================================================
# check_setup.tcl    Constraint, macro and supply checks of the placement
# ============================================================================

source flow/common.tcl

set check_db   [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/4_place.odb"}]
set check_sdcs [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $design_sdc}]

set failures 0
set report   [open $report_dir/check_setup.rpt w]

proc verdict {item passed detail} {
    global failures report
    set line [format "%-4s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
    puts $line
    puts $report $line
    if {!$passed} {
        incr failures
    }
}

proc first_lines {lines count} {
    set shown [lrange $lines 0 [expr {$count - 1}]]
    if {[llength $lines] > $count} {
        lappend shown "... [expr {[llength $lines] - $count}] more"
    }
    return [join $shown "; "]
}

read_libraries slow
read_db $check_db

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every message while an SDC is read counts, so that an object lookup that
# finds nothing (STA "not found") fails the check.
proc read_checked_sdc {file} {
    utl::redirectStringBegin
    set failed [catch {read_sdc $file} message]
    set output [utl::redirectStringEnd]
    set lines {}
    foreach line [split $output "\n"] {
        if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
            lappend lines [string trim $line]
        }
    }
    if {$failed} {
        lappend lines "read_sdc stopped: $message"
    }
    verdict sdc_objects [expr {[llength $lines] == 0}] "[file tail $file]: [expr {[llength $lines] ? [first_lines $lines 5] : "every object found"}]"
}

# The first SDC is the functional mode. Unconstrained endpoints, unclocked
# registers, loops and clock faults are judged there only: in shift mode the
# clock gates see their test enable held at 1, and OpenSTA then passes no
# clock edge through them, so their registers read as unclocked.
read_checked_sdc [lindex $check_sdcs 0]

sta::redirect_string_begin
check_setup -verbose
set output [string trim [sta::redirect_string_end]]
set lines  [split $output "\n"]
set headers {}
foreach line $lines {
    if {![string match "  *" $line]} {
        lappend headers [string trim $line]
    }
}

# check_setup passes an output port that has no output delay, so each output
# must also end a timed path for setup and hold.
set open_outputs {}
foreach port [all_outputs] {
    foreach side {slack_max slack_min} {
        if {[get_property $port $side] eq "INF"} {
            lappend open_outputs "[get_full_name $port] ($side)"
        }
    }
}
if {[llength $open_outputs]} {
    lappend headers "[llength $open_outputs] output checks untimed: [first_lines $open_outputs 3]"
}

verdict constrained [expr {[llength $headers] == 0}] \
    "[file tail [lindex $check_sdcs 0]]: [expr {[llength $headers] ? [first_lines $headers 4] : "check_setup clean, every output timed"}]"
if {$output ne ""} {
    puts $report $output
}

foreach file [lrange $check_sdcs 1 end] {
    read_checked_sdc $file
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's manufacturing grid equals one database unit, so every origin is
# on it; the origin must also lie on the rows' site grid.
set core     [$block getCoreArea]
set row      [lindex [$block getRows] 0]
set site     [$row getSite]
set grid     [expr {max(1, [$tech getManufacturingGrid])}]
set origin_x [[$row getBBox] xMin]
set origin_y [[$row getBBox] yMin]
set step_x   [$site getWidth]
set step_y   [$site getHeight]

set macros   {}
set problems {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    set status [$inst getPlacementStatus]
    if {$status ni {PLACED FIRM LOCKED}} {
        lappend problems "$name is $status"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name lies outside the core"
    }
    set x [$box xMin]
    set y [$box yMin]
    if {$x % $grid || $y % $grid} {
        lappend problems "$name is off the manufacturing grid"
    }
    if {($x - $origin_x) % $step_x || ($y - $origin_y) % $step_y} {
        lappend problems [format "%s is off the site grid at %.3f %.3f" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
            [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}

verdict macros [expr {[llength $macros] > 0 && [llength $problems] == 0}] \
    "[llength $macros] macros: [expr {[llength $problems] ? [first_lines $problems 4] : "inside the core, on grid, apart, placed"}]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply_pins [expr {[llength $open_pins] == 0}] \
    "[expr {[llength $open_pins] ? "[llength $open_pins] supply pins off their net: [first_lines $open_pins 4]" : "every supply pin on its net"}]"

foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set failed [catch {check_power_grid -net $name} connected]
    if {!$failed && !$connected} {
        set failed 1
        set connected "check_power_grid found unconnected shapes or instances"
    }
    verdict power_grid [expr {!$failed}] "$name: [expr {$failed ? $connected : "connected"}]"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

close $report
if {$failures > 0} {
    puts "check_setup: $failures items failed, see $report_dir/check_setup.rpt"
    exit 1
}
