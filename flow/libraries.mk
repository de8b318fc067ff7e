# Standard-cell Liberty that synthesis, the cell list, placement, the clock
# tree, routing repair, the ECO stage, the hand-off models and our timing
# scripts read: the kit's own, revision 0.1.4
STDCELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
