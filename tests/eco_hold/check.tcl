# Timing of a database against the constraints CHECK_FUNC_SDC and CHECK_SHIFT_SDC, both modes at both
# corners, for the ECO hold test. Fails (exit 1) where any endpoint misses setup, where an
# endpoint misses hold that the file CHECK_LEFT (one pin a line; empty or missing for none)
# does not list, where a hold cell of the ECO stands unplaced or with an unrouted net, or
# where the expected number of hold cells (CHECK_HOLD_CELLS, "any" for any) is not found.
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4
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
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
set ::env(PUC_SDC) $::env(CHECK_FUNC_SDC)
set ::env(PUC_SHIFT_SDC) $::env(CHECK_SHIFT_SDC)
source $::env(FLOW_DIR)/modes.tcl
read_spef $::env(CHECK_SPEF)

set left {}
if {[info exists ::env(CHECK_LEFT)] && [file exists $::env(CHECK_LEFT)]} {
  set input [open $::env(CHECK_LEFT)]
  foreach line [split [string trim [read $input]] "\n"] {
    if {$line ne ""} {
      dict set left $line 1
    }
  }
  close $input
}
set failures 0
foreach mode {func shift} {
  read_mode $mode
  foreach {delay kind} {min hold max setup} {
    set misses [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint]
    set listed 0
    foreach path_end $misses {
      set pin [get_full_name [$path_end pin]]
      if {$kind eq "hold" && [dict exists $left $pin]} {
        incr listed
        puts [format "check: %-5s %-5s %7.1f ps  %s (left by the ECO, with its reason)" $mode $kind \
                [expr {[$path_end slack] * 1e12}] $pin]
      } else {
        puts [format "check: %-5s %-5s %7.1f ps  %s" $mode $kind [expr {[$path_end slack] * 1e12}] $pin]
        incr failures
      }
    }
    # path ends are read before the worst slack, whose search frees them
    set count [llength $misses]
    set worst [expr {[sta::worst_slack_cmd $delay] * 1e12}]
    puts [format "check: %-5s %-5s worst %7.1f ps, %d endpoints below 0, %d of them left by the ECO" \
            $mode $kind $worst $count $listed]
  }
}

set block [ord::get_db_block]
set cells 0
foreach inst [$block getInsts] {
  if {![string match eco_hold_* [$inst getName]]} {
    continue
  }
  incr cells
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
    puts "check: [$inst getName] is [$inst getPlacementStatus]"
    incr failures
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] eq "NULL"} {
      puts "check: net [$net getName] of [$inst getName] has no wire"
      incr failures
    }
  }
}
puts "check: $cells eco_hold cells"
set expected $::env(CHECK_HOLD_CELLS)
if {$expected ne "any" && $cells != $expected} {
  puts "check: $expected eco_hold cells expected"
  incr failures
}
if {$failures} {
  puts "check: FAIL ($failures)"
  exit 1
}
puts "check: PASS"
