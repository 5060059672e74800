# Words: name value pairs, see SYNTH_WORDS in tools.mk.
array set opt $argv

set_thread_count $opt(threads)

# LIBRARIES
# The slow corner comes first because the first Liberty sets the units.
read_liberty $opt(liberty)
read_liberty $opt(sram_liberty)
read_lef $opt(tech_lef)
read_lef $opt(cell_lef)
read_lef $opt(sram_lef)

set listing [open $opt(dont_use)]
set barred [split [string trim [read $listing]] "\n"]
close $listing
set_dont_use $barred

# DESIGN
set parameters {}
if {$opt(lanes) ne ""} {
    set parameters [list -parameter LANES=$opt(lanes)]
}
read_rtl -top $opt(top) {*}$parameters {*}$opt(files)

set_design_rules -same_polarity
# Registers keep their RTL names, and the per-lane copies of code and control survive even though
# they are equal from reset on.
set_register_policy keep
set_keep_registers
# Units are kept only so that cell names carry their path, logic still crosses the borders.
set_keep_hierarchy -all -across

link_design
set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# CONSTRAINTS
# Cells inside kept units are named with a slash until synthesis has flattened them.
set unit_separator /
read_sdc -read_dir $opt(sdc_dir) $opt(sdc)

# BUILD
file mkdir $opt(stages)
synthesize -stages $opt(stages)

# REPORTS
report_results > $opt(reports)/results.txt
report_cell_usage > $opt(reports)/cells.txt
report_checks -path_count 20 > $opt(reports)/checks.txt
report_wns > $opt(reports)/wns.txt
report_tns > $opt(reports)/tns.txt
report_estimate -path_count 4 > $opt(reports)/estimate.txt

write_netlist -flat -paths $opt(netlist)
