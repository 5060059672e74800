source [file join [file dirname [info script]] views_timing.tcl]
set_thread_count $::env(THREADS)

# The netlist, parasitics and standalone constraints as an integrator reads
# them, without the database.
require_files $::env(VIEWS_LIB) $::env(MACRO_LIB) $::env(VIEWS_NETLIST) $::env(VIEWS_SDC) $::env(VIEWS_SPEF)
read_liberty $::env(VIEWS_LIB)
read_liberty $::env(MACRO_LIB)
read_verilog $::env(VIEWS_NETLIST)
link_design srch
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

# PARASITICS
# A driver may lack parasitics only where nothing else is on its net.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing 0
set open 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet [string map {\\ {}} $name]]
  if {[llength $pin] != 1} {
    error "unannotated driver $name is no pin of the netlist"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "NULL" || $net eq "" || ([llength [get_pins -quiet -of_objects $net]] == 1
      && [llength [get_ports -quiet -of_objects $net]] == 0)} {
    incr open
    continue
  }
  puts "unannotated: $name"
  incr missing
}
if {$missing} {
  error "$missing connected drivers have no parasitics in $::env(VIEWS_SPEF)"
}
puts "parasitics on every connected driver; $open open outputs have none"

# CONSTRAINTS
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  error "unconstrained endpoints under $::env(VIEWS_SDC)"
}
check_setup -verbose > $::env(VIEWS_CHECK_SETUP)

write_port_slacks $::env(VIEWS_PORT_TIMING) [timed_ports]
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_checks -path_delay max -format full -group_path_count 1 -digits 3
puts [format "%s: worst setup %.3f ns, worst hold %.3f ns" [file tail $::env(VIEWS_SDC)] \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
