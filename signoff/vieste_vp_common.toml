#------------------------------------------------------------------
# vieste_vp_common.toml  Modes, macros and exceptions of every release
#------------------------------------------------------------------

#------------------------------------------------------------------
# Modes
#------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

#------------------------------------------------------------------
# Macros
#------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

#------------------------------------------------------------------
# Scan
#------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched into eight chains after placement"

#------------------------------------------------------------------
# Crossings
#------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchronizer of its own domain"

#------------------------------------------------------------------
# Structure
#------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axi_awprot", "s_axi_arprot"]
reason = "AXI4-Lite protection attributes are ignored by the register block"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "register addresses are word addresses, and bits [1:0] are ignored"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "every writable field is in byte 0, so only s_axi_wstrb[0] gates a write"

[[allow]]
what   = "unread_input"
names  = [
    "s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]",
    "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]",
    "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]",
    "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]",
    "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]",
    "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]",
    "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
    "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]",
    "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]",
    "s_axi_wdata[30]", "s_axi_wdata[31]"
]
reason = "the widest writable field is THRESHOLD[2:0], so write data above bit 2 is not stored"

[[allow]]
what   = "unread_input"
names  = [
    "trn0_context[42]", "trn0_context[43]", "trn0_context[44]",
    "trn0_context[45]", "trn0_context[46]", "trn1_context[42]",
    "trn1_context[43]", "trn1_context[44]", "trn1_context[45]",
    "trn1_context[46]"
]
reason = "training reads the current L1 set through the bank's read port, so the L1 fields of the returned context are not used"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]", "s_axi_rresp[1]"]
reason = "every access gets the OKAY response"

#------------------------------------------------------------------
# Ports the specification leaves without a budget
#------------------------------------------------------------------
# The scan ports carry no traffic in func but stay timed at the request
# and response budgets. axi_phase is read beside the responses, and
# axi_reset_out_n beside the other AXI4-Lite outputs.
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.500]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.625]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "axi_phase"
modes     = ["func"]
output_ns = [0.0, 0.625]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "axi_reset_out_n"
modes     = ["func"]
output_ns = [0.0, 1.000]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name    = "core_*"
modes   = ["func", "shift"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name    = "axi_rst_n"
modes   = ["func", "shift"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name    = "scan_en"
modes   = ["func", "shift"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan shift at 10 ns: every port at a quarter of the period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.500]
output_ns = [0.0, 2.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4
