# Layout picture

# Read the routed design
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Render the macros with their names, without signal wires and fill
set picture_dir $::env(PICTURE_DIR)
set view [list -width $::env(PICTURE_WIDTH) -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Instances/Physical/Fill cell} false} -display_option {Misc/Instances/Names true}]
save_image {*}$view -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture_dir/floorplan.png

# Render the standard cells as their density in 3 um squares, since single cells are below a pixel
gui::set_heatmap Placement GridX 3
gui::set_heatmap Placement GridY 3
gui::set_heatmap Placement Alpha 255
gui::set_heatmap Placement rebuild
save_image {*}$view -display_option {{Heat Maps/Placement Density} true} $picture_dir/cells.png

# Render the supply grid
save_image {*}$view -display_option {{Heat Maps/Placement Density} false} -display_option {Nets/Power true} \
  -display_option {Nets/Ground true} $picture_dir/grid.png
