# The top's LEF abstract, from the routed database
read_db $::env(RESULTS_DIR)/6_final.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/moab_pbuf.abstract.lef
