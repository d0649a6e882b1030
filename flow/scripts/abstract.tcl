# Abstract and timing view of a hardened block at one corner

foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(ABSTRACT_SPEF) ne ""} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(ABSTRACT_CORNER) \
  $::env(ABSTRACT_DIR)/${design}_$::env(ABSTRACT_CORNER).lib
if {$::env(ABSTRACT_CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$design.lef
}
