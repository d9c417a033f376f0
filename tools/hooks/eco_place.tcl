# The changed netlist into the routed database: registers, macros and ports pair by name, and the cells and
# wires that still serve stay.
set changed_nets [update_netlist $::env(ECO_NETLIST)]
puts "update_netlist: $changed_nets nets with other pins"
