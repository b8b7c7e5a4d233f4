# routed length per layer and cut count of every signal and clock net
read_db $::env(ODB)
set tech [ord::get_db_tech]
set channel [open $::env(LENGTHS) w]
puts $channel "net,type,[join [lmap layer [$tech getLayers] {$layer getName}] ,]"
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
  puts $channel "[$net getName],[$net getSigType],[join [drt::route_layer_lengths [$net getWire]] ,]"
}
close $channel
