`verilator_config

public_flat_rw -module "lane" -var "advance_ok"
public_flat_rw -module "lane" -var "mask_valid"
public_flat_rw -module "lane" -var "mask_pass_start"
