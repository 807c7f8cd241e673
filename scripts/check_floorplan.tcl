set variant closure
if {[info exists ::env(FLOW_VARIANT)]} {
  set variant $::env(FLOW_VARIANT)
}
set results build/flow/results/asap7/puc/$variant
set placed_odb $results/3_place.odb
if {[info exists ::env(PLACED_ODB)]} {
  set placed_odb $::env(PLACED_ODB)
}
set synth_odb $results/1_synth.odb
if {[info exists ::env(SYNTH_ODB)]} {
  set synth_odb $::env(SYNTH_ODB)
}
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc pass {message} {
  puts "ok: $message"
}

proc within {value target tolerance} {
  expr {abs($value - $target) <= $tolerance}
}

# flow settings
set settings {}
set config [open flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach name {CORE_UTILIZATION CORE_ASPECT_RATIO MAX_ROUTING_LAYER} {
  if {![dict exists $settings $name]} {
    fail "flow/config.mk does not set $name"
    dict set settings $name ""
  }
}
if {[dict get $settings MAX_ROUTING_LAYER] eq "M7"} {
  pass "MAX_ROUTING_LAYER is M7"
} else {
  fail "MAX_ROUTING_LAYER is '[dict get $settings MAX_ROUTING_LAYER]', not M7"
}

foreach path [list $placed_odb $synth_odb] {
  if {![file exists $path]} {
    puts "FAIL: $path does not exist"
    exit 1
  }
}
read_db $placed_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# outline
set aspect [expr {$core_width / $core_height}]
if {[within $aspect 1.5 0.03]} {
  pass [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
} else {
  fail [format "core aspect %.3f is not 3:2 within 2%%" $aspect]
}
set setting_aspect [dict get $settings CORE_ASPECT_RATIO]
if {![string is double -strict $setting_aspect] || ![within [expr {1.0 / $setting_aspect}] 1.5 0.03]} {
  fail "CORE_ASPECT_RATIO '$setting_aspect' is not 2/3 (height over width)"
}

# starting utilization: the synthesized netlist, scan flops and macros, over the core
# The spare groups are placed after global placement and are not in the synthesized netlist,
# so their area is taken from the checked database.
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_odb
set synth_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
source flow/spares.tcl
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[spare_is_spare $inst]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * ($synth_area + $spare_area) / ($core_width * $core_height)}]
if {[within $utilization 52.0 2.0]} {
  pass [format "starting utilization %.1f%% (%.0f um2 of cells and macros, %.0f um2 of them spares)" \
          $utilization [expr {$synth_area + $spare_area}] $spare_area]
} else {
  fail [format "starting utilization %.1f%% is not 52%% within 2 points (%.0f um2 of spares included)" \
          $utilization $spare_area]
}
if {[dict get $settings CORE_UTILIZATION] ne "52"} {
  fail "CORE_UTILIZATION is '[dict get $settings CORE_UTILIZATION]', not 52"
}

# macros
set banks {}
set buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64" && [regexp {u_acc([0-3])\W+u_bank([01])\W} [$inst getName] -> group bank]} {
    dict set banks $group $bank $inst
  } elseif {$master eq "fakeram_256x64" && [regexp {u_cluster_buffer\W+u_ram([01])\W} [$inst getName] -> ram]} {
    dict set buffers $ram $inst
  } elseif {[[$inst getMaster] isBlock]} {
    fail "unexpected macro [$inst getName] ($master)"
  }
}

proc macro_box {inst} {
  set box [$inst getBBox]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc check_pair {label left right} {
  set status_ok 1
  foreach inst [list $left $right] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "$label: [$inst getName] is [$inst getPlacementStatus], not fixed"
      set status_ok 0
    }
    if {[$inst getOrient] ni {R0 MY}} {
      fail "$label: [$inst getName] is [$inst getOrient], only R0 and MY are allowed"
      set status_ok 0
    }
  }
  if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
    fail "$label: the pins do not face the channel ([$left getOrient] then [$right getOrient], want MY then R0)"
    set status_ok 0
  }
  lassign [macro_box $left] left_lx left_ly left_ux left_uy
  lassign [macro_box $right] right_lx right_ly right_ux right_uy
  set channel [expr {$right_lx - $left_ux}]
  if {![within $channel 14.0 0.5]} {
    fail [format "%s: channel is %.2f um, not 14" $label $channel]
    set status_ok 0
  }
  if {![within $left_ly $right_ly 0.01]} {
    fail "$label: the two macros are not level"
    set status_ok 0
  }
  return $status_ok
}

