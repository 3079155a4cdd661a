# ============================================================================
# eco_extract.tcl  Sign-off parasitics of the routed design
# ============================================================================

# The routed ECO times the design with the parasitics that sign-off reads:
# OpenRCX with the kit's rules, sign-off's cut resistances, and capacitance
# scaled by 1.12 at the slow corner and 0.88 at the fast one.
read_db $::env(ECO_INPUT)

# cut resistances, ohm
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Each scaling applies to the extracted values, not to the last scaled ones.
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(ECO_SPEF)_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(ECO_SPEF)_fast.spef

# No database is written. The extraction rewrites each net's wire as one
# ordered tree, and the detailed router of this build misreads a turn in such
# a tree into an extended point as one diagonal segment (DRT-1010).
