# The routed layout takes on the target netlist. update_netlist keeps every cell whose nets it
# proves equal to the target's, adds the rest near their pins and removes what is left without a
# load; the wires of the nets that it changes are removed for the router.
set changed_nets [update_netlist $::env(ECO_TARGET_NETLIST)]
utl::info FLW 955 "$changed_nets nets with other pins"

# The ECO's repair may touch only the new cells and the nets whose pins changed. At the default
# price of area it stopped at -356 ps on the die-to-die scores, and at high effort and a price of
# 30 at -104 ps. With the start cells on missing paths copied in place (flow/eco_lane.tcl) it
# ended at -159 ps with the default price, and met with this one.
set_opt_config -area_per_period 30 -effort high
