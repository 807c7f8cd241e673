source $::env(SCRIPTS_DIR)/load.tcl
set stage 3_place
if {[info exists ::env(REPORT_STAGE)]} {
  set stage $::env(REPORT_STAGE)
}
load_design $stage.odb $stage.sdc
if {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} elseif {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  # the tree is built with clock wire as M5, so it is reported the same way
  if {$stage eq "4_cts"} {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
}

proc section {title} {
  puts "\n==== $title"
}

section "setup, slow corner, worst paths of each group"
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 1

section "setup, slow corner, forwarding_loop group"
report_checks -path_delay max -scenes slow -path_group forwarding_loop -group_path_count 4 -fields {fanout} -digits 1

section "setup, slow corner, forwarding_read group"
report_checks -path_delay max -scenes slow -path_group forwarding_read -group_path_count 4 -fields {fanout} -digits 1

section "setup summary"
report_worst_slack -max -digits 1
report_tns -max -digits 1

section "hold, fast corner, worst paths"
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1

section "hold summary"
report_worst_slack -min -digits 1
report_tns -min -digits 1

section "utilization"
report_design_area

section "threshold voltage share"
set logic 0
set slvt 0
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr physical
    continue
  }
  incr logic
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "standard cells %d (and %d tap or fill), SLVT %d, share %.1f%%" \
  $logic $physical $slvt [expr {100.0 * $slvt / $logic}]]

if {$stage ne "3_place"} {
  return
}

section "congestion estimate from a global route"
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose
