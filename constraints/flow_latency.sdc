# The flow's constraints and the gate latency bound, for the 120 MHz layouts made with the bound.
# Release 1.0's layout keeps flow.sdc alone, and sign-off times it against the bound.
set constraints_dir [file dirname [info script]]
source [file join $constraints_dir flow.sdc]
source [file join $constraints_dir gate_latency.sdc]
