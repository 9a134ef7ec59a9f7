# Netlist update for a functional ECO. The layout tool pairs registers, blocks and ports by name, proves which
# nets of the new netlist the routed design already carries, brings in only the gates that it lacks and removes
# those that no longer serve. New cells get a place near their logic that is not yet legal.
proc eco_update_netlist {netlist} {
  set nets [update_netlist $netlist]
  puts "netlist update: $nets nets with other pins"
  return $nets
}
