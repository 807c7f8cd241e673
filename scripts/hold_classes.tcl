proc fail {message} {
  puts stderr "hold_classes: FAIL: $message"
  exit 1
}

foreach name {HOLD_RESULTS HOLD_LOGS HOLD_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set results $::env(HOLD_RESULTS)
set logs $::env(HOLD_LOGS)
set table $::env(HOLD_TABLE)

set stages {3_place 4_cts 5_1_grt 5_route 6_final 7_eco}
foreach path [concat [lmap stage $stages {file join $results $stage.odb}] \
                [list [file join $results 7_eco_changes.txt]] \
                [lmap log {4_1_cts 5_1_grt 5_2_route 7_eco} {file join $logs $log.log}]] {
  if {![file isfile $path]} {
    fail "missing $path"
  }
}

proc read_lines {path} {
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

# hold cells by name: hold<N> from repair_timing, route_hold_* from flow/route.tcl,
# eco_hold_* from flow/eco.tcl
proc hold_kind {name} {
  if {[regexp {^hold([0-9]+)$} $name]} {
    return repair
  }
  if {[regexp {^route_hold_[0-9]+$} $name]} {
    return route
  }
  if {[regexp {^eco_hold_[0-9]+$} $name]} {
    return eco
  }
  return ""
}

proc plain {name} {
  string map {\\ ""} $name
}

proc short_master {master} {
  if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    return $base
  }
  if {[regexp {^(.*)_ASAP7_75t_(.*)$} $master -> base vt]} {
    return "$base $vt"
  }
  return $master
}

# hold cells and cell counts of every stage database
set hold_sets {}
set cell_counts {}
foreach stage $stages {
  set db [odb::dbDatabase_create]
  odb::read_db $db [file join $results $stage.odb]
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$stage.odb holds no block"
  }
  set block [$chip getBlock]
  set cells {}
  set counts {all 0 tap 0 filler 0 decap 0 macro 0}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    dict incr counts all
    if {[$master isBlock]} {
      dict incr counts macro
    } elseif {[string match TAPCELL* $master_name]} {
      dict incr counts tap
    } elseif {[string match FILLER* $master_name]} {
      dict incr counts filler
    } elseif {[string match DECAP* $master_name]} {
      dict incr counts decap
    }
    if {[hold_kind $name] ne ""} {
      dict set cells $name $master_name
    } elseif {[string match HB* $master_name]} {
      fail "$stage.odb: delay cell $name ($master_name) has no hold cell name, so its stage is unknown"
    }
  }
  dict set hold_sets $stage $cells
  dict set cell_counts $stage $counts
  odb::dbDatabase_destroy $db
}

# cells new in each stage
set stage_kinds {3_place {} 4_cts repair 5_1_grt repair 5_route route 6_final {} 7_eco eco}
set added {}
set removed {}
set previous {}
foreach stage $stages {
  set current [dict get $hold_sets $stage]
  set new {}
  dict for {name master} $current {
    if {![dict exists $previous $name]} {
      if {[hold_kind $name] ni [dict get $stage_kinds $stage]} {
        fail "$stage.odb: hold cell $name appears in a stage that does not add [hold_kind $name] cells"
      }
      lappend new $name
    }
  }
  dict for {name master} $previous {
    if {![dict exists $current $name]} {
      dict lappend removed $stage $name
    }
  }
  dict set added $stage $new
  set previous $current
}
set final_cells [dict get $hold_sets 7_eco]

