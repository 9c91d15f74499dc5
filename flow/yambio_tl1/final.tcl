# Top final stage: the shared stage (flow/scripts/final.tcl), with every net that bears the name
# of an instance renamed first.
#
# The top's tree stage names each buffer's output net after the buffer (htree_*, clkbuf_gated_*).
# Verilog has one name space for the nets and instances of a module, so the written netlist
# could not be read back ("Cannot add cell clkbuf_gated_1 because a signal with the same name
# was already created"), and in the SPEF a node name such as clkbuf_gated_53:88 reads as a pin of
# the instance, which left 459 nets without parasitics in signoff's first run on the routed top.
# A renamed net keeps its wires; only its name changes, to the instance's name with "_net".

proc rename_colliding_nets {} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
      continue
    }
    set new "${name}_net"
    if {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
      error "cannot rename net $name: $new is taken"
    }
    $net rename $new
    incr count
  }
  puts "Renamed $count nets that bore an instance's name"
}

# The shared stage opens the database and then defines the extraction corner; the nets are
# renamed between the two.
rename define_process_corner define_process_corner_stock
proc define_process_corner {args} {
  rename_colliding_nets
  define_process_corner_stock {*}$args
}

source flow/scripts/final.tcl
