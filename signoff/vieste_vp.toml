#------------------------------------------------------------------
# vieste_vp.toml  Sign-off configuration of the block
#------------------------------------------------------------------
include  = [
    "signoff/vieste_vp.limits.toml",
    "signoff/power_sources.toml",
    "signoff/vieste_vp_common.toml"
]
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
# Hand-off views, committed from the closing run
#------------------------------------------------------------------
[[rebuilt]]
committed = "views/vieste_vp.lef"
built     = "build/flow/views/vieste_vp.lef"

[[rebuilt]]
committed = "views/vieste_vp_slow.lib"
built     = "build/flow/views/vieste_vp_slow.lib"

[[rebuilt]]
committed = "views/vieste_vp_fast.lib"
built     = "build/flow/views/vieste_vp_fast.lib"

#------------------------------------------------------------------
# Goals of release 2.0
#------------------------------------------------------------------
# Derived in the Vieste-VP block specification, section 10.1: grouped
# requests reach the confident share that scattered ones had in release
# 1.1, and neither run loses banks more often than in release 1.2.
[[goal]]
figure = "bench_group_confident_share"
min    = 0.014

[[goal]]
figure = "bench_confident_share"
min    = 0.014

[[goal]]
figure = "bench_group_lost_bank_share"
max    = 0.5706

[[goal]]
figure = "bench_lost_bank_share"
max    = 0.7764