# hold repair calls in a stage log, each as {segment found inserted rows}; the segment is
# the flow script sourced last, or the flow's own repair_timing command
proc repair_calls {path} {
  set calls {}
  set segment ""
  set call ""
  set number 0
  foreach line [read_lines $path] {
    incr number
    if {[regexp {^source (\S+\.tcl)\s*$} $line -> script]} {
      set segment [file tail $script]
    } elseif {[regexp {^repair_timing } $line]} {
      set segment repair_timing
    }
    if {[regexp {Found ([0-9]+) endpoints with hold violations} $line -> found]} {
      if {$call ne ""} {
        fail "$path line $number: hold repair starts before the one above reports its buffers"
      }
      set call [dict create segment $segment found $found inserted "" rows {} line $number]
    } elseif {[regexp {No hold violations found} $line]} {
      if {$call ne ""} {
        fail "$path line $number: hold repair starts before the one above reports its buffers"
      }
      lappend calls [dict create segment $segment found 0 inserted 0 rows {} line $number]
    } elseif {$call ne "" && [regexp {Inserted ([0-9]+) hold buffers} $line -> inserted]} {
      dict set call inserted $inserted
      lappend calls $call
      set call ""
    } elseif {$call ne "" && [regexp {^\s*([0-9]+|final)\s*\|\s*([0-9]+)\s*\|\s*([0-9]+)\s*\|\s*([0-9]+)\s*\|\s*\S+\s*\|\s*(-?[0-9.]+)\s*\|\s*(-?[0-9.]+)\s*\|\s*(\S+)\s*$} \
                                $line -> iteration resized buffers cloned wns tns endpoint]} {
      dict lappend call rows [list $iteration $resized $wns $endpoint]
    }
  }
  if {$call ne ""} {
    fail "$path line [dict get $call line]: hold repair found [dict get $call found] endpoints but no 'Inserted N hold buffers' line follows"
  }
  return $calls
}

# repair calls of the flow, in the order they run, as {log segment column}
set expected {
  4_1_cts clock.tcl       {CTS func}
  4_1_cts clock.tcl       {CTS shift}
  5_1_grt repair_timing   {GRT func, flow repair}
  5_1_grt global_route.tcl {GRT shift}
  5_1_grt global_route.tcl {GRT func}
}
set columns {}
set column_span {}
set column_cells {}
set column_rows {}
set column_numbers {}
set column_calls {}
foreach {log stage} {4_1_cts 4_cts 5_1_grt 5_1_grt} {
  set path [file join $logs $log.log]
  set calls [repair_calls $path]
  set wanted [lmap {l segment column} $expected {expr {$l eq $log ? [list $segment $column] : [continue]}}]
  set found [lmap call $calls {dict get $call segment}]

  # from release 1.1 the global-route hook repairs each endpoint class in a call of its own,
  # in both modes, shift first; its calls then fall into the two columns by halves
  set hook [lsearch -all -inline -exact $found global_route.tcl]
  if {$log eq "5_1_grt" && [llength $hook] > 2 && [llength $hook] % 2 == 0} {
    set half [expr {[llength $hook] / 2}]
    set wanted [list [list repair_timing {GRT func, flow repair}]]
    for {set index 0} {$index < [llength $hook]} {incr index} {
      lappend wanted [list global_route.tcl [expr {$index < $half ? "GRT shift" : "GRT func"}]]
    }
  }
  if {[llength $calls] != [llength $wanted] || $found ne [lmap entry $wanted {lindex $entry 0}]} {
    fail "$path: hold repair calls in [list $found], the flow makes them in [list [lmap entry $wanted {lindex $entry 0}]]"
  }

  # repair_timing names its buffers from one counter that the database keeps across
  # stages, so the numbers of a stage's cells follow the order of its calls
  set names [lsort -integer -index 1 [lmap name [dict get $added $stage] {
    list $name [string range $name 4 end]
  }]]
  set total 0
  foreach call $calls {
    incr total [dict get $call inserted]
  }
  if {$total != [llength $names]} {
    fail "$path reports $total hold buffers in [llength $calls] calls ([join [lmap call $calls {dict get $call inserted}] { + }]), but $stage.odb has [llength $names] new hold cells"
  }
  set first 0
  foreach call $calls entry $wanted {
    set column [lindex $entry 1]
    set count [dict get $call inserted]
    set block_names [lmap item [lrange $names $first [expr {$first + $count - 1}]] {lindex $item 0}]
    set numbers [lmap item [lrange $names $first [expr {$first + $count - 1}]] {lindex $item 1}]
    incr first $count
    if {$column ni $columns} {
      lappend columns $column
      dict set column_cells $column {}
      dict set column_rows $column {}
      dict set column_numbers $column {}
    }
    dict set column_cells $column [concat [dict get $column_cells $column] $block_names]
    dict set column_rows $column [concat [dict get $column_rows $column] [dict get $call rows]]
    dict lappend column_calls $column [dict get $call rows]
    dict set column_numbers $column [concat [dict get $column_numbers $column] $numbers]
    set numbers [dict get $column_numbers $column]
    set count [llength $numbers]
    set span ""
    if {$count > 0} {
      set span [format "hold%d to hold%d, %d numbers unused in between" [lindex $numbers 0] [lindex $numbers end] \
                  [expr {[lindex $numbers end] - [lindex $numbers 0] + 1 - $count}]]
    }
    dict set column_span $column $span
  }
}

