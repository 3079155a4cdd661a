# ============================================================================
# unit_in_channel.tcl  Bad floorplan: a decision-unit cell in a channel
# ============================================================================

# The first logic cell of the decision unit goes to the middle of the
# channel between u_ws0 and u_ws1.
set block [ord::get_db_block]
set ws0   [$block findInst u_core/u_xform/u_port/u_ws0/u_sram]
set ws1   [$block findInst u_core/u_xform/u_port/u_ws1/u_sram]
set x     [expr {([[$ws0 getBBox] xMin] + [[$ws0 getBBox] xMax]) / 2}]
set y     [expr {([[$ws0 getBBox] yMax] + [[$ws1 getBBox] yMin]) / 2}]
foreach inst [$block getInsts] {
    if {[string match u_core/u_dec/_* [$inst getName]]} {
        $inst setLocation $x $y
        puts "moved [$inst getName] into the channel"
        break
    }
}
