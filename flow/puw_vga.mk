# Layout settings of puw_vga, the 640x480 derivative, on IHP SG13G2

export DESIGN_NAME = puw_vga
export DESIGN_NICKNAME = puw_vga
SRAM := RM_IHPSG13_2P_1024x32_c2_bm_bist

# The outline fixed at the derivative's RTL freeze, from 52% of run V1's netlist
export FROZEN_DIE_WIDTH = 3183.84
export FROZEN_DIE_HEIGHT = 2124.36
export MACRO_ROWS_TCL = $(abspath $(dir $(DESIGN_CONFIG)))/macros_puw_vga.tcl

export PLACE_DENSITY = 0.60

include $(abspath $(dir $(DESIGN_CONFIG)))/common.mk
