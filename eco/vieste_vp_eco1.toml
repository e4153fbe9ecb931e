#------------------------------------------------------------------
# vieste_vp_eco1.toml  Sign-off of release 1.2, the L2 bank ECO
#------------------------------------------------------------------
include  = [
    "signoff/vieste_vp.limits.toml",
    "signoff/power_sources.toml",
    "signoff/vieste_vp_common.toml"
]
name     = "vieste_vp-eco1"
design   = "build/eco1/src/design.json"
patience = 4

#------------------------------------------------------------------
# Built files
#------------------------------------------------------------------
# The synthesized netlist is the patched RTL's, for the equivalence check
[files]
synth = "build/eco1/flow/1_synth.v"
odb   = "build/eco1/flow/6_final.odb"
gds   = "build/eco1/flow/6_final.gds"

#------------------------------------------------------------------
# Release 1.1's layout
#------------------------------------------------------------------
# The change only rewires the L2 hash registers and needs no repair, so
# it is metal only: every cell, fill included, stays where release 1.1
# placed it, and so do the clock tree and the pins.
[frozen]
start  = "build/flow/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "release 1.2 is an engineering change on release 1.1's routed database"

#------------------------------------------------------------------
# Hand-off views
#------------------------------------------------------------------
# The LEF is release 1.1's, since pins and outline are frozen
[[rebuilt]]
committed = "views/vieste_vp.lef"
built     = "build/eco1/flow/views/vieste_vp.lef"

[[rebuilt]]
committed = "views/eco1/vieste_vp_slow.lib"
built     = "build/eco1/flow/views/vieste_vp_slow.lib"

[[rebuilt]]
committed = "views/eco1/vieste_vp_fast.lib"
built     = "build/eco1/flow/views/vieste_vp_fast.lib"

#------------------------------------------------------------------
# Goals of the change
#------------------------------------------------------------------
# A fetch group loses a bank no more often than scattered requests did
# in release 1.1, and the scattered workload stays within one point.
[[goal]]
figure = "bench_group_lost_bank_share"
max    = 0.778

[[goal]]
figure = "bench_group_confident_share"
min    = 0.014

[[goal]]
figure = "bench_lost_bank_share"
max    = 0.788

[[goal]]
figure = "bench_confident_share"
min    = 0.013
