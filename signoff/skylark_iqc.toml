include = "signoff/skylark_iqc.limits.toml"
design = "design.json"
patience = 4

# the flow's build folder; make passes its own with -D build=...
[vars]
build = "build/skylark_iqc"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/skylark_iqc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/skylark_iqc_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched after synthesis; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the pins control the resets in scan shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.xreq", "u_regport.xack", "u_regbank.irq"]
reason = "handshake request into core_clk, acknowledge and interrupt into cfg_clk, each a level held until answered"

[[crossing]]
scheme = "qualified"
from = ["u_regport.held_write", "u_regport.held_address", "u_regport.held_write_data", "u_regport.read_data"]
reason = "the held request loads on the cfg_clk edge that raises xreq, and read_data on the core_clk edge that raises xack; each is sampled no earlier than two receiving-clock edges after the edge that can first see its level, through the two-stage synchronizer, and the 8.0 ns bound of the constraints is below two periods of the receiving clock"

[[allow]]
what = "unread_input"
names = ["reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable bit above bit 9 (FFT_SHIFT is the widest field), so the upper write-data bits are read by nothing"

[[rebuilt]]
committed = "views/skylark_iqc.lef"
built = "$build/views/skylark_iqc.lef"

[[rebuilt]]
committed = "views/skylark_iqc_slow.lib"
built = "$build/views/skylark_iqc_slow.lib"

[[rebuilt]]
committed = "views/skylark_iqc_fast.lib"
built = "$build/views/skylark_iqc_fast.lib"