if {[dict size $banks] != 4 || [llength [concat {*}[dict values $banks]]] != 16} {
  fail "expected four bank pairs u_acc<g>/u_bank<0,1>"
} else {
  set previous_ux $core_lx
  for {set group 0} {$group < 4} {incr group} {
    set left [dict get $banks $group 0]
    set right [dict get $banks $group 1]
    set ok [check_pair "bank pair $group" $left $right]
    lassign [macro_box $left] left_lx left_ly left_ux left_uy
    lassign [macro_box $right] right_lx right_ly right_ux right_uy
    if {$core_uy - $left_uy > 0.3} {
      fail [format "bank pair %d top edge is %.3f um below the north core edge" $group [expr {$core_uy - $left_uy}]]
      set ok 0
    }
    if {$left_lx < $previous_ux - 0.01} {
      fail "bank pair $group is not east of pair [expr {$group - 1}]"
      set ok 0
    }
    set previous_ux $right_ux
    if {$ok} {
      pass [format "bank pair %d at x %.2f to %.2f, flush north, MY and R0" $group $left_lx $right_ux]
    }
  }
}

if {[dict size $buffers] != 2} {
  fail "expected the cluster-buffer pair u_cluster_buffer/u_ram<0,1>"
} else {
  set left [dict get $buffers 0]
  set right [dict get $buffers 1]
  set ok [check_pair "cluster-buffer pair" $left $right]
  lassign [macro_box $left] left_lx left_ly left_ux left_uy
  if {$left_lx - $core_lx > 0.3} {
    fail [format "cluster-buffer pair is %.3f um off the west core edge" [expr {$left_lx - $core_lx}]]
    set ok 0
  }
  if {[dict size $banks] == 4} {
    lassign [macro_box [dict get $banks 0 0]] bank_lx bank_ly
    if {$left_uy > $bank_ly} {
      fail "cluster-buffer pair is not below the bank row"
      set ok 0
    }
  }
  if {$ok} {
    pass [format "cluster-buffer pair at x %.2f, y %.2f to %.2f, flush west, MY and R0" $left_lx $left_ly $left_uy]
  }
}

# macro legality
# Origins must also sit on the 48 nm M4 pin grid, because the pins are drawn on it from the
# macro origin and the manufacturing grid of the kit is 1 nm.
set manufacturing_grid [[[ord::get_db] getTech] getManufacturingGrid]
set pin_grid [expr {round(0.048 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] origin_x origin_y
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name is not inside the core"
    incr macro_faults
  }
  if {$origin_x % $manufacturing_grid || $origin_y % $manufacturing_grid || $origin_x % $pin_grid || $origin_y % $pin_grid} {
    fail [format "macro %s at %.3f %.3f is off the manufacturing or pin grid" $name [microns $origin_x] [microns $origin_y]]
    incr macro_faults
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name is [$inst getOrient], only R0 and MY are allowed"
    incr macro_faults
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set box [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set other [[lindex $macros $second] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      fail "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
      incr macro_faults
    }
  }
}
if {[llength $macros] != 10} {
  fail "expected 10 macros, found [llength $macros]"
} elseif {$macro_faults == 0} {
  pass "10 macros inside the core, on the grid, apart, in R0 or MY"
}

# supplies
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$floating == 0} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
      incr floating
    }
  }
}
if {$floating > 0} {
  fail "$floating supply pins are on no net"
} else {
  pass "every supply pin is on a net"
}
foreach supply {VDD VSS} {
  if {[$block findNet $supply] eq "NULL"} {
    fail "supply net $supply does not exist"
  } elseif {[catch {check_power_grid -net $supply} connected] || $connected != 1} {
    fail "check_power_grid fails on $supply"
  } else {
    pass "check_power_grid passes on $supply"
  }
}

