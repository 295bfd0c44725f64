# Picture of the placed chip for the run records
read_db $::env(FLOW_BUILD)/results/3_place.odb
save_image -width 720 $::env(PICTURE)
