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

# metal-only change on release 1.2's final database
[frozen]
start = "build/ihp/results/ihp-sg13g2/fwdmod/eco/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "release 1.3 connects spare cells of release 1.2 in the metal and via layers alone, so the base layers, pins and outline stay as in release 1.2"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the nets whose pins the change moves (eco/connect.tcl), tie nets of the spares among them
[[goal]]
figure = "nets_rerouted"
max = 47

# hand-off views of release 1.3, committed under eco/views from the release run's database (make eco-handoff-update)
[[rebuilt]]
committed = "eco/views/fwdmod.lef"
built = "build/eco/views/fwdmod.lef"

[[rebuilt]]
committed = "eco/views/fwdmod.*.lib"
built = "build/eco/views/fwdmod.*.lib"

[[rebuilt]]
committed = "eco/views/fwdmod.pins.csv"
built = "build/eco/views/fwdmod.pins.csv"

[[rebuilt]]
committed = "eco/views/fwdmod.spares.csv"
built = "build/eco/views/fwdmod.spares.csv"
