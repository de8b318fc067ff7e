# Settings of the puw block, which sign-off and the hand-off read-back share

# Modes
[[mode]]
name = "func"
sdc = ["constraints/puw_clocks.sdc", "constraints/func.sdc", "constraints/func_test_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Decks
# Over 10,000 cells the kit's extra rules take most of an hour on one core
# each; they are left out here, as a release of this size leaves them out.
[decks]
extra_rules = false

# Release 3.0's outline, fixed at its RTL freeze: 2530.08 x 1685.88 um
# (1.5:1), from 52% starting utilization of the 3.0 netlist. The locked goal
# on die area stays as the ceiling.
[[goal]]
figure = "die_area_um2"
max = 4265412

# Memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, released through u_rst_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.apply_req_q", "u_ctrl.cfg_ack_q", "u_ctrl.cfg_valid_q", "u_regs.event_req_q", "u_regs.u_event_req_sync.stage2_q"]
reason = "apply request and its acknowledge, the core's configuration state, event requests and their acknowledges"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_ratio_q", "u_regs.hold_res_thresh_q", "u_regs.hold_amp_min_q"]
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
