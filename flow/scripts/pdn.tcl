# -----------------------------------------------------------------------------
# pdn.tcl
# Power grid from M1 rails to the M8/M9 mesh
# -----------------------------------------------------------------------------

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# The block's supply pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Lower straps, sparse to leave M5 to M7 to the south pins and the datapath
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch 21.6 -offset 5.4

# Mesh. M8 runs along the rails, so the M9 straps carry the current across them
# and stay at 20 um pitch or less to hold the static drop under 3%.
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 16.2 -offset 4.05

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 and V8 arrays break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------

# The macros' supply pins are horizontal M4 bars, reached by M5 straps over the
# macro and tied to the core's M6.
define_pdn_grid -name sram -macro -cells {fakeram7_64x256} \
  -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The 64x28 sits under an M8 pair (place_macros.tcl) and has a stack of its
# own up to it: dense M5, four M6 pairs and five M7 pairs over the macro. The
# M5 straps start 1.35 um from the pin edge, as over the 64x256. With the
# macros alone drawing current (slow corner), its supply pin dropped 5.85%
# with the grid above and 1.35% with this one.
define_pdn_grid -name status -macro -cells {fakeram7_64x28} \
  -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid status -layer M5 -width 0.120 -spacing 0.072 -pitch 0.675 -offset 1.35
add_pdn_stripe -grid status -layer M6 -width 0.288 -spacing 0.096 -pitch 1.536 -offset 0.384
add_pdn_stripe -grid status -layer M7 -width 0.544 -spacing 0.160 -pitch 2.7 -offset 1.35
add_pdn_connect -grid status -layers {M4 M5}
add_pdn_connect -grid status -layers {M5 M6}
add_pdn_connect -grid status -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid status -layers {M7 M8}
