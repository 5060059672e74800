source [file join [file dirname [info script]] views_timing.tcl]
set_thread_count $::env(THREADS)

# The netlist, parasitics and standalone constraints as an integrator reads
# them, without the database.
require_files $::env(VIEWS_LIB) $::env(MACRO_LIB) $::env(VIEWS_NETLIST) $::env(VIEWS_SDC) $::env(VIEWS_SPEF) \
  $::env(VIEWS_DRIVERS)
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
report_checks -path_delay min -format full -group_path_count 1 -digits 3

# WORST PATHS
# One line a check and state of the inputs: CHECK INPUTS SLACK STARTPOINT
# ENDPOINT, with recovery and removal counted as setup and hold.
proc worst_paths {channel inputs} {
  set summary {}
  foreach {side check} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
      error "no $check path under $::env(VIEWS_SDC)"
    }
    set slack [get_property $path slack]
    if {abs($slack - [sta::worst_slack_cmd $side] * 1e9) > 1e-5} {
      error "the worst $check path does not carry the worst $check slack"
    }
    puts $channel [format "%s %s %.6f %s %s" $check $inputs $slack [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
    lappend summary [format "worst %s %.3f ns" $check $slack]
  }
  return [join $summary {, }]
}

set channel [open $::env(VIEWS_WORST) w]
set sharp [worst_paths $channel sharp]

# Sign-off drives the inputs as the project's constraints do. The parasitics
# are read again after the drivers, as after a load that is set late.
source $::env(VIEWS_DRIVERS)
read_spef $::env(VIEWS_SPEF)
set driven [worst_paths $channel driven]
close $channel
report_checks -path_delay min -format full -group_path_count 1 -digits 3
puts "[file tail $::env(VIEWS_SDC)]: $sharp; with the input drivers, $driven"