# route stage
set route_log [file join $logs 5_2_route.log]
set route_endpoints ""
set route_cells ""
foreach line [read_lines $route_log] {
  regexp {route hold: ([0-9]+) endpoints under} $line -> route_endpoints
  regexp {route hold: ([0-9]+) delay cells} $line -> route_cells
}
if {$route_endpoints eq ""} {
  fail "$route_log has no 'route hold: N endpoints' line"
}
if {$route_cells eq ""} {
  if {$route_endpoints != 0} {
    fail "$route_log has no 'route hold: N delay cells' line"
  }
  set route_cells 0
}
set route_names [lsort -dictionary [dict get $added 5_route]]
if {$route_cells != [llength $route_names]} {
  fail "$route_log reports $route_cells delay cells, but 5_route.odb has [llength $route_names] new route_hold cells"
}
lappend columns {route, both modes}
dict set column_cells {route, both modes} $route_names
dict set column_span {route, both modes} "route_hold_*, named by flow/route.tcl"

# eco stage, with the mode of each pin from the record
set record [file join $results 7_eco_changes.txt]
set eco_misses {}
set eco_kept {}
set eco_new ""
foreach line [read_lines $record] {
  if {[regexp {^hold\s+(\S+)\s+(-?[0-9.]+) ps\s+(\S+)$} $line -> mode slack pin]} {
    dict lappend eco_misses $pin $mode
  } elseif {[regexp {^(\S+) ahead of (\S+) \(hold} $line -> master pin]} {
    dict set eco_kept $pin $master
  }
  regexp {^([0-9]+) new cells$} $line -> eco_new
}
if {$eco_new eq ""} {
  fail "$record has no 'N new cells' line"
}
set eco_log_new ""
foreach line [read_lines [file join $logs 7_eco.log]] {
  regexp {eco: [0-9]+ violating endpoints, ([0-9]+) new cells} $line -> eco_log_new
}
if {$eco_log_new eq ""} {
  fail "[file join $logs 7_eco.log] has no 'eco: N violating endpoints, M new cells' line"
}
set eco_names [lsort -dictionary [dict get $added 7_eco]]
if {$eco_new != [llength $eco_names] || $eco_log_new != [llength $eco_names] || [dict size $eco_kept] != [llength $eco_names]} {
  fail "eco: the record has $eco_new new cells and [dict size $eco_kept] kept delay cells, the log $eco_log_new, 7_eco.odb [llength $eco_names] new eco_hold cells"
}

# every hold cell of the final database must belong to one column
set column_of {}
dict for {column names} $column_cells {
  foreach name $names {
    dict set column_of $name $column
  }
}
foreach name $eco_names {
  dict set column_of $name eco
}
if {[llength $eco_names] == 0} {
  lappend columns ECO
  dict set column_span ECO "eco_hold_*, named by flow/eco.tcl"
}
dict for {name master} $final_cells {
  if {![dict exists $column_of $name]} {
    fail "7_eco.odb: hold cell $name is not attributed to any stage"
  }
}

# structure of the final database
read_db [file join $results 7_eco.odb]
set block [ord::get_db_block]

proc is_hold {inst} {
  expr {[hold_kind [$inst getName]] ne ""}
}

proc is_sequential {master} {
  expr {[$master isSequential] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC_DFF)} [$master getName]]}
}

