include = "signoff/fwdmod.limits.toml"
design = "design.json"
patience = 4

# the routed database after the repair on it with sign-off's parasitics (eco), or as the flow left it (base)
[vars]
variant = "eco"

[files]
synth = "build/ihp/results/ihp-sg13g2/fwdmod/base/1_2_yosys.v"
odb = "build/ihp/results/ihp-sg13g2/fwdmod/$variant/6_final.odb"
gds = "build/ihp/results/ihp-sg13g2/fwdmod/$variant/6_final.gds"

# hand-off views, committed under views/ from the release run's database (make handoff-update)
[[rebuilt]]
committed = "views/fwdmod.lef"
built = "build/views/fwdmod.lef"

[[rebuilt]]
committed = "views/fwdmod.*.lib"
built = "build/views/fwdmod.*.lib"

[[rebuilt]]
committed = "views/fwdmod.pins.csv"
built = "build/views/fwdmod.pins.csv"

[[rebuilt]]
committed = "views/fwdmod.spares.csv"
built = "build/views/fwdmod.spares.csv"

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

# clock-domain crossings
# the ring and the core exchange one request and one acknowledge, each through sync_cell
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_req", "u_cfg_regs.core_ack"]
reason = "request and acknowledge of the ring-to-core handshake, each held until the other side answers"

# address, data and read flag stay stable from the request until the acknowledge, and the core takes them only
# when the synchronized request is seen
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.ring_addr", "u_ring_node.ring_wdata", "u_ring_node.ring_read"]
reason = "held by the ring node while its request is up, loaded in the core by the synchronized request"

# read data and result stay stable from the acknowledge until the request drops
[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.core_rdata", "u_cfg_regs.core_result"]
reason = "held by cfg_regs while its acknowledge is up, loaded in the ring node by the synchronized acknowledge"

# each reset enters both domains through reset_sync; test mode bypasses the synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asserted asynchronously, released through a two-flop reset_sync in each domain"

# the two-port same-address assertion lives in mem_2p, where the bench cannot look
[[fault]]
patch = "tests/faults/same_address.patch"
fails = "bench"