# threshold voltage share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / max($cells, 1)}]
if {$slvt_share > 28.0} {
  fail [format "SLVT share %.1f%% of %d cells is over 28%%" $slvt_share $cells]
} else {
  pass [format "SLVT share %.1f%% of %d cells" $slvt_share $cells]
}

# pins by edge
set die_lx [microns [$die xMin]]
set die_ly [microns [$die yMin]]
set die_ux [microns [$die xMax]]
set die_uy [microns [$die yMax]]

proc pin_edge {bterm} {
  global die_lx die_ly die_ux die_uy
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    return unplaced
  }
  set box [[lindex $bpins 0] getBBox]
  set lx [microns [$box xMin]]
  set ly [microns [$box yMin]]
  set ux [microns [$box xMax]]
  set uy [microns [$box yMax]]
  if {abs($uy - $die_uy) < 0.01} {
    return north
  } elseif {abs($ly - $die_ly) < 0.01} {
    return south
  } elseif {abs($lx - $die_lx) < 0.01} {
    return west
  } elseif {abs($ux - $die_ux) < 0.01} {
    return east
  }
  return inside
}

set pin_rules {
  {dep*} north
  {cin_*} west
  {cout_*} east
  {reg_*} south
  {rst_n} south
  {cfg_rst_n} south
  {cfg_clk} south
  {scan_*} south
  {clk} south
}
set pin_faults 0
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set want ""
  foreach {pattern edge} $pin_rules {
    if {[string match $pattern $name]} {
      set want $edge
      break
    }
  }
  set edge [pin_edge $bterm]
  incr pin_count
  if {$want eq ""} {
    fail "pin $name has no edge rule"
    incr pin_faults
  } elseif {$edge ne $want} {
    fail "pin $name is on the $edge edge, not $want"
    incr pin_faults
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M2 M3 M4 M5 M6 M7}} {
        fail "pin $name is on $layer, above M7"
        incr pin_faults
      }
    }
  }
}
if {$pin_faults == 0} {
  pass "$pin_count signal pins on their edges, all on M7 or below"
}

# clk at the southwest corner, deposits above their own bank pair
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
if {[microns [$clock_box xMin]] - $core_lx > 5.0} {
  fail "clk is not at the southwest corner"
} else {
  pass [format "clk at x %.2f on the south edge" [microns [$clock_box xMin]]]
}
if {[dict size $banks] == 4} {
  set deposit_faults 0
  for {set group 0} {$group < 4} {incr group} {
    lassign [macro_box [dict get $banks $group 0]] pair_lx
    lassign [macro_box [dict get $banks $group 1]] - - pair_ux
    foreach bterm [$block getBTerms] {
      if {![string match "dep${group}_*" [$bterm getName]]} {
        continue
      }
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set x [microns [$box xMin]]
      if {$x < $pair_lx - 2.0 || $x > $pair_ux + 2.0} {
        fail [format "%s at x %.2f is not above bank pair %d" [$bterm getName] $x $group]
        incr deposit_faults
      }
    }
  }
  if {$deposit_faults == 0} {
    pass "every dep<g> pin is above bank pair g"
  }
}

# scan chains
source flow/scan.tcl

