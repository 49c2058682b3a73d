# The routed layout takes on the target netlist. update_netlist keeps every cell whose nets it
# proves equal to the target's, adds the rest near their pins and removes what is left without a
# load; the wires of the nets that it changes are removed for the router.
set changed_nets [update_netlist $::env(ECO_TARGET_NETLIST)]
utl::info FLW 955 "$changed_nets nets with other pins"
