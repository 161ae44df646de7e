# SUPPLY NETS
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
global_connect
set_voltage_domain -power VPWR -ground VGND

# GRID
# met1 rails under every row and met4 straps, which are also the block's supply pins. The top
# crosses them with its met5 straps, so no met5 is drawn here.
# The straps stand 55 met4 tracks apart, so no rail runs more than 26 um to a via stack.
define_pdn_grid -name core -pins met4 -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 50.60 -offset 12.65 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
pdngen
