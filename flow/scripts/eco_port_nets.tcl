# Port net names

# Rename each inner net that carries a port's name
# The port buffers of cts_repair.tcl move an output port to a new net and
# leave the driver's net with the port's name. A tie cell's net so named is
# written to the netlist as the port itself, which then has two drivers and
# a loop through its buffer. Only names change here, no shape or connection.
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq [$bterm getNet]} {
    continue
  }
  set new_name port_driver_[regsub -all {[^A-Za-z0-9]+} $name _]
  if {[$block findNet $new_name] ne "NULL" || ![$net rename $new_name]} {
    error "eco_port_nets: cannot rename $name to $new_name"
  }
  puts "eco_port_nets: $name renamed $new_name"
  incr renamed
}
puts "eco_port_nets: $renamed nets renamed"
write_db $::env(ECO_OUTPUT_ODB)
