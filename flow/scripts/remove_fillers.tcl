# a routed database without its filler cells, for another ECO round
read_db $::env(ECO_INPUT)
remove_fillers
write_db $::env(ECO_OUTPUT)
