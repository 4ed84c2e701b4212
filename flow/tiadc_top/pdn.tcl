# ------------------------------------------------------------------------------
# pdn.tcl  Top power grid: rails, M5-M7 straps, lanes and SRAMs joined
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------------------
# M7 runs over the whole die, lanes included, and carries the supply pins.
# The 0.078 um cut pitch keeps the V6 cuts at the deck's spacing.
define_pdn_grid -name top -voltage_domains CORE -pins M7

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.160 -pitch 10.800 -offset 2.000

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------
# The lane's M6 straps are its supply pins; the M7 straps above land on them.
define_pdn_grid -name lane -voltage_domains CORE -macro -cells tiadc_lane \
  -halo {0 0 0 0}
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.078 0.078}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------
# M5 and M7 both run vertically, so M5 straps over the SRAMs reach their M4
# supply pins and M6 straps join them to M7.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_NAME) \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 1.000
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 4.320 -offset 1.000
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}
