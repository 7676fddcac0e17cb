# Modes, macros, scan and crossings of ccp, shared by the configurations of
# release 1.0 (ccp.toml) and of each ECO on it

[[mode]]
name = "func"
sdc = ["constraints/ccp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccp_shift.sdc"]

# the SRAMs' replace-on-write models; the kit's OR each write into the word
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# command bits below the fields of both formats, which the specification's
# Commands section says are ignored
[[allow]]
what = "unread_input"
names = [
  "cmd_data[0]", "cmd_data[1]", "cmd_data[2]", "cmd_data[3]", "cmd_data[4]", "cmd_data[5]",
  "cmd_data[6]", "cmd_data[7]", "cmd_data[8]", "cmd_data[9]", "cmd_data[10]", "cmd_data[11]",
  "cmd_data[12]", "cmd_data[13]", "cmd_data[14]", "cmd_data[15]", "cmd_data[16]", "cmd_data[17]",
  "cmd_data[18]", "cmd_data[19]", "cmd_data[20]", "cmd_data[21]", "cmd_data[22]", "cmd_data[23]",
  "cmd_data[24]", "cmd_data[25]", "cmd_data[26]", "cmd_data[27]", "cmd_data[28]", "cmd_data[29]",
  "cmd_data[30]", "cmd_data[31]", "cmd_data[32]"
]
reason = "cmd_data bits 32 to 0 hold no field of START or CTU_END and are ignored"

# no register is wider than 14 bits
[[allow]]
what = "unread_input"
names = [
  "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]",
  "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
  "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]",
  "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"
]
reason = "write data bits 31 to 14 lie above every register's width and are ignored"

# Scan is not in the RTL: flops are swapped after the floorplan and stitched
# after global placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched in layout"

# port budgets in the shift mode and of the scan ports, which the
# specification's limits leave open: half of the port clock's period
[[timing.port]]
name = ["scan_*"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["rec_*", "conv_*", "pred_*", "cmd_*", "reg_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# clock-domain crossings, as the specification's section on clocks and resets
# describes them
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_ack_toggle", "u_regs.cfg_send_toggle", "u_regs.status_ack_toggle", "u_regs.status_send_toggle"]
reason = "send and acknowledge toggles of the configuration and status handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_sync_reg_reset.stage1", "u_sync_reg_reset_core.stage1"]
reason = "register port reset, asynchronous at its pin, synchronized into reg_clk and into clk for the receiving half of the configuration crossing"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_sync_core_reset.stage1", "u_sync_core_reset_reg.stage1"]
reason = "core reset, asynchronous at its pin, synchronized into clk and into reg_clk for the receiving half of the status crossing"

[[crossing]]
scheme = "qualified"
from = ["u_regs.control", "u_regs.pic_width"]
to = ["u_regs.cfg_fusion_en", "u_regs.cfg_ipf_en", "u_regs.cfg_pic_width"]
reason = "CONTROL and PIC_WIDTH are held in reg_clk registers until the acknowledge returns; the core copies them on the synchronized send toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_snapshot"]
to = ["u_regs.status_copy"]
reason = "the STATUS snapshot is held in clk registers until the acknowledge returns; the register port copies it on the synchronized send toggle"
