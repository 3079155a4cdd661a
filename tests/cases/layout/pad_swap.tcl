# ============================================================================
# pad_swap.tcl  Two pad pairs swapped across the ring
# ============================================================================

set block [ord::get_db_block]

proc port_pad {block port} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            return [$iterm getInst]
        }
    }
}

proc swap_places {first second} {
    set first_origin  [$first getOrigin]
    set first_orient  [$first getOrient]
    set second_origin [$second getOrigin]
    set second_orient [$second getOrient]
    $first  setPlacementStatus PLACED
    $second setPlacementStatus PLACED
    $first  setOrient $second_orient
    $first  setOrigin {*}$second_origin
    $second setOrient $first_orient
    $second setOrigin {*}$first_origin
}

# sample clock to the east, symbol clock to the west
swap_places [port_pad $block smp_clk] [port_pad $block sym_clk]

# a west VDD pad traded for a north IOVDD pad
swap_places [$block findInst u_pad_west_vdd0] [$block findInst u_pad_north_iovdd0]