# hold repair can string more than eight buffers between two chain flops
proc chain_next {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set next {}
    foreach current $nets {
      foreach pin [$current getITerms] {
        if {![$pin isInputSignal]} {
          continue
        }
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$pin getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[regexp {^(BUF|HB|INV)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
    }
    set nets $next
  }
  return {}
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_g* [$inst getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set synchronizers [scan_synchronizer_stages $block]
set chained_spares {}
set chains 0
set chained 0
for {set chain 0} {$chain < 16} {incr chain} {
  set want [expr {$chain < 15 ? "clk" : "cfg_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set end ""
  while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
    set step [chain_next $net]
    if {[llength $step] == 0} {
      break
    }
    lassign $step kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    incr length
    dict incr scan_flops [$object getName]
    if {[spare_is_spare $object]} {
      lappend chained_spares [$object getName]
    }
    if {[dict exists $synchronizers [$object getName]]} {
      fail "chain $chain passes through synchronizer stage [$object getName]"
    }
    dict set clocks [scan_clock_root [$object findITerm CLK]] 1
    set net [[$object findITerm QN] getNet]
  }
  if {$length == 0} {
    fail "chain $chain: scan_in\[$chain\] reaches no scan flop (not stitched)"
    continue
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain: $length flops, ends at '$end' instead of scan_out\[$chain\]"
    continue
  }
  if {[dict keys $clocks] ne [list $want]} {
    fail "chain $chain: clocks [dict keys $clocks], want $want only"
    continue
  }
  incr chains
  incr chained $length
  puts [format "  chain %2d on %-7s %5d flops" $chain $want $length]
}
set unchained 0
set repeated 0
dict for {name count} $scan_flops {
  if {$count == 0} {
    incr unchained
  } elseif {$count > 1} {
    incr repeated
  }
}
if {$unchained > 0 || $repeated > 0} {
  fail "$unchained scan flops are on no chain and $repeated on more than one"
}
if {$chains == 16} {
  pass "16 scan chains, 15 on clk and 1 on cfg_clk, $chained of [dict size $scan_flops] scan flops"
} else {
  fail "$chains of 16 scan chains are complete"
}

# spare groups
# A spare whose output is on a net counts as used, since a metal-only change connects some of
# them. Used spares are counted and listed but not failed, and the tie rules apply to the free
# ones. A used spare still fails with a floating input, or with every input on its tie-low.
set groups {}
set strays {}
set placed_cells 0
set spare_cells 0
set logic_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr placed_cells
  if {[spare_is_spare $inst]} {
    incr spare_cells
    if {[regexp {^spare_g(\d+)_(\w+)$} [$inst getName] -> number kind]} {
      dict set groups [scan $number %d] $kind $inst
    } else {
      lappend strays [$inst getName]
    }
  } elseif {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend logic_cells [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
                           [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# count and share
set numbers [lsort -integer [dict keys $groups]]
set spare_share [expr {100.0 * $spare_cells / max($placed_cells, 1)}]
if {[llength $numbers] == 0} {
  fail "no spare groups (spare_g<NN>_<kind>) in the database"
} elseif {$spare_share < 1.0 || $spare_share > 2.0} {
  fail [format "spare share %.2f%% (%d cells in %d groups of %d placed cells) is not within 1%% to 2%%" \
          $spare_share $spare_cells [llength $numbers] $placed_cells]
} else {
  pass [format "%d spare groups, %d spare cells, %.2f%% of %d placed cells (taps, fillers and decaps not counted)" \
          [llength $numbers] $spare_cells $spare_share $placed_cells]
}
set gaps {}
for {set number 0} {[llength $numbers] && $number <= [lindex $numbers end]} {incr number} {
  if {$number ni $numbers} {
    lappend gaps [format %02d $number]
  }
}
if {[llength $gaps]} {
  fail "spare groups numbered 00 to [format %02d [lindex $numbers end]] lack group [join $gaps {, }]"
}
if {[llength $strays]} {
  fail "[llength $strays] spare cells outside the spare_g<NN>_<kind> naming, first [lindex $strays 0]"
}

# mix
set mix_faults 0
dict for {number members} $groups {
  set name [format spare_g%02d $number]
  set faults {}
  dict for {kind master} $::spare_mix {
    if {![dict exists $members $kind]} {
      lappend faults "no $kind"
    } elseif {[[[dict get $members $kind] getMaster] getName] ne $master} {
      lappend faults "$kind is [[[dict get $members $kind] getMaster] getName], not $master"
    }
  }
  foreach kind [dict keys $members] {
    if {![dict exists $::spare_mix $kind]} {
      lappend faults "$kind is not in the mix"
    }
  }
  if {[llength $faults]} {
    fail "$name: [join $faults {, }]"
    incr mix_faults
  }
}
if {[llength $numbers] && $mix_faults == 0} {
  pass "every spare group holds the [dict size $::spare_mix] kinds and masters of the flow's mix"
}

# reach
proc farthest_from_groups {cells centres} {
  set worst -1.0
  set worst_cell ""
  set worst_group ""
  foreach cell $cells {
    lassign $cell name x y
    set nearest 1e30
    set group ""
    foreach {number cx cy} $centres {
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$distance < $nearest} {
        set nearest $distance
        set group $number
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell $name
      set worst_group $group
    }
  }
  list $worst $worst_cell $worst_group
}

set centres {}
dict for {number members} $groups {
  set xs 0
  set ys 0
  foreach inst [dict values $members] {
    set box [$inst getBBox]
    incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
    incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lappend centres $number [expr {$xs / double([dict size $members])}] [expr {$ys / double([dict size $members])}]
}
set dense_cells {}
foreach cell $logic_cells {
  foreach unit $::spare_dense_units {
    if {[string match ${unit}.* [lindex $cell 0]] || [string match ${unit}/* [lindex $cell 0]]} {
      lappend dense_cells $cell
      break
    }
  }
}
# The dense units are held to 20/sqrt(2) um as well, because the loss of one of their groups
# can leave every cell within the 20 um of the whole core.
set dense_limit [expr {20.0 / sqrt(2.0)}]
foreach {label cells limit} [list "spare reach" $logic_cells 20.0 "dense-unit spare reach" $dense_cells $dense_limit] {
  if {[llength $centres] == 0 || [llength $cells] == 0} {
    fail "$label: [llength $cells] logic cells and [expr {[llength $centres] / 3}] spare groups to measure"
    continue
  }
  lassign [farthest_from_groups $cells $centres] worst cell group
  set line [format "%s %.2f um from %s to group %02d over %d cells" $label [microns $worst] $cell $group [llength $cells]]
  if {[microns $worst] <= $limit} {
    pass [format "%s, at most %.2f" $line $limit]
  } else {
    fail [format "%s is over %.2f um" $line $limit]
  }
}

# blockages and macros
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [expr {[$blockage isSoft] ? "a soft blockage" : "a blockage"}] \
                      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keepouts [list "macro [$macro getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keepout_faults 0
set status_faults 0
dict for {number members} $groups {
  foreach inst [dict values $members] {
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout what lx ly ux uy
      if {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]} {
        if {[incr keepout_faults] <= 5} {
          fail [format "spare %s overlaps %s at %.2f %.2f" [$inst getName] $what [microns $lx] [microns $ly]]
        }
      }
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      if {[incr status_faults] <= 5} {
        fail "spare [$inst getName] is [$inst getPlacementStatus], not FIRM"
      }
    }
  }
}
if {$keepout_faults > 5 || $status_faults > 5} {
  fail "$keepout_faults spare overlaps with a blockage or macro, $status_faults spares not fixed"
}
if {$spare_cells && $keepout_faults == 0 && $status_faults == 0} {
  pass "no spare cell over any of [llength [$block getBlockages]] blockages or [llength $macros] macros, every one FIRM"
}

# ties and outputs
set free 0
set used {}
set tie_faults 0
set tie_free_faults 0
set low_faults 0
set tiehi_open 0
set spare_flops 0
set flop_faults 0
dict for {number members} $groups {
  set low_name [format spare_g%02d_low $number]
  set low NULL
  if {[dict exists $members tielo]} {
    set tielo [dict get $members tielo]
    set low [[$tielo findITerm L] getNet]
  }
  if {$low eq "NULL" || [$low getName] ne $low_name} {
    fail "spare_g[format %02d $number]: the tielo does not drive $low_name"
    incr low_faults
  } else {
    set drivers [lmap iterm [$low getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $drivers] != 1 || [llength [$low getBTerms]] || [lindex $drivers 0] ne $tielo} {
      fail "$low_name is driven by [llength $drivers] cells and [llength [$low getBTerms]] ports, not its own tielo alone"
      incr low_faults
    }
    if {[$low getSigType] eq "CLOCK"} {
      fail "$low_name has sig type CLOCK"
      incr low_faults
    }
  }
  dict for {kind inst} $members {
    if {$kind eq "tielo"} {
      continue
    }
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? 1 : [continue]}}]
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set floating [lmap iterm $inputs {expr {[$iterm getNet] eq "NULL" ? [[$iterm getMTerm] getName] : [continue]}}]
    set tied [lmap iterm $inputs {expr {[$iterm getNet] eq $low && $low ne "NULL" ? 1 : [continue]}}]
    if {[llength $outputs]} {
      lappend used [$inst getName]
      if {[llength $floating]} {
        fail "used spare [$inst getName]: input [join $floating {, }] on no net"
        incr tie_faults
      } elseif {[llength $inputs] && [llength $tied] == [llength $inputs]} {
        fail "used spare [$inst getName] has every input on $low_name, so it drives a constant"
        incr tie_faults
      }
    } else {
      incr free
      if {$kind eq "tiehi"} {
        incr tiehi_open
      }
      if {[llength $tied] != [llength $inputs]} {
        foreach iterm $inputs {
          if {[$iterm getNet] eq $low && $low ne "NULL"} {
            continue
          }
          set where [expr {[$iterm getNet] eq "NULL" ? "on no net" : "on [[$iterm getNet] getName]"}]
          if {[incr tie_free_faults] <= 5} {
            fail "free spare [$inst getName]: input [[$iterm getMTerm] getName] $where, not $low_name"
          }
        }
      }
    }
    if {$kind eq "flop"} {
      incr spare_flops
      set clock [[$inst findITerm CLK] getNet]
      if {[llength $outputs] == 0 && ($clock eq "NULL" || $clock ne $low || [$clock getSigType] eq "CLOCK")} {
        set where [expr {$clock eq "NULL" ? "no net" : "[$clock getName] ([$clock getSigType])"}]
        fail "spare flop [$inst getName] has CLK on $where, not on its tie-low"
        incr flop_faults
      }
    }
  }
}
if {$tie_free_faults} {
  fail "free spare inputs off their group's tie-low: $tie_free_faults"
}
if {$free && $tie_free_faults == 0 && $tie_faults == 0} {
  set note [expr {[llength $used] ? ", first [join [lrange $used 0 4] {, }]" : ""}]
  pass "$free free spares with every input on their group's tie-low and every output open, [llength $used] used$note"
}
if {[llength $numbers] && $low_faults == 0} {
  pass "every tie-low net is driven by its own group's tielo alone and is no clock net, $tiehi_open of [llength $numbers] tiehi outputs open"
}

# spare flops off the chains and clocks
if {[llength $chained_spares]} {
  fail "spare flops on a scan chain: [join [lrange $chained_spares 0 4] {, }]"
  incr flop_faults
}
if {$spare_flops && $flop_faults == 0} {
  pass "none of the $spare_flops spare flops on a scan chain or a clock net"
}

# dont_touch
set touch_faults 0
set gates 0
dict for {number members} $groups {
  dict for {kind inst} $members {
    set want [expr {$kind ne "flop"}]
    if {$want} {
      incr gates
    }
    if {[$inst isDoNotTouch] != $want} {
      if {[incr touch_faults] <= 5} {
        fail "spare [$inst getName] has dont_touch [expr {$want ? "unset" : "set"}]"
      }
    }
  }
}
if {$touch_faults > 5} {
  fail "$touch_faults spares with dont_touch wrong"
}
if {$spare_cells && $touch_faults == 0} {
  pass "dont_touch on all $gates spare gates and ties and on none of the $spare_flops spare flops"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures in $placed_odb"
  exit 1
}
puts "check_floorplan: all checks pass for $placed_odb"
