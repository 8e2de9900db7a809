# Abstract of the final layout for the chip: pins, and every layer in use blocked over the die.
read_db $::env(STAGE_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