# buffers, inverters and hold cells pass a signal on unchanged
proc is_repeater {inst} {
  expr {[is_hold $inst] || [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]}
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# source of a net: back through repeaters to a flop, macro, port or logic gate
proc net_source {net} {
  set seen {}
  while {1} {
    if {$net eq "NULL"} {
      return {none ""}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {none ""}
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return [list macro [plain [$inst getName]]]
    }
    if {[is_sequential $master]} {
      return [list flop $inst]
    }
    if {![is_repeater $inst] || [dict exists $seen [$inst getName]]} {
      return [list logic [plain [$inst getName]]]
    }
    dict set seen [$inst getName] 1
    set net [input_net $inst]
  }
}

# endpoints below a cell, each as {pin kind through_logic load}; kind is SI, macro, pin or port
proc endpoints_below {inst} {
  set found {}
  set queue [lmap net [output_nets $inst] {list $net 0}]
  set seen {}
  while {[llength $queue]} {
    set next {}
    foreach item $queue {
      lassign $item net logic
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
          lappend found [list [$bterm getName] port $logic ""]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        set pin "[plain [$load getName]]/[[$iterm getMTerm] getName]"
        if {[$master isBlock]} {
          lappend found [list $pin macro $logic $load]
        } elseif {[is_sequential $master]} {
          set kind [expr {[[$iterm getMTerm] getName] eq "SI" ? "SI" : "pin"}]
          lappend found [list $pin $kind $logic $load]
        } else {
          set through [expr {$logic || ![is_repeater $load]}]
          foreach output [output_nets $load] {
            lappend next [list $output $through]
          }
        }
      }
    }
    set queue $next
  }
  return $found
}

# the tree buffer or clock gate that drives a flop's clock pin
proc clock_leaf {flop} {
  set clock [$flop findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    fail "[$flop getName] has no connected CLK pin"
  }
  set driver [[$clock getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return "port:[[$clock getNet] getName]"
  }
  return [[$driver getInst] getName]
}

set class_names {
  1 "scan input, launch flop under the same clock leaf"
  2 "scan input, launch flop under another clock leaf"
  3 "SRAM input"
  4 "data input fed from an input port"
  5 "other functional pin"
}

proc endpoint_class {endpoint source} {
  lassign $endpoint pin kind logic load
  lassign $source source_kind source_object
  if {$kind eq "macro"} {
    return 3
  }
  if {$kind ne "port" && $source_kind eq "port"} {
    return 4
  }
  if {$kind eq "SI" && !$logic && $source_kind eq "flop"} {
    return [expr {[clock_leaf $source_object] eq [clock_leaf $load] ? 1 : 2}]
  }
  return 5
}

set reset_ports {rst_n cfg_rst_n}
set cell_records {}
set endpoint_columns {}
set cell_endpoints {}
dict for {name master} $final_cells {
  set inst [$block findInst $name]
  set column [dict get $column_of $name]
  set input [input_net $inst]
  set source [net_source $input]
  set endpoints [endpoints_below $inst]
  if {[llength $endpoints] == 0} {
    fail "hold cell $name drives no sequential, macro or port endpoint"
  }
  set tally {}
  foreach endpoint $endpoints {
    dict incr tally [endpoint_class $endpoint $source]
    dict lappend endpoint_columns [lindex $endpoint 0] $column
    dict lappend cell_endpoints $name [lindex $endpoint 0]
  }
  set class ""
  set best 0
  foreach candidate {1 2 3 4 5} {
    if {[dict exists $tally $candidate] && [dict get $tally $candidate] > $best} {
      set class $candidate
      set best [dict get $tally $candidate]
    }
  }

  # the eco mode is that of the pin the cell stands ahead of
  if {$column eq "eco"} {
    set modes {}
    foreach endpoint $endpoints {
      set pin [lindex $endpoint 0]
      if {[dict exists $eco_kept $pin] && [dict exists $eco_misses $pin]} {
        set modes [concat $modes [dict get $eco_misses $pin]]
      }
    }
    if {[llength $modes] == 0} {
      fail "eco cell $name stands ahead of no pin that the record lists as a kept hold repair"
    }
    set column "ECO [join [lsort -unique $modes] +]"
    if {$column ni $columns} {
      lappend columns $column
      dict set column_span $column "eco_hold_*, named by flow/eco.tcl"
    }
  }

  # Hold repair moves only the loads that miss onto its new cell, so any other load left on
  # the cell's input net had no hold need there.
  set shared 0
  set port_net 0
  foreach iterm [$input getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inst && ![is_hold [$iterm getInst]]} {
      set shared 1
    }
  }
  foreach bterm [$input getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port_net 1
    } else {
      set shared 1
    }
  }
  set through_logic 0
  foreach endpoint $endpoints {
    set through_logic [expr {$through_logic || [lindex $endpoint 2]}]
  }

  # func constraints cut hold from the reset ports, so a func call cannot have added a cell
  # that only reset-port paths pass
  if {[lindex $source 0] eq "port" && [lindex $source 1] in $reset_ports && [regexp {^\S+ func(,.*)?$} $column]} {
    fail "hold cell $name on a path from [lindex $source 1] is attributed to '$column', whose constraints have no hold check from that port"
  }
  set source_name [lindex $source 1]
  if {[lindex $source 0] eq "flop"} {
    set source_name [plain [$source_name getName]]
  }
  set reset_port [expr {[lindex $source 0] eq "port" && $source_name in $reset_ports}]
  lappend cell_records [list $name $column [short_master $master] $class [dict size $tally] $shared $port_net \
                          [lindex $source 0] $source_name $reset_port [llength $endpoints] $through_logic]
}

