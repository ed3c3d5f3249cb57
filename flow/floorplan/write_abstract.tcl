# Abstract of the partition from its grid, for the top before the views exist
read_db $::env(DATABASE)
write_abstract_lef -bloat_occupied_layers $::env(RESULT)
