# Probe of a router fault listed in signoff/pending (eco-route): in one OpenROAD process, read a routed
# database, extract parasitics, take the wires off two nets and route them again. The detailed router reads
# the wires that the extractor rewrote and stops on the first iteration with DRT-1010 where the fault stands.
# Usage: ODB=<routed .odb> RCX_RULES=<OpenRCX rules> openroad -threads 4 -exit scripts/probes/drt1010.tcl
# (from a scratch folder: the router writes drc.rpt there)
# Exit 1 with the count of DRT-1010 messages when the router stops; "routed" when it does not.
read_db $::env(ODB)
set_routing_layers -signal Metal2-Metal5
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
global_route -start_incremental
set changed 0
foreach name {out_q[13] u_history/net5571} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr changed
}
if {$changed == 0} { utl::error FLW 390 "probe: neither net found with a wire" }
global_route -end_incremental
detailed_route -output_drc drc.rpt -verbose 1 -droute_end_iter 1
puts "routed"
