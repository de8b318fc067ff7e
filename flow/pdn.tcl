# Power grid on Metal5 and TopMetal1

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and top stripes
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 18.9 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM straps
# Most VDD! pins cover only the 47 um next to the pin edge, and VDDARRAY! the
# rest. VDD straps every 40 um from 5 um above the south edge cross both in
# either orientation, since one lies in the top 47 um of either macro (at
# 205 um of the 512x32's 219.77 um, at 365 um of the 1024x32's 385.37 um).
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 40.0 -spacing 18.0 -offset 5.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
