# spares whose pins a held Metal2 wire covers so that the router shorted to it in a trial route on the
# release 1.2 database, though a landing looked free; cell and the held net it shorted to
spare_1_11_oai0   u_synth_filter/u_lane0/x_q[8]
spare_1_11_flop0  u_synth_filter/u_lane0/x_q[8]
spare_2_4_oai0    u_ring_node/net2750
spare_2_4_nand0   u_cfg_regs/net4111
spare_2_10_nand0  u_synth_filter/u_lane1/net2906
