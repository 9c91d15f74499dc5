# Second ECO round on the routed database: electrical and setup repair on the extraction of the
# first round's database, which holds the first round's delay cells with their wires, then an
# incremental global and detailed route. The first round times each net that it changes without
# its wire; a delay cell that hold repair put on a long input net then cost the bank 48 ps of setup.
set ::env(ECO_HOLD) 0
source flow/scripts/eco.tcl
