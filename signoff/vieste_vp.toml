#------------------------------------------------------------------
# vieste_vp.toml  Sign-off configuration of the block
#------------------------------------------------------------------
include  = "signoff/vieste_vp.limits.toml"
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
