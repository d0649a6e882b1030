# Floorplan as DEF, for early sign-off and pictures
write_def $::env(RESULTS_DIR)/2_floorplan.def
