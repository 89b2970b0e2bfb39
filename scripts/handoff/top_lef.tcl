# Every layer that the block draws on is blocked over its whole area, so a
# parent can use nothing but the layers above it there.
read_db $::env(HANDOFF_ODB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
