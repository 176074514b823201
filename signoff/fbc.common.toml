# Antares-FBC modes, macros and crossings

# Functional mode first
[[mode]]
name = "func"
sdc = ["flow/constraints/fbc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/fbc_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[power]
workload = "test=workload"

# AHB-Lite inputs that the register file does not need
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave has no bursts or protection checks, tells NONSEQ and SEQ apart by htrans[1] alone, and its widest register field is 9 bits"

# Crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.stage1_reg"]
reason = "the core reset pin is sampled by a two-flop synchronizer on assertion and release"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_cdc.fabric_running_reg", "u_core_reset.reset_reg_reg"]
reason = "each domain's reset enters the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_cdc.cfg_request_toggle_reg", "u_cdc.cfg_acknowledge_reg", "u_cdc.rb_request_toggle_reg", "u_cdc.rb_acknowledge_reg", "u_core.u_slot_ctrl.ready_reg"]
reason = "request and acknowledge toggles of the configuration and readback handshakes, and the core-ready level"

[[crossing]]
scheme = "qualified"
modes = ["func"]
from = ["u_cdc.cfg_hold_reg", "u_cdc.rb_hold_address_reg", "u_cdc.rb_data_hold_reg"]
reason = "words held stable in their source domain while the handshake's toggle crosses, and loaded only when the synchronized toggle changes"
