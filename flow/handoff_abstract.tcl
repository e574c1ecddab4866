read_db $::env(HANDOFF_DB)

# Every layer that the block uses is closed over the whole die, and the pins stay open. The supply pins
# are cut down to the connection points afterwards.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