# A call mends its worst endpoint first, so the first cell of each call's block stands above
# the endpoint of the call's first verbose row. A block boundary in the wrong place fails here.
dict for {column rows} $column_rows {
  set names [dict get $column_cells $column]
  if {[llength $rows] == 0 || [llength $names] == 0} {
    continue
  }
  # an endpoint that the call could not mend (it still heads the call's final row) stands
  # above no cell, so the first row naming another endpoint is taken
  set final_endpoint ""
  foreach row $rows {
    if {[lindex $row 0] eq "final"} {
      set final_endpoint [lindex $row 3]
      break
    }
  }
  set first_endpoint ""
  foreach row $rows {
    if {[lindex $row 3] ne $final_endpoint} {
      set first_endpoint [lindex $row 3]
      break
    }
  }
  if {$first_endpoint eq ""} {
    continue
  }
  set first_cell [lindex $names 0]
  if {![dict exists $cell_endpoints $first_cell] || $first_endpoint ni [dict get $cell_endpoints $first_cell]} {
    fail "'$column': its first cell $first_cell does not stand above $first_endpoint, the worst endpoint when the call began; attribute this build's calls by another means"
  }
}

set columns [concat [lmap column $columns {expr {[string match ECO* $column] ? [continue] : $column}}] \
               [lmap column {ECO {ECO func} {ECO shift} {ECO func+shift}} {expr {$column in $columns ? $column : [continue]}}]]

# Each verbose row names the worst endpoint of its call at that point. Where that endpoint
# ends the call with more slack and the call resized nothing, only the call's own buffers can
# have mended it, so one of them must stand above it.
set checked 0
foreach {column rows} [concat {*}[lmap {column calls} $column_calls {concat {*}[lmap rows $calls {list $column $rows}]}]] {
  if {[llength $rows] == 0} {
    continue
  }
  lassign [lindex $rows end] iteration resized final_wns
  if {$resized != 0} {
    continue
  }
  foreach row $rows {
    lassign $row iteration resized wns endpoint
    if {$wns >= $final_wns - 1.0} {
      continue
    }
    incr checked
    if {![dict exists $endpoint_columns $endpoint] || $column ni [dict get $endpoint_columns $endpoint]} {
      fail "'$column': the log shows $endpoint mended from $wns ps, but none of the column's cells stands above it"
    }
  }
}

