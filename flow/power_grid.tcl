# Power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Logic grid
# met5 straps run over the whole core from the west edge to the east edge and are the block's
# supply pins. Their offset puts each one over a rail of its own net.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
# The channels between the macro rows and the north and south die edges hold a VSS strap of the
# pattern above but no VDD strap, and the grid generator then fills them with short VDD straps
# that reach no die edge and get no feed. One full VDD strap in each channel takes their place.
add_pdn_stripe -grid core_grid -layer met5 -width 1.6 -nets VDD -pitch 1428.0 -offset 5.78 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAMs, joined to met5 at their met4 supply pins
define_pdn_grid -name sram_grid -macro -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
