include = "signoff/teasel_cwe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/teasel_cwe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/teasel_cwe_shift.sdc"]

# The revised budgets bind in a mode of their own. The locked port entries of mode func come first
# and would shadow any tighter entry of that mode.
[[mode]]
name = "func_revised"
sdc = ["constraints/teasel_cwe_func.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flip-flops and their chains are added after synthesis, and the RTL ties scan_out low"

# PORTS
# AHB releases HRESETn synchronously to HCLK, so the pin carries the AHB budget.
[[timing.port]]
name = ["hreset_n"]
modes = ["func"]
input_ns = [0.0, 1.25]

# Scan ports carry no functional traffic; the functional mode gives them half the period of their
# chain's clock, as the SDC does.
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]", "scan_in[8]", "scan_in[9]", "scan_in[10]", "scan_in[11]", "scan_in[12]", "scan_in[13]", "scan_in[14]"]
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]", "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]", "scan_out[12]", "scan_out[13]", "scan_out[14]"]
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["scan_in[15]"]
modes = ["func"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_out[15]"]
modes = ["func"]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

# REVISED PIN PLAN
[[timing.clock]]
name = "clk"
modes = ["func_revised"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func_revised"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["func_revised"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["m_axi_aw*", "m_axi_w*", "m_axi_b*"]
modes = ["func_revised"]
input_ns = [0.0, 0.489]
output_ns = [0.0, 0.489]

[[timing.port]]
name = ["m_axi_*"]
modes = ["func_revised"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]

[[timing.port]]
name = ["ahb_*", "hreset_n"]
modes = ["func_revised"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]", "scan_in[8]", "scan_in[9]", "scan_in[10]", "scan_in[11]", "scan_in[12]", "scan_in[13]", "scan_in[14]"]
modes = ["func_revised"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]", "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]", "scan_out[12]", "scan_out[13]", "scan_out[14]"]
modes = ["func_revised"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["scan_in[15]"]
modes = ["func_revised"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_out[15]"]
modes = ["func_revised"]
output_ns = [0.0, 1.25]

# FROZEN
# The ECO starts from the routed base. The write-channel ports move to the east edge, and their
# repeaters and the resized port-path cells are the changed cells. Every unchanged cell is locked
# while the new ones are legalized, so no start cell moves and the macros stay where the floorplan
# put them.
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "outline", "placement"]
except = ["m_axi_aw*", "m_axi_w*", "m_axi_b*"]
reason = "the revised pin plan moves the AXI write channels (AW, W, B) to the east edge below the notch"

[[goal]]
figure = "cells_changed"
value = "cells_added + cells_resized + cells_moved"
max = 1500

# HOLD MARGIN
# Flat timing at the integrating level reads hold inside a block of this kit a few ps worse than
# the block timed alone, so every corner and mode keeps 6 ps of hold.
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# COVERAGE
[[coverage.exclude]]
module = "cwe_ingress"
text = ["insert_pending_q ? last_entry_q : free_entry", "insert_pending_q ? last_line_q : header_line"]
reason = "the line table ties insert_ready high, so no INSERT is ever held and insert_pending_q never rises"

[[coverage.exclude]]
module = "cwe_regs"
text = ["default:              read_value = 32'd0;"]
reason = "the case is reached only with transfer_mapped set, which capture_mapped allows only for indexes 0 to 10, and every one of those has its own arm"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]",
         "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]"]
reason = "every read and write is of one aligned 64-byte line, so address bits 5:0 are zero"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_arlock", "m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_awlock", "m_axi_wlast"]
reason = "every burst is one 64-byte INCR beat without lock: LEN 0, SIZE 6, BURST 1, LOCK 0, and WLAST always 1"

[[allow]]
what = "constant_output"
names = ["ahb_resp"]
reason = "the register block never signals an AHB error, so HRESP is always OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_burst", "ahb_prot", "ahb_mastlock", "ahb_trans[0]"]
reason = "HBURST, HPROT and HMASTLOCK are ignored, and HTRANS[1] alone tells a transfer (NONSEQ, SEQ) from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["ahb_wdata[7]", "ahb_wdata[12]", "ahb_wdata[13]", "ahb_wdata[14]", "ahb_wdata[15]", "ahb_wdata[23]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]", "ahb_wdata[31]"]
reason = "neither writable register (CTRL, AXI_ATTR) has a field in these bits"

[[allow]]
what = "unread_input"
names = ["m_axi_rresp[0]", "m_axi_bresp[0]", "m_axi_rlast"]
reason = "bit 1 of RRESP and BRESP alone tells an error (SLVERR, DECERR) from OKAY and EXOKAY, and every read is one beat, so RLAST is not checked"

# EQUIVALENCE
[[retimed]]
registers = ["u_ingress.freed_count_q"]
reason = "synthesis merges it with u_entry_ctrl.freed_count_q, which takes the same freed_count on the same edge and reset"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.control_acknowledge_reg", "u_cdc.control_request_reg", "u_cdc.control_valid_reg", "u_cdc.snapshot_acknowledge_reg", "u_cdc.snapshot_request_reg"]
reason = "four-phase request and acknowledge of the control and snapshot transfers, each through a two-flip-flop cwe_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1_reg", "u_core_reset_sync.stage2_reg"]
reason = "core reset pin, asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_cdc.core_in_reset_reg", "u_fabric_reset_sync.stage2_reg"]
reason = "each domain's reset state, from a flip-flop, into the other domain through a two-flip-flop cwe_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.control_data[*]_reg"]
to = ["u_cdc.enable_q_reg", "u_cdc.received_attributes[*]_reg", "u_cdc.accept_q_reg"]
reason = "control word held on hclk while its request crosses; the core loads it, and computes its header accept from it, only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.snapshot_data[*]_reg"]
to = ["u_cdc.snapshot_q[*]_reg"]
reason = "counter snapshot held on clk while its request crosses; the fabric loads it only on the synchronized request"
