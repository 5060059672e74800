set_thread_count $::env(THREADS)

read_liberty $::env(POWER_LIB)
read_liberty $::env(POWER_SRAM_LIB)
read_db $::env(POWER_DB)

# The port budgets of the constraints are taken from the clock arrival that
# the timer reads when they are set, so the parasitics come first.
read_spef $::env(POWER_SPEF)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# REPORTS
set report $::env(POWER_DIR)/power.rpt
report_activity_annotation > $report
report_power >> $report

set scene [sta::cmd_scene]
set channel [open $::env(POWER_DIR)/groups.tsv w]
puts $channel "group\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set figures [sta::design_power $scene]
foreach group {total sequential combinational clock macro pad} index {0 4 8 12 16 20} {
  puts $channel [join [concat $group [lrange $figures $index [expr {$index + 3}]]] "\t"]
}
close $channel

# INSTANCES
# The group of each instance follows the timer's rule: memories and macros,
# then cells whose every output is in a clock network, then cells with a
# register, then the rest. Cells without a Liberty view, such as taps, have
# no power and no group.
set channel [open $::env(POWER_DIR)/instances.tsv w]
puts $channel "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach instance [get_cells *] {
  set library_cell [get_lib_cells -quiet -of_objects $instance]
  if {$library_cell eq ""} {
    set group none
  } elseif {[get_property $library_cell is_memory] || [get_property $library_cell is_macro]} {
    set group macro
  } else {
    set group clock
    foreach pin [get_pins -of_objects $instance -filter "direction==output"] {
      if {![sta::is_clock $pin]} {
        set group [expr {[get_property $library_cell is_sequential] ? "sequential" : "combinational"}]
        break
      }
    }
  }
  set power [sta::instance_power $instance $scene]
  puts $channel [join [concat [get_full_name $instance] [get_property $instance ref_name] $group $power] "\t"]
}
close $channel

# CLOCK PINS
# Register clock pins and the SRAM ports, with the activity that the power
# figures used.
set channel [open $::env(POWER_DIR)/clock_pins.tsv w]
puts $channel "pin\tdensity_per_s\tduty\torigin"
set pins [all_registers -clock_pins]
foreach macro [get_cells -filter "ref_name == $::env(POWER_SRAM)" *] {
  lappend pins {*}[get_pins -of_objects $macro -filter "direction==input"]
}
foreach pin [lsort -unique $pins] {
  puts $channel [join [concat [get_full_name $pin] [get_property $pin activity]] "\t"]
}
close $channel

puts "POWER done"
