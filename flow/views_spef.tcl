# Parasitics of the final chip, extracted with the kit's OpenRCX rules
read_db $::env(FLOW_BUILD)/results/6_final.odb

# The platform's wire models store a tenth of the kit's resistance for Via1 to
# TopVia2 in the database, so every cut layer takes the RESISTANCE of its
# entry in the technology LEF again before extraction.
set tech [ord::get_db_tech]
set file [open $::env(TECH_LEF)]
set layer_name ""
set cut_layers 0
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer_name $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer_name} {
    set layer_name ""
  } elseif {$layer_name ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    set layer [$tech findLayer $layer_name]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      $layer setResistance $ohms
      utl::info FLW 60 "$layer_name $ohms ohm a cut"
      incr cut_layers
    }
    set layer_name ""
  }
}
close $file
if {$cut_layers == 0} {
  utl::error FLW 61 "no cut layer resistance in $::env(TECH_LEF)"
}

# The kit's rules hold a single process model, index 0.
define_process_corner -ext_model_index 0 single_model
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $::env(VIEWS_SPEF)
