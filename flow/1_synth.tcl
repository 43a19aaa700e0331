# ============================================================================
# 1_synth.tcl    Synthesis to the slow-corner cells
# ============================================================================

yosys -import
source flow/platform.tcl
source flow/$::env(LEVEL).cfg

set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

# Every flavor is read as a black box, so that wrappers may instantiate any
# kit cell.
foreach file [concat [cell_liberty slow {L SL R}] [macro_liberty $macro_master]] {
    read_liberty -lib $file
}

# Units are found in the folder by their module names.
read_slang --ignore-assertions --keep-hierarchy --top $design_name -y rtl -Y .sv {*}$design_files
hierarchy -check -top $design_name

# The files read, for the make stamp of this stage
set used $design_files
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] "\n"] {
    regsub {\$.*} [string trimleft $module "\\"] {} module
    if {[file exists rtl/$module.sv]} {
        lappend used rtl/$module.sv
    }
}
set listing [open $build_dir/1_synth.files w]
puts $listing [join [lsort -unique $used] "\n"]
close $listing

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

synth -top $design_name -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# Flops take the names of the registers they hold, bit by bit.
splitnets
yosys rename -wire {t:$*DFF*}

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

set flop_vt [lindex $synth_vts 0]
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}

dfflibmap -liberty [sequential_liberty slow $flop_vt] {*}$dont_use_args
opt

# ----------------------------------------------------------------------------
# Logic
# ----------------------------------------------------------------------------

set liberty_args {}
foreach file [cell_liberty slow $synth_vts] {
    lappend liberty_args -liberty $file
}

set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load"
close $constraints

setundef -zero
abc -D $clock_period -constr $build_dir/abc.constr {*}$liberty_args {*}$dont_use_args
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$flop_vt H -locell TIELOx1_ASAP7_75t_$flop_vt L
splitnets
opt_clean -purge
check -assert -mapped

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

tee -q -o $report_dir/1_synth.stat stat {*}$liberty_args -liberty [sequential_liberty slow R] -liberty [macro_liberty $macro_master]

proc count_cells {selection} {
    set names [string trim [tee -q -s result.string select -list {*}$selection]]
    return [expr {$names eq "" ? 0 : [llength [split $names "\n"]]}]
}

# Cell count by threshold flavor; the SRAMs are counted apart.
set total [count_cells t:*_ASAP7_75t_*]
set report [open $report_dir/1_synth.vt w]
puts $report [format "%-8s %8s %7s" flavor cells share]
foreach vt {L SL R} {
    set count [count_cells t:*_ASAP7_75t_$vt]
    puts $report [format "%-8s %8d %6.1f%%" $vt $count [expr {100.0 * $count / max(1, $total)}]]
}
puts $report [format "%-8s %8d" cells $total]
puts $report [format "%-8s %8d" macros [count_cells t:$macro_master]]
puts $report [format "%-8s %8d" flops [count_cells {t:DFF* t:SDF* %u}]]
puts $report [format "%-8s %8d" gates [count_cells t:ICG*]]
close $report
