# Netlist of a layout database for the equivalence check
read_db $::env(ODB)
write_verilog $::env(OUT)
