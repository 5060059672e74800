set_thread_count $::env(THREADS)
read_db $::env(VIEWS_DB)
set out $::env(VIEWS_DIR)

# ABSTRACT
# Every layer that the block uses is blocked over the whole die. The supply
# layer is opened along the straps afterwards.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_WORK)/srch_occupied.lef

# NETLISTS
write_verilog -remove_cells $::env(VIEWS_PHYSICAL_CELLS) $out/srch.v
write_verilog -include_pwr_gnd $out/srch_pg.v

# PARASITICS
# The kit's rules at the maximum and minimum RC corners. Extraction comes
# last, because it changes the routing that the other views read.
extract_parasitics -ext_model_file $::env(VIEWS_RC_MAX)
write_spef $out/srch_max.spef
extract_parasitics -ext_model_file $::env(VIEWS_RC_MIN)
write_spef $out/srch_min.spef
