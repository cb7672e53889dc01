# Database, DEF, netlist and parasitics of an ECO pass
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $out/$::env(ECO_TO).odb
if {$::env(ECO_TO) eq "final"} {
  write_def $out/final.def
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/final.v
}

# Parasitics for the next pass
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$::env(ECO_TO).spef
