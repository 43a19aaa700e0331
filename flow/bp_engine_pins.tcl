# ============================================================================
# bp_engine_pins.tcl    Engine pin order on the south edge
# ============================================================================

proc bus_bits {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# West to east. The clock sits mid-edge, with the tile data on both sides of
# it, and the results and scan outputs at the east end.
set engine_pin_order [concat \
    [bus_bits scan_in 0 3] \
    scan_en \
    rst_n \
    [bus_bits engine_id 0 2] \
    vox_hold \
    tile_valid \
    [bus_bits tile_kind 0 1] \
    [bus_bits tile_engine 0 2] \
    [bus_bits tile_index 0 11] \
    [bus_bits tile_data 0 127] \
    clk \
    [bus_bits tile_data 128 255] \
    vox_valid \
    vox_last \
    [bus_bits vox_data 0 15] \
    stat_busy \
    stat_hdr_taken \
    [bus_bits scan_out 0 3] \
]
