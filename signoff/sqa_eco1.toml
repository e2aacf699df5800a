include = ["signoff/sqa.limits.toml", "$frozen"]
name = "sqa_eco1"
design = "designs/sqa_eco1.json"
patience = 4

# The database and GDS default to the ECO's finished layout; the repair stage reads sign-off's parasitics of an
# earlier checkpoint with -D odb=... The [frozen] table is written by the ECO stage from its own list of the cells
# that it removed and the sinks and leaf buffers that it added, since those are cells of 1.0's database found by
# query, whose repair-buffer names are not the same from machine to machine.
[vars]
odb = "build/eco1/final.odb"
gds = "build/eco1/final.gds"
frozen = "build/eco1/frozen.toml"

[files]
synth = "build/eco1/synth.v"
odb = "$odb"
gds = "$gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the RTL declares the ports and ties scan_out low"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "APB addresses are word addresses; the interface ignores paddr[1:0]"

[[allow]]
what = "unread_input"
names = ["pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no writable register field is wider than 12 bits, so the upper write data bits are never stored"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.first_stage", "u_reset_core_pclk.first_stage"]
modes = ["func"]
reason = "core reset, synchronized on assertion and release in each domain that it resets"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_apb.first_stage", "u_reset_apb_clk.first_stage"]
modes = ["func"]
reason = "APB reset, synchronized on assertion and release in each domain that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_toggle_reg", "u_regs.acknowledge_toggle_reg", "u_regs.core_ready_reg"]
reason = "request and acknowledge toggles of the APB handshake and the core-ready flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write_reg", "u_apb.request_address[*]_reg", "u_apb.request_data[*]_reg"]
to = ["u_regs.access_write_reg", "u_regs.access_address[*]_reg", "u_regs.access_data[*]_reg"]
reason = "request held stable from the request toggle until the acknowledge returns; captured when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data[*]_reg", "u_regs.response_error_reg"]
to = ["u_apb.prdata[*]_reg", "u_apb.captured_error_reg"]
reason = "response held stable from before the acknowledge toggle until the next request; captured when the synchronized acknowledge changes, and completed three pclk cycles later only if the synchronized core-ready flag is still 1"
