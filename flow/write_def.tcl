# A database written as DEF, for checks that read the netlist from a layout file
read_db $::env(STAGE_IN)
write_def $::env(STAGE_OUT)
