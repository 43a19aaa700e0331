# ============================================================================
# 5_cts.tcl    Clock tree and repair at both corners
# ============================================================================

source flow/common.tcl

# The slow corner comes first, so the tree is built for it.
load_stage 4_place $repair_corners

set block [ord::get_db_block]

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# View SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well apart from the registers beside them. Their clock pins leave the net
# now and join the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $inst [$pin getNet]]
    $pin disconnect
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

clock_tree_synthesis \
    -root_buf $clock_buffer \
    -buf_list $clock_buffer \
    -sink_clustering_enable \
    -repair_clock_nets

proc box_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf nets of the ungated tree below one root net, each with the place of
# its driver
proc ungated_leaves {root} {
    set leaves {}
    set nets   [list $root]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            } elseif {[string match SDFH* $master] || [string match DFF* $master]} {
                incr flops
            }
        }
        if {$flops > 0 && $net ne $root} {
            lappend leaves [list $net {*}[box_center [[[$net getFirstOutput] getInst] getBBox]]]
        }
    }
    return $leaves
}

# Each SRAM gets a clock buffer of its own beside it, fed from the net that
# drives the nearest register leaf, so that it sits at the leaves' level of
# the tree without loading a leaf and slowing its registers' edges.
set sram_buffers 0
foreach entry $sram_clocks {
    lassign $entry inst root
    set pin    [$inst findITerm clk]
    lassign [box_center [$pin getBBox]] x y
    set best   ""
    set reach  0
    foreach leaf [ungated_leaves $root] {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $reach} {
            set best  $net
            set reach $distance
        }
    }
    if {$best eq ""} {
        error "no register leaf of [$root getName] for [$inst getName]"
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set parent      [[$leaf_buffer findITerm A] getNet]
    set buffer      [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$sram_buffers]
    set output      [odb::dbNet_create $block clknet_sram_$sram_buffers]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $output
    $pin connect $output
    $buffer setLocation [expr {$x - [ord::microns_to_dbu 4.0]}] $y
    $buffer setPlacementStatus PLACED
    incr sram_buffers
    puts [format "%s clocked beside %s, %.1f um away" [$inst getName] [$leaf_buffer getName] [ord::dbu_to_microns $reach]]
}

global_connect

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement

report_corners 5_cts_tree
report_clock_skew -setup > $report_dir/5_cts_tree.skew.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement

repair_timing -setup -hold \
    -setup_margin $setup_margin \
    -hold_margin  $hold_margin \
    -repair_tns   100 \
    -verbose

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Save and report
# ----------------------------------------------------------------------------

save_stage 5_cts

estimate_parasitics -placement
report_stage 5_cts
