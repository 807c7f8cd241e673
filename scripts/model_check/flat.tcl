set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
set results build/flow/results/asap7/puc/closure
if {[info exists ::env(VIEW_RESULTS)]} {
  set results $::env(VIEW_RESULTS)
}
set stem 7_eco
if {[info exists ::env(VIEW_STEM)]} {
  set stem $::env(VIEW_STEM)
}
set work build/model_check
if {[info exists ::env(MODEL_CHECK_DIR)]} {
  set work $::env(MODEL_CHECK_DIR)
}
set corner $::env(MODEL_CHECK_CORNER)
# the grade's functional constraints (constraints/grades.tsv); the models are the same for both
set sdc_file constraints/func.sdc
if {[info exists ::env(MODEL_CHECK_SDC)]} {
  set sdc_file $::env(MODEL_CHECK_SDC)
}
file mkdir $work

# libraries of the corner
suppress_message STA 1212
set tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $results/$stem.odb

# The budgets count from the ideal clock at the pins, as the SDC reads them before the tree,
# and the clocks are then propagated inside. The port drivers are left out of the SDC and
# put back on the data inputs only, so that the clock pins stay ideal as in the model.
set ::hand_off_view 1
read_sdc $sdc_file
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs [lmap port [all_inputs] {expr {[get_name $port] in $clock_ports ? [continue] : $port}}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
read_spef $results/$stem.spef
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $work/flat_$corner.sdc
set rows {}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  # an input that drives nothing has no timing, only its own arrival
  set net [[[ord::get_db_block] findBTerm [get_name $port]] getNet]
  if {$direction eq "input" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
    lappend rows [list [get_name $port] $direction INF INF]
  } else {
    lappend rows [list [get_name $port] $direction [get_property $port slack_max] [get_property $port slack_min]]
  }
}
set table [open $work/flat_$corner.txt w]
puts $table "# $results/$stem.odb, $results/$stem.spef, $sdc_file, $tag"
puts $table [join [lsort -index 0 $rows] "\n"]
close $table
puts "model_check $corner: flat timing of [llength $rows] ports written to $work/flat_$corner.txt"
