set_thread_count $::env(THREADS)

read_liberty $::env(SLOW_LIB)
read_liberty $::env(MACRO_LIB)
read_db $::env(PREVIOUS_DB)

# FILLER CELLS
# Plain fill cells only: decap cells placed after routing can break the
# spacing to the wires beside them.
filler_placement $::env(FILL_CELLS)
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
check_placement -verbose

write_db $::env(STAGE_DIR)/srch.odb
write_def $::env(STAGE_DIR)/srch.def
