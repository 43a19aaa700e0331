# ============================================================================
# vt_share.tcl    SLVT share of a placed or routed level
# ============================================================================

set slvt_limit 0.35

if {![info exists env(CHECK_DB)] || ![file readable $env(CHECK_DB)]} {
    puts "FAIL slvt_share          no readable database in CHECK_DB"
    exit 1
}
read_db $env(CHECK_DB)
set block [ord::get_db_block]

# Standard cells by flavor; taps, fill and macros aside
set counts [dict create L 0 SL 0 R 0]
set total  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    if {![regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor]} {
        puts "FAIL slvt_share          cell [$master getName] has no flavor in its name"
        exit 1
    }
    dict incr counts $flavor
    incr total
}
if {$total == 0} {
    puts "FAIL slvt_share          no standard cells in $env(CHECK_DB)"
    exit 1
}

set share [expr {double([dict get $counts SL]) / $total}]
set detail [format "%s: %.1f%% SLVT of %d cells (L %d, SL %d, R %d), limit %.0f%%" [$block getName] \
    [expr {100 * $share}] $total [dict get $counts L] [dict get $counts SL] [dict get $counts R] [expr {100 * $slvt_limit}]]
if {$share > $slvt_limit} {
    puts "FAIL slvt_share          $detail"
    exit 1
}
puts "PASS slvt_share          $detail"
