# Liberty of one corner, parasitics and constraints on a loaded layout

set corner $::env(VIEW_CORNER)
set cell_libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($cell_libraries) $::env(MACRO_LIBS)] {
  read_liberty $library
}
read_spef $::env(SPEF_FILE)

# Port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
