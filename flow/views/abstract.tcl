# LEF abstract of a placed or routed partition, pins as placed
read_db $::env(VIEW_ODB)

write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(VIEW_DESIGN).lef
