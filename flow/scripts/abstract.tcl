# Abstract views of a routed level for the top: LEF, and Liberty for one corner
# a session (FIB_VIEW_CORNER slow, typical or fast). With several corners loaded
# every view would get the slow corner's clock-to-output, which hides hold at the top.

set corner $::env(FIB_VIEW_CORNER)
set view_dir $::env(FIB_VIEW_DIR)
file mkdir $view_dir

set corner_libs [dict create \
  slow $::env(WC_NLDM_LIB_FILES) \
  typical $::env(TC_NLDM_LIB_FILES) \
  fast $::env(BC_NLDM_LIB_FILES)]
if {![dict exists $corner_libs $corner]} {
  error "unknown view corner $corner"
}

# A trial view for an early top run may come from the tree's database, with
# placement estimates for the wires.
set stage [expr {[info exists ::env(FIB_VIEW_STAGE)] ? $::env(FIB_VIEW_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb
foreach lib [concat [dict get $corner_libs $corner] $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

# The views carry no driving cell, which would count into every arc.
set ::env(FIB_ABSTRACT_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(FIB_SDC_FILE)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $view_dir/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN_NAME).lef
}
