# Sign-off of puw_vga, the 640x480 derivative. The RTL is the product's, so
# every instance name starts with the derivative top's u_puw.

include = ["signoff/puw_vga.limits.toml", "signoff/kit_corners.toml"]
design = "designs/puw_vga.json"

# The flow's routed layout (base), or the ECO stage's (-D variant=eco)
[vars]
variant = "base"

# About 30,000 cells, as the product
patience = 3

[files]
synth = "build/puw_vga/synth/puw_vga.v"
def = "build/puw_vga/flow/results/ihp-sg13g2/puw_vga/$variant/6_final.def"
gds = "build/puw_vga/flow/results/ihp-sg13g2/puw_vga/$variant/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/puw_vga_clocks.sdc", "constraints/func.sdc", "constraints/func_test_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Decks
# Over 10,000 cells the kit's extra rules take most of an hour on one core
# each; they are left out here, as at the product level.
[decks]
extra_rules = false

# Memories
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, released through u_puw.u_rst_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_puw.u_regs.apply_req_q", "u_puw.u_ctrl.cfg_ack_q", "u_puw.u_ctrl.cfg_valid_q", "u_puw.u_regs.event_req_q", "u_puw.u_regs.u_event_req_sync.stage2_q"]
reason = "apply request and its acknowledge, the core's configuration state, event requests and their acknowledges"

[[crossing]]
scheme = "qualified"
from = ["u_puw.u_regs.hold_ratio_q", "u_puw.u_regs.hold_res_thresh_q", "u_puw.u_regs.hold_amp_min_q"]
reason = "holding set, copied by the core only after the apply request has passed its synchronizer"

# Ports that the function leaves unused
[[allow]]
what = "constant_output"
names = ["hrdata[17]", "hrdata[19]", "hrdata[21]", "hrdata[23]", "hrdata[24]", "hrdata[25]", "hrdata[26]", "hrdata[27]", "hrdata[29]", "hrdata[31]"]
reason = "no register of the map has these bits, so reads return 0 there"

[[allow]]
what = "unread_input"
names = ["f1_amp[0]", "f1_amp[1]", "f2_amp[0]", "f2_amp[1]"]
reason = "the block uses the amplitude's upper eight bits as intensity"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike; htrans[1] alone tells a transfer from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register has writable bits above bit 16"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout, which also rewires scan_out from its tie in the RTL"
