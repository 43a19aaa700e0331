# ============================================================================
# 1_synth.tcl    Top synthesis around the engine macros
# ============================================================================

yosys -import
source flow/platform.tcl
source flow/top/bp_top.cfg

set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

# The SRAM view only lets the engine's source parse.
foreach file [concat [cell_liberty slow {L SL R}] [macro_liberty fakeram_256x64]] {
    read_liberty -lib $file
}

# The engine is hardened apart, so only its ports are read here. Arrays
# stay registers, since the packing slots are written on gated clocks of
# their own, which the memory mapper refuses.
read_slang --ignore-assertions --top $design_name -y rtl -Y .sv \
    --no-implicit-memories --blackboxed-module $engine_master rtl/$design_name.sv
hierarchy -check -top $design_name

# The engine takes no parameter override, but the reader lists its defaults
# on every instance, and the netlist readers of the later stages refuse them.
set engine_dump [tee -q -s result.string dump t:$engine_master]
foreach {match name} [regexp -all -inline {parameter \\(\S+)} $engine_dump] {
    setparam -unset $name t:$engine_master
}

# Equal tap registers of different engines, such as their reset taps, would
# otherwise merge into one flop that serves the whole strip.
opt_clean
setattr -set keep 1 {t:$*dff*} {n:*.tap.*} %i

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

synth -top $design_name -flatten -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# Flops take the names of the registers they hold, bit by bit. The
# station's flops are named after the far columns' nets, so they take a
# prefix by which the floorplan fences them.
splitnets
yosys rename -wire {t:$*DFF*}

yosys cd $design_name
foreach path [split [string trim [tee -q -s result.string select -list {t:$*DFF*} {a:src=*bp_station.sv*} %i]] "\n"] {
    set name [string range $path [string length $design_name/] end]
    yosys rename $name station.[string trimleft $name \\]
}
yosys cd ..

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

# Each constant gets its own tie cell, placed at its load, since a shared
# one would run the engine numbers along the whole strip.
hilomap -hicell TIEHIx1_ASAP7_75t_$flop_vt H -locell TIELOx1_ASAP7_75t_$flop_vt L
splitnets
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_$flop_vt A Y
check -assert -mapped

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

tee -q -o $report_dir/1_synth.stat stat {*}$liberty_args -liberty [sequential_liberty slow R]

proc count_cells {selection} {
    set names [string trim [tee -q -s result.string select -list {*}$selection]]
    return [expr {$names eq "" ? 0 : [llength [split $names "\n"]]}]
}

# Cell count by threshold flavor; the engines are counted apart.
set total [count_cells t:*_ASAP7_75t_*]
set report [open $report_dir/1_synth.vt w]
puts $report [format "%-8s %8s %7s" flavor cells share]
foreach vt {L SL R} {
    set count [count_cells t:*_ASAP7_75t_$vt]
    puts $report [format "%-8s %8d %6.1f%%" $vt $count [expr {100.0 * $count / max(1, $total)}]]
}
puts $report [format "%-8s %8d" cells $total]
puts $report [format "%-8s %8d" engines [count_cells t:$engine_master]]
puts $report [format "%-8s %8d" flops [count_cells {t:DFF* t:SDF* %u}]]
puts $report [format "%-8s %8d" gates [count_cells t:ICG*]]
close $report
