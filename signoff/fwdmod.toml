include = "signoff/fwdmod.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ihp/results/ihp-sg13g2/fwdmod/base/1_2_yosys.v"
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

# scan
# the flow stitches eight chains by placement; the rtl ties scan_out low and leaves scan_in unread until then
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, so the synthesized netlist and the rtl have none"

# the two-port same-address assertion lives in mem_2p, where the bench cannot look
[[fault]]
patch = "tests/faults/same_address.patch"
fails = "bench"
