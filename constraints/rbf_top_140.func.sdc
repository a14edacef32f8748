# Layout constraints of the top's closure folder (flow/rbf_top_140.tcl), not of sign-off: the top's func constraints,
# and every slew held to 0.75 ns, so that the repairs after the closure stage leave no weak cell driving a long wire.
# Sign-off timed a register read through two such wires 0.63 ns slower than the layout flow did (design plan,
# Release 1.5.0).
source [file join [file dirname [info script]] rbf_top.func.sdc]
set_max_transition 0.75 [current_design]
