`verilator_config

// ENGINE TAPS
public_flat_rd -module "search_slice" -var "engine_address"
public_flat_rd -module "search_slice" -var "engine_candidate"
public_flat_rd -module "search_slice" -var "engine_accepted"
