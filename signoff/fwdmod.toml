include = "signoff/fwdmod.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ihp/results/ihp-sg13g2/fwdmod/base/1_synth.v"
odb = "build/ihp/results/ihp-sg13g2/fwdmod/base/6_final.odb"
gds = "build/ihp/results/ihp-sg13g2/fwdmod/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the two-port same-address assertion lives in mem_2p, where the bench cannot look
[[fault]]
patch = "tests/faults/same_address.patch"
fails = "bench"
