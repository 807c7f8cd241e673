# flow/views.tcl with one change, by BAD_VIEW_KIND:
#  driver   the SDC keeps its port driving cells, as a view written without ::hand_off_view
#           would;
#  corners  both corners' libraries are loaded in the session that writes the view, in
#           place of the written corner's alone
set input [open flow/views.tcl]
set script [read $input]
close $input
set kind $::env(BAD_VIEW_KIND)
if {$kind eq "driver"} {
  set changed [string map {"set ::hand_off_view 1" "unset -nocomplain ::hand_off_view"} $script]
  if {$changed eq $script} {
    puts "bad_view: FAIL, flow/views.tcl no longer sets ::hand_off_view"
    exit 1
  }
} elseif {$kind eq "corners"} {
  # the script's library loop, from its first foreach after the corner's tag up to read_db,
  # gives way to a loop over both corners
  set lines [split $script "\n"]
  set first [lsearch -regexp $lines {^set tag \[dict get}]
  set last [lsearch -regexp $lines {^read_db }]
  if {$first < 0 || $last < $first} {
    puts "bad_view: FAIL, flow/views.tcl has no library loop between its tag and read_db"
    exit 1
  }
  set both {
    define_corners slow fast
    foreach {each_corner each_tag} {slow SS fast FF} {
      foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
          foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${each_tag}_nldm_2*.lib*] {
            read_liberty -corner $each_corner $file
          }
        }
      }
      read_liberty -corner $each_corner $platform/lib/NLDM/fakeregfile_128x64.lib
      read_liberty -corner $each_corner $platform/lib/NLDM/fakeram_256x64.lib
    }
  }
  set changed [join [concat [lrange $lines 0 $first] [list $both] [lrange $lines $last end]] "\n"]
  # with two corners loaded the model is written for one scene, as the flow's abstract step does
  set named [string map {"write_timing_model -library_name" "write_timing_model -scene $corner -library_name"} $changed]
  if {$named eq $changed} {
    puts "bad_view: FAIL, flow/views.tcl no longer calls write_timing_model -library_name"
    exit 1
  }
  set changed $named
} else {
  puts "bad_view: FAIL, BAD_VIEW_KIND is $kind, not driver or corners"
  exit 1
}
eval $changed
