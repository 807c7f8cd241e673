# What the ECO stage leaves, timed on the ECO database with its own extracted SPEF, both modes
# at both corners, in a session of its own: the sign-off helper's reference registers can
# change with the ECO's wires, and OpenSTA cannot replace an input delay with a reference pin
# in the session that read the constraints before. The lines go to the end of the record.
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(ECO_RESULTS)
set record $results/7_eco_changes.txt
set_thread_count 8
suppress_message STA 1212
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*] {
        read_liberty -corner $corner $file
      }
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}
read_db $results/7_eco.odb
set ::clock_tree_built 1
# the constraints that the flow closes under, those of the faster grade (Makefile)
set ::env(PUC_SDC) $::env(PUC_FLOW_SDC)
set ::env(PUC_SHIFT_SDC) $::env(PUC_FLOW_SHIFT_SDC)
source $::env(FLOW_DIR)/modes.tcl
read_spef $results/7_eco.spef

if {![file exists $record]} {
  error "eco_left: no record $record"
}
set channel [open $record a]
set left 0
foreach mode {func shift} {
  read_mode $mode
  foreach {delay kind} {min hold max setup} {
    foreach path_end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 \
                        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      puts $channel [format "left  %-5s %-5s %8.1f ps  %s" $kind $mode [expr {[$path_end slack] * 1e12}] \
                       [get_full_name [$path_end pin]]]
      incr left
    }
  }
}
if {$left == 0} {
  puts $channel "after the ECO, on its extracted wires: no endpoint misses setup or hold in func or shift"
}
close $channel
utl::info FLW 953 "eco: $left endpoints miss after the ECO, on its extracted wires"
