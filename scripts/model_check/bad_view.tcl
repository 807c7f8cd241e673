# flow/views.tcl with one change: the SDC keeps its port driving cells, as a view written
# without ::hand_off_view would
set input [open flow/views.tcl]
set script [read $input]
close $input
set changed [string map {"set ::hand_off_view 1" "unset -nocomplain ::hand_off_view"} $script]
if {$changed eq $script} {
  puts "bad_view: FAIL, flow/views.tcl no longer sets ::hand_off_view"
  exit 1
}
eval $changed
