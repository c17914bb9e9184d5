# View of the core_clk tree, saved by the viewer
# Every other net is hidden, so that the tree's wires and cells stand out over the cells and macros.
# The trunk down to the taps has a colour of its own.

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach name $::tree_nets {
  select -type Net -name $name -highlight 0
}
foreach name $::trunk_nets {
  select -type Net -name $name -highlight 3
}
foreach name $::tree_cells {
  select -type Inst -name $name -highlight 1
}
save_image -resolution 2.0 $::picture_file
