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
