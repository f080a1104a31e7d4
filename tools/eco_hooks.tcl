# Layout tool commands of the functional ECO stage (flow/functional_eco.tcl)

# Opens the tool's change session on a routed database, before any edit.
proc eco_open_session {} {
    follow_edits
}

# Has the database take on a new netlist: cells and wires that still serve stay, the rest goes,
# and new cells are put near their pins, not yet legally.
proc eco_take_netlist {netlist} {
    update_netlist $netlist
}

# Places the new cells and routes the changed nets globally. Returns a dict of overflow, edges,
# setup, hold and tns.
proc eco_place_and_route {} {
    return [follow_edits]
}
