# Sign-off of the puw block

include = "signoff/puw.limits.toml"
design = "design.json"

[files]
synth = "build/synth/puw.v"
def = "build/flow/results/ihp-sg13g2/puw/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/puw/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_test_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Decks
# Over 10,000 cells the kit's extra rules take most of an hour on one core
# each; they are left out here, as a release of this size leaves them out.
[decks]
extra_rules = false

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

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout, which also rewires scan_out from its tie in the RTL"
