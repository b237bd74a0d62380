# Power grid

source flow/common.tcl
open_stage 2_4_taps

# Build the grid, which the specification derives
source flow/pdn.tcl

save_stage 2_5_grid
