# timing of an ECO 1 round on its own extracted wires, both modes at both corners, in a
# session of its own as for the base's ECO stage; every endpoint under 0 ps is listed
set platform $::env(FLOW_HOME)/platforms/asap7
set stem $::env(ECO1_TIMED)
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
read_db $stem.odb
set ::clock_tree_built 1
set ::env(PUC_SDC) constraints/func.sdc
set ::env(PUC_SHIFT_SDC) constraints/shift.sdc
source $::env(FLOW_DIR)/modes.tcl
read_spef $stem.spef

set misses [open $stem.misses w]
set summary [open $stem.timing w]
foreach mode {func shift} {
  read_mode $mode
  foreach {delay kind} {min hold max setup} {
    foreach path_end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 \
                        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      puts $misses [format "%-5s %-5s %8.1f ps  %s" $kind $mode [expr {[$path_end slack] * 1e12}] \
                      [get_full_name [$path_end pin]]]
    }
    # path ends are read before the worst slack, whose search frees them
    puts $summary [format "%-5s %-5s worst %8.1f ps" $kind $mode [expr {[sta::worst_slack_cmd $delay] * 1e12}]]
  }
}

# the zero test's path to the cout_valid port
read_mode func
foreach delay {max min} {
  set path [lindex [find_timing_paths -path_delay $delay -to [get_ports cout_valid]] 0]
  puts $summary [format "cout_valid %s %8.1f ps" $delay [expr {[$path slack] * 1e12}]]
}
close $misses
close $summary
