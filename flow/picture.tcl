# Picture of a stage's database for the run records

# The supply nets are hidden, because the grid covers the cells and macros.
read_db $::env(PICTURE_ODB)
save_image -width 720 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
