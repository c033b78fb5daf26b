`verilator_config
// read by name from the top-level scenarios, which coverage would optimize away
public_flat_rd -module "time_base" -var "pulse_increment"
