upf_version 2.1

# SUPPLY PORTS AND NETS
create_supply_port VDD -direction in
create_supply_port VDD_TX -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_TX
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_TX -ports VDD_TX
connect_supply_net VSS -ports VSS

create_supply_set SS_AON -function {power VDD} -function {ground VSS}
create_supply_set SS_TX -function {power VDD_TX} -function {ground VSS}

# POWER DOMAINS
create_power_domain PD_AON -include_scope -supply {primary SS_AON}
create_power_domain PD_TX -elements {u_tx} -supply {primary SS_TX}

# SUPPLY STATES
# VDD_TX is switched at the package by the power manager, so the design holds no switch.
add_port_state VDD -state {ON 0.63 0.70 0.77}
add_port_state VDD_TX -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GROUND 0.0}

create_pst scm_modes -supplies {VDD VDD_TX VSS}
add_pst_state tx_on -pst scm_modes -state {ON ON GROUND}
add_pst_state tx_off -pst scm_modes -state {ON OFF GROUND}

# CLAMPS
# Every partition output goes through an AND gate of the top, which the RTL instantiates
# (scm_clamp inside u_tx_clamps) and which is powered from VDD. The gates are named here as
# the isolation, because the kit has no isolation cell and none may be inserted.
proc clamp_gates {ports} {
  set gates {}
  foreach {port width} $ports {
    for {set bit 0} {$bit < $width} {incr bit} {
      set domain_pin [expr {$width == 1 ? "u_tx/$port" : "u_tx/$port\[$bit\]"}]
      lappend gates [list u_tx_clamps/u_clamp_$port/g_bit\[$bit\]/u_and $domain_pin]
    }
  }
  return $gates
}

# Data outputs open with the power controller's clamp-open register or scan_mode.
set_isolation iso_tx_outputs -domain PD_TX \
  -elements {u_tx/p_valid u_tx/p_index u_tx/p_word u_tx/build_busy} \
  -clamp_value 0 \
  -isolation_supply SS_AON \
  -isolation_signal clamp_enable \
  -isolation_sense low \
  -location parent \
  -instance [clamp_gates {p_valid 1 p_index 5 p_word 64 build_busy 1}]

# The scan outputs open on scan_mode alone.
set_isolation iso_tx_scan_out -domain PD_TX \
  -elements {u_tx/scan_out} \
  -clamp_value 0 \
  -isolation_supply SS_AON \
  -isolation_signal scan_mode \
  -isolation_sense low \
  -location parent \
  -instance [clamp_gates {scan_out 3}]
