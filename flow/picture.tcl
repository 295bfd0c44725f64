# Picture of the placed chip for the run records

# The supply nets are hidden, because the grid covers the cells and macros.
read_db $::env(FLOW_BUILD)/results/3_place.odb
save_image -width 720 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
