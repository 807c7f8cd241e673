set results build/flow/results/asap7/puc/closure
if {[info exists ::env(VIEW_RESULTS)]} {
  set results $::env(VIEW_RESULTS)
}
set stem 7_eco
if {[info exists ::env(VIEW_STEM)]} {
  set stem $::env(VIEW_STEM)
}
set views build/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views $::env(VIEWS_DIR)
}
set database $results/$stem.odb
read_db $database
set block [ord::get_db_block]

proc is_scan_flop {master} {
  return [string match SDF* $master]
}

proc is_repeater {master} {
  return [regexp {^(BUF|HB|INV)} $master]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan inputs and scan_out ports reached from a net through buffers and inverters, as
# {kind name inversions}; the walk follows every branch, so a fork shows as two targets.
proc scan_targets {net} {
  set targets {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item current inversions
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
        lappend targets [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [is_scan_flop $master]} {
        lappend targets [list flop [$inst getName] $inversions]
      } elseif {$pin eq "A" && [is_repeater $master]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend pending [list $next [expr {$inversions + [string match INV* $master]}]]
        }
      }
    }
  }
  return $targets
}

# clock port behind a clock pin, through clock gates and single-input cells
proc clock_root {net} {
  global clock_roots
  set path {}
  set root ""
  for {set step 0} {$step < 256 && $net ne "NULL"} {incr step} {
    if {[info exists clock_roots([$net getName])]} {
      set root $clock_roots([$net getName])
      break
    }
    lappend path [$net getName]
    set ports [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]}}]
    if {[llength $ports]} {
      set root [lindex $ports 0]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] {
      expr {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} ? $iterm : [continue]}
    }]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set inputs [lmap iterm $inputs {expr {[[$iterm getMTerm] getName] eq "CLK" ? $iterm : [continue]}}]
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  foreach name $path {
    set clock_roots($name) $root
  }
  return $root
}

set scan_inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match {scan_in\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
set failures {}
if {[llength $scan_inputs] == 0} {
  lappend failures "no scan_in port in $database"
}

set chains {}
set on_chain {}
foreach scan_in $scan_inputs {
  regexp {\[(\d+)\]} $scan_in -> index
  set net [[$block findBTerm $scan_in] getNet]
  set flops {}
  set inversions 0
  set end ""
  while {$net ne "NULL"} {
    set targets [scan_targets $net]
    if {[llength $targets] != 1} {
      set from [expr {[llength $flops] ? [lindex $flops end] : $scan_in}]
      set found [join [lmap target $targets {lindex $target 1}] ", "]
      lappend failures "chain $index: $from reaches [expr {$found eq {} ? {nothing} : $found}], not one scan input or scan_out"
      break
    }
    lassign [lindex $targets 0] kind name extra
    incr inversions $extra
    if {$kind eq "port"} {
      set end $name
      break
    }
    if {[dict exists $on_chain $name]} {
      lappend failures "chain $index: $name is reached again, already on chain [dict get $on_chain $name]"
      break
    }
    dict set on_chain $name $index
    lappend flops $name
    # the chain leaves each flop at QN, the only output of the scan flops in use
    incr inversions
    set net [output_net [$block findInst $name]]
  }
  if {$end eq ""} {
    lappend failures "chain $index does not reach a scan_out port"
  } elseif {$end ne "scan_out\[$index\]"} {
    lappend failures "chain $index ends on $end, not scan_out\[$index\]"
  }

  set clocks {}
  foreach name $flops {
    set clock_pin [[$block findInst $name] findITerm CLK]
    dict incr clocks [clock_root [$clock_pin getNet]]
  }
  if {[dict size $clocks] != 1 || [dict exists $clocks ""]} {
    lappend failures "chain $index has flops on clocks {[join [dict keys $clocks] {, }]}"
  }
  dict set chains $index [dict create scan_in $scan_in scan_out $end clock [join [dict keys $clocks] " "] \
    length [llength $flops] inverted [expr {$inversions % 2}] flops $flops]
}

# every scan flop on exactly one chain, except the spare flops, which are on none
set unchained {}
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    continue
  }
  if {[is_scan_flop [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    lappend unchained [$inst getName]
  }
}
if {[llength $unchained]} {
  lappend failures "[llength $unchained] scan flops on no chain, first [lindex $unchained 0]"
}

# database names escape the brackets of bit indices; the description uses the names of the netlist
proc json_string {text} {
  set text [string map {\\[ [ \\] ]} $text]
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set entries {}
dict for {index chain} $chains {
  set flop_list [join [lmap name [dict get $chain flops] {json_string $name}] ",\n        "]
  lappend entries [join [list \
    "    \{" \
    "      \"index\": $index," \
    "      \"scan_in\": [json_string [dict get $chain scan_in]]," \
    "      \"scan_out\": [json_string [dict get $chain scan_out]]," \
    "      \"clock\": [json_string [dict get $chain clock]]," \
    "      \"length\": [dict get $chain length]," \
    "      \"inverted\": [expr {[dict get $chain inverted] ? "true" : "false"}]," \
    "      \"flops\": \[\n        $flop_list\n      \]" \
    "    \}"] "\n"]
}
file mkdir $views
set description $views/puc_scan_chains.json
set output [open $description w]
puts $output "\{"
puts $output "  \"design\": \"puc\","
puts $output "  \"database\": [json_string $database],"
puts $output "  \"shift\": \"scan_mode and scan_en high, one bit a rising clock edge, first flop next to scan_in\","
puts $output "  \"chains\": \[\n[join $entries ",\n"]\n  \]"
puts $output "\}"
close $output

puts [format "%5s  %-11s %-12s %-8s %6s  %s" chain scan_in scan_out clock flops inverted]
dict for {index chain} $chains {
  puts [format "%5d  %-11s %-12s %-8s %6d  %s" $index [dict get $chain scan_in] [dict get $chain scan_out] \
    [dict get $chain clock] [dict get $chain length] [expr {[dict get $chain inverted] ? "yes" : "no"}]]
}
foreach failure $failures {
  puts "scan_chains: FAIL, [string map {\\[ [ \\] ]} $failure]"
}
if {[llength $failures]} {
  exit 1
}
puts "scan_chains: [dict size $chains] chains, [dict size $on_chain] flops, written to $description"
