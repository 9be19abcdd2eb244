# TRANSMIT SIDE OFF
# With VDD_TX cut the power controller holds the clamps closed and the transmit clock gate
# shut. Holding the clamp enable and the gate enable low leaves no path through the
# partition timed, while the always-on side is timed as in tx_on.
set_case_analysis 0 [get_pins *u_clamp_*u_and/B]
set_case_analysis 0 [get_pins *u_tx_clock_gate.u_icg/ENA]

source [file join [file dirname [info script]] scm_tx_on.sdc]
