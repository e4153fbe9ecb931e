#------------------------------------------------------------------
# vieste_vp.toml  Sign-off configuration of the block
#------------------------------------------------------------------
include  = ["signoff/vieste_vp.limits.toml", "signoff/power_sources.toml"]
design   = "design.json"
patience = 4

#------------------------------------------------------------------
# Built files
#------------------------------------------------------------------
[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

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
