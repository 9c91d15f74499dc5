# A net that bears an instance's name reads in the SPEF as a pin of that instance (a node such as
# clkbuf_gated_53:88), which leaves the net without parasitics. Such a net is renamed to the
# instance's name with "_net" and keeps its wires.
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
