`verilator_config

// card signals that the testbench reads directly
public_flat_rd -module "card" -var "line_level"
public_flat_rd -module "card" -var "line_pop"
public_flat_rd -module "card" -var "line_link"
public_flat_rd -module "card" -var "rx_reset"
public_flat_rd -module "card" -var "tx_reset"
public_flat_rd -module "card" -var "book_reset"
public_flat_rd -module "card" -var "usb_reset"
public_flat_rd -module "card" -var "rx_reg_valid"
public_flat_rd -module "card" -var "tx_reg_valid"
public_flat_rd -module "card" -var "book_reg_valid"
public_flat_rd -module "card" -var "engine_changed_valid"
public_flat_rd -module "card" -var "engine_changed_slot"
public_flat_rd -module "card" -var "out_commit"

// decisions of each feed port's IGMP sender
public_flat_rd -module "igmp_sender" -var "link_last"
public_flat_rd -module "igmp_sender" -var "link_rose"
public_flat_rd -module "igmp_sender" -var "command_leave"
public_flat_rd -module "igmp_sender" -var "start"
public_flat_rd -module "igmp_sender" -var "sending_leave"
