# clock tree
# Liberty's fanout limit of 8 binds the tree too, so leaf clusters hold at most 8 sinks
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 200
export PRE_CTS_TCL = flow/cts_macros.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/cts.tcl
# delay buffers taken off the front of the register tree after the tree is built (flow/cts.tcl)
export CTS_REGISTER_DELAY_REMOVE = 1
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
# the routed-database repair keeps setup in hand for the wires that its full route changes: with 0.1 ns,
# one path of pass_4 ended 0.09 ns short at sign-off
export ECO_SETUP_MARGIN = 0.3
# the ECO routes only the nets that it changed and keeps the clock tree's wires, so hold moves little after its
# repair (trial on pass_8's database: the shift round's worst hold 0.050 ns as repaired and 0.050 ns once its
# nets were routed and extracted), and the repair works to the flow's hold margin; the full route of earlier
# passes moved hold by up to 0.114 ns and took a 0.15 ns margin, which put 1,515 delay cells in pass_8
export ECO_HOLD_MARGIN = 0.05
export ECO_SLEW_MARGIN = 50
export ECO_CAP_MARGIN = 30
# the stock stage reports time paths from every input, which never ends behind the test-mode clock mux
export SKIP_REPORT_METRICS = 1

# routing
# slew, capacitance and setup are repaired on the global route, hold on the routed database (make eco)
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/route.tcl

# fill
# decap cells next to each other break M1.b, so only fill cells close the rows
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
