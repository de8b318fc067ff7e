# Layout settings of puw_vga, the 640x480 derivative, on IHP SG13G2

export DESIGN_NAME = puw_vga
export DESIGN_NICKNAME = puw_vga
SRAM := RM_IHPSG13_2P_1024x32_c2_bm_bist

# The outline follows the netlist at 52% until the derivative's RTL freeze
export MACRO_ROWS_TCL = $(abspath $(dir $(DESIGN_CONFIG)))/macros_puw_vga.tcl

export PLACE_DENSITY = 0.60

include $(abspath $(dir $(DESIGN_CONFIG)))/common.mk
