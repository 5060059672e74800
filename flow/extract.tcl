read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(MACRO_LEF)
read_def $::env(EXTRACT_DEF)

# CUT RESISTANCE
set technology [ord::get_db_tech]
foreach {name ohms} $::env(CUT_RESISTANCE) {
  set layer [$technology findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
    error "$name is not a cut layer of $::env(TECH_LEF)"
  }
  $layer setResistance $ohms
}

# EXTRACTION
foreach {corner rules spef} $::env(EXTRACT_CORNERS) {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rules
  write_spef $spef
}