# table
set masters [lsort -unique [lmap record $cell_records {lindex $record 2}]]
set channel [open $table w]
puts $channel [join [list columns {*}$columns total] "\t"]
foreach column $columns {
  puts $channel [join [list span $column [dict get $column_span $column]] "\t"]
}
foreach {class label} $class_names {
  set row [list class $class $label]
  set total 0
  foreach column $columns {
    set count [llength [lmap record $cell_records {
      expr {[lindex $record 1] eq $column && [lindex $record 3] == $class ? 1 : [continue]}}]]
    lappend row $count
    incr total $count
  }
  lappend row $total
  puts $channel [join $row "\t"]
}
set row [list total all "all hold cells"]
foreach column $columns {
  lappend row [llength [lmap record $cell_records {expr {[lindex $record 1] eq $column ? 1 : [continue]}}]]
}
lappend row [llength $cell_records]
puts $channel [join $row "\t"]
foreach master $masters {
  set row [list master $master $master]
  foreach column $columns {
    lappend row [llength [lmap record $cell_records {
      expr {[lindex $record 1] eq $column && [lindex $record 2] eq $master ? 1 : [continue]}}]]
  }
  lappend row [llength [lmap record $cell_records {expr {[lindex $record 2] eq $master ? 1 : [continue]}}]]
  puts $channel [join $row "\t"]
}
foreach class {1 2 3 4 5} {
  set mixed 0
  set shared 0
  set port_net 0
  set shared_port_net 0
  set port_fanout 0
  foreach record $cell_records {
    lassign $record name column master record_class classes record_shared record_port_net \
      source_kind source_name reset_port endpoint_count
    if {$record_class != $class} {
      continue
    }
    incr mixed [expr {$classes > 1}]
    incr shared $record_shared
    incr port_net $record_port_net
    incr shared_port_net [expr {$record_shared && $record_port_net}]
    incr port_fanout [expr {$record_port_net && $endpoint_count > 1}]
  }
  puts $channel [join [list mixed $class $mixed] "\t"]
  puts $channel [join [list shared $class $shared] "\t"]
  puts $channel [join [list portnet $class $port_net] "\t"]
  puts $channel [join [list sharedportnet $class $shared_port_net] "\t"]
  puts $channel [join [list portfanout $class $port_fanout] "\t"]
}
set row [list resetport all "cells on paths from a reset port"]
foreach column $columns {
  lappend row [llength [lmap record $cell_records {expr {[lindex $record 1] eq $column && [lindex $record 9] ? 1 : [continue]}}]]
}
lappend row [llength [lmap record $cell_records {expr {[lindex $record 9] ? 1 : [continue]}}]]
puts $channel [join $row "\t"]
foreach kind {flop port macro logic none} {
  foreach class {1 2 3 4 5} {
    set count [llength [lmap record $cell_records {
      expr {[lindex $record 3] == $class && [lindex $record 7] eq $kind ? 1 : [continue]}}]]
    puts $channel [join [list source $class $kind $count] "\t"]
  }
}
foreach stage [lrange $stages 1 end] {
  set count 0
  if {[dict exists $removed $stage]} {
    set count [llength [dict get $removed $stage]]
  }
  puts $channel [join [list removed $stage $count] "\t"]
}
puts $channel [join [list checked rows $checked] "\t"]
puts $channel [join [list checked first [llength [lmap {column rows} $column_rows {expr {[llength $rows] ? 1 : [continue]}}]]] "\t"]
foreach stage {6_final 7_eco} {
  set counts [dict get $cell_counts $stage]
  set all [dict get $counts all]
  set tap [dict get $counts tap]
  set fill [expr {[dict get $counts filler] + [dict get $counts decap]}]
  set macro [dict get $counts macro]
  foreach {label value} [list "all instances" $all \
                           "without taps" [expr {$all - $tap}] \
                           "without fillers and decaps" [expr {$all - $fill}] \
                           "without taps, fillers and decaps" [expr {$all - $tap - $fill}] \
                           "without taps, fillers, decaps and macros" [expr {$all - $tap - $fill - $macro}]] {
    puts $channel [join [list cells $stage $label $value] "\t"]
  }
}
close $channel

set cells_path "[file rootname $table].cells.tsv"
set channel [open $cells_path w]
puts $channel [join {cell column master class classes chain_head_shared port_net source source_name reset_port endpoints through_logic} "\t"]
foreach record $cell_records {
  puts $channel [join $record "\t"]
}
close $channel
puts "hold_classes: [llength $cell_records] hold cells in [llength $columns] columns, $checked log rows checked; table in $table"
