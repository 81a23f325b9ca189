# =============================================================================
# save.tcl : stage database, DEF and netlist
# =============================================================================

set result $::env(BUILD_DIR)/$::env(STAGE_NAME)
write_db $result.odb
write_def $result.def
write_verilog $result.v
