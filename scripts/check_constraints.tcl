# Reads a placed database with the mode constraints and reports what the
# constraints leave out. scripts/check_log.py turns the warnings into a verdict.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)

foreach sdc $::env(CHECK_SDC) {
  puts "CHECK reading $sdc"
  read_sdc $sdc
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
puts "CHECK done"
