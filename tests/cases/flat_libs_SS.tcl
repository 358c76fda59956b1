# ============================================================================
# flat_libs_SS.tcl
# Liberty list of the flat timing test
# ============================================================================

set ::so::libs [list "/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz" "/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"]
