# Layout settings of puw, the product, on IHP SG13G2

export DESIGN_NAME = puw
export DESIGN_NICKNAME = puw
SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist

# Release 3.0's outline, frozen at its RTL freeze, and its pin places
export FROZEN_DIE_WIDTH = 2530.08
export FROZEN_DIE_HEIGHT = 1685.88
export MACRO_ROWS_TCL = $(abspath $(dir $(DESIGN_CONFIG)))/macros_puw.tcl
export PIN_PLACES = $(abspath $(dir $(DESIGN_CONFIG)))/pin_places.txt

export PLACE_DENSITY = 0.60

include $(abspath $(dir $(DESIGN_CONFIG)))/common.mk
