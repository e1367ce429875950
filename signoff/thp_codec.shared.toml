# Macro, scan and crossings, shared by every release

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a field in write-data bits 15..10 or 31..26 (taps use 9..0 and 25..16), so these bits are ignored"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.ack_level", "u_reg_port.request_level"]
reason = "request and acknowledge levels of the four-phase register-port handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_address", "u_reg_port.held_write", "u_reg_port.held_write_data"]
reason = "held request, stable while the request level is high; the symbol side reads it only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.read_data"]
to = ["u_reg_port.reg_rdata"]
reason = "read data, stable while the acknowledge level is high; reg_rdata loads only once the synchronized acknowledge is seen"

# resets
[[crossing]]
scheme = "reset"
from = ["sym_rst_n"]
to = ["u_reset.u_sym_reset_sync.first_stage", "u_reset.u_sym_reset_sync.second_stage"]
reason = "symbol reset pin into its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ctl_rst_n"]
to = ["u_reset.u_ctl_reset_sync.first_stage", "u_reset.u_ctl_reset_sync.second_stage"]
reason = "control reset pin into its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["sym_rst_n"]
to = ["u_reg_port.u_reset_pin_sync.first_stage"]
reason = "the control side watches the symbol reset pin through a two-stage synchronizer to stop acknowledges"

[[crossing]]
scheme = "reset"
from = ["u_reg_port.hold_confirm", "u_reset.u_ctl_reset_sync.second_stage"]
reason = "the symbol reset is asserted only once the control side confirms its hold; the confirmation crosses through a two-stage synchronizer that the control reset sets"
