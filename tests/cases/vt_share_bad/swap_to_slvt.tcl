# ============================================================================
# swap_to_slvt.tcl    Copy of a database with most logic in SLVT
# ============================================================================

# Every low-Vt logic cell with an SLVT twin is swapped, which takes the
# share far over the limit.
read_db $env(GOOD_DB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regexp {^(\w+)_ASAP7_75t_L$} [$master getName] -> base]} {
        continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "swapped $swapped cells to SLVT"
write_db $env(BAD_DB)
