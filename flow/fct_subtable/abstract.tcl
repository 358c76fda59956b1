# ============================================================================
# abstract.tcl
# LEF and timing views of the routed partition
# ============================================================================

set view $::env(FCT_VIEW)
set out  $::env(FCT_ABSTRACT)
set odb  $::env(RESULTS_DIR)/6_final.odb

# ---- LEF
# The bloated obstructions stop at the partition's core and leave a sliver
# along its edges open to the top's router, so the routing layers are covered
# to the outline. The session is not saved.
proc write_lef {odb file} {
  read_db $odb
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach name {M1 M2 M3 M4 M5 M6} {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $file
}

# ---- timing view
# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output. The constraints have no set_driving_cell, which
# write_timing_model would count into every arc.
proc write_view {odb sdc corner libs file} {
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $odb
  set ::clock_tree_built 1
  read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)

  # The top's tree supplies the clock's source latency.
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name fct_subtable_$corner -cell_name fct_subtable $file
}

set sdc $out/fct_subtable.sdc
switch -- $view {
  lef     { write_lef $odb $out/fct_subtable.lef }
  slow    { write_view $odb $sdc slow $::env(SLOW_LIB_FILES) $out/fct_subtable_slow.lib }
  fast    { write_view $odb $sdc fast $::env(FAST_LIB_FILES) $out/fct_subtable_fast.lib }
  typical {
    write_view $odb $sdc typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
      $out/fct_subtable_typical.lib
  }
  default { error "unknown view $view" }
}
