# Parasitics of a saved stage

# Read the kit and the stage's DEF
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(SRAM_LIBS)] {
  read_liberty $lib
}
read_def $::env(FLOW_DIR)/$::env(EXTRACT_STAGE).def

# Give the cut layers the platform's via resistance
# The technology LEF has none, and the router's database does not pass it on through the DEF.
source $::env(RC_FILE)

# Extract once with the platform's rules, which have a single model for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/$::env(EXTRACT_STAGE).spef
puts "extracted $::env(EXTRACT_STAGE)"
