# ============================================================================
# rc_check.tcl  Wire estimates of a global-routed design written as SPEF
# ============================================================================

# The placement and global-route estimates of one database are written out,
# so that flow/rc_compare.py can hold them against sign-off's extraction.
set libs [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
              $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    lappend libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(RC_ODB)
read_sdc $::env(RC_SDC)
unset -nocomplain ::env(CORNERS)
source $::env(RC_LAYERS)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

estimate_parasitics -placement -spef_file $::env(RC_OUT)/placement.spef
global_route -allow_congestion -congestion_iterations 30
estimate_parasitics -global_routing -spef_file $::env(RC_OUT)/global_route.spef
