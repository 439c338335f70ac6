# Sourced by flow/abstract.tcl and flow/abstract_placed.tcl before a view is written. The router's timer times the
# inputs of a gate that carry one signal (an AO32x1 with A2 and A3 on one net, say) as switching together, which makes
# a slow edge through such a gate several ps faster; the netlist session of the views' correlation and the sign-off
# time each input alone. The views are written as the latter time their netlists.
set_joint_inputs 0
