include = "signoff/fwdmod.limits.toml"
design = "build/eco/design.json"
patience = 4

# release 1.3: STATUS bit 5 built from spare cells in the metal and via layers of the release 1.2 database
# make eco-src writes the patched copy of the sources (build/eco/src) and its design description
[files]
synth = "build/eco/ihp/results/ihp-sg13g2/fwdmod/base/1_2_yosys.v"
odb = "build/ihp/results/ihp-sg13g2/fwdmod/saturation/6_final.odb"
gds = "build/ihp/results/ihp-sg13g2/fwdmod/saturation/6_final.gds"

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
# the flow stitches eight chains by placement, and the change stitches its two flops into them in metal
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, so the synthesized netlist and the rtl have none"

# clock-domain crossings, as in release 1.2
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_req", "u_cfg_regs.core_ack"]
reason = "request and acknowledge of the ring-to-core handshake, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.ring_addr", "u_ring_node.ring_wdata", "u_ring_node.ring_read"]
reason = "held by the ring node while its request is up, loaded in the core by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.core_rdata", "u_cfg_regs.core_result"]
reason = "held by cfg_regs while its acknowledge is up, loaded in the ring node by the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asserted asynchronously, released through a two-flop reset_sync in each domain"
