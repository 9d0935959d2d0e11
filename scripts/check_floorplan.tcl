# DATABASE AND SETTINGS
# The flow's environment (make run) supplies the level's settings, WSU_LEVEL and WSU_CHECK_ODB.
set level $::env(WSU_LEVEL)
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(WSU_CHECK_ODB)
source $::env(WSU_SCRIPTS)/sram_floorplan.tcl

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc um {value} {
  return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# TARGETS
# Pin edges by port pattern (first match wins), the orientation of each hardened partition, the
# ports that must lie near the die's centre line once the bank is placed at the top, and the scan
# port pairs of the level.
switch $level {
  wsu_bank {
    set pin_edges {* E}
    set centre_ports {req_* rsp_*}
    set orientations {}
    set scan_pairs 3
  }
  wsu_ingress {
    set pin_edges {lft_* W rgt_* E cor_* S * N}
    set centre_ports {}
    set orientations {}
    set scan_pairs 3
  }
  wsu_top {
    set pin_edges {lft_* W rgt_* E * S}
    set centre_ports {}
    set orientations {u_bank0 R0 u_bank1 MY u_bank2 MX u_bank3 R180 u_ingress R0}
    set scan_pairs 19
  }
}
# Plain channels between partitions, as west or south partition, east or north partition and axis.
# The spine between the upper banks holds the top's own logic and is no channel.
set channels [expr {$level eq "wsu_top"
  ? {u_bank2 u_ingress x u_ingress u_bank3 x u_bank2 u_bank0 y u_bank3 u_bank1 y} : {}}]
set channel_limit 10.0
set band {-3 8} ;# placed utilization may sit 3 points under or 8 over its floorplan target

# UTILIZATION
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set utilization [expr {100 * ($cell_area + $macro_area) / (double([$core dx]) * [$core dy])}]
set target $::env(WSU_UTILIZATION)
puts [format "utilization %.1f%%, target %s%%" $utilization $target]
if {$utilization < $target + [lindex $band 0] || $utilization > $target + [lindex $band 1]} {
  fail [format "utilization %.1f%% is off its target of %s%%" $utilization $target]
}

# MACROS: ORIENTATION, PIN EDGES, KEEP-OUTS
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $scale)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $scale)}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set srams [lmap inst $macros {expr {[string match fakeram* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set facing {W E E W S N N S}

foreach {name orient} $orientations {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "$name is missing"
  } elseif {[$inst getOrient] ne $orient} {
    fail "$name is [$inst getOrient], the floorplan has it $orient"
  }
}

# Bank network pins against the die's centre line, a figure only
set die_area [$block getDieArea]
set centre_y [expr {([$die_area yMin] + [$die_area yMax]) / 2.0}]
foreach {name orient} $orientations {
  if {![string match u_bank* $name]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set farthest -1
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match req_* $pin] && ![string match rsp_* $pin]} continue
    set box [$iterm getBBox]
    set distance [expr {max(abs([$box yMax] - $centre_y), abs([$box yMin] - $centre_y))}]
    if {$distance > $farthest} {
      set farthest $distance
      set far_pin $pin
    }
  }
  if {$farthest < 0} {
    fail "$name has no network pins"
  } else {
    puts "$name network pins reach [um $farthest] um from the die's centre line ($far_pin)"
  }
}

# Every macro and partition keeps a halo free of rows.
foreach inst $macros {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$r xMax]
        && [$r yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$r yMax]} {
      fail "[$inst getName] has row [$row getName] inside its halo"
      break
    }
  }
}

foreach inst $srams {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "$name stands [$inst getOrient], not upright (R0 or MY)"
  }
  set edge [sram_pin_edge $inst]
  puts "$name [[$inst getMaster] getName] [$inst getOrient] at [um [$box xMin]] [um [$box yMin]], pins [dict get {W west E east S south N north} $edge]"

  # Logic must lie in front of the pins: 5 um inside the core and clear of other macros.
  set reach [expr {round(5.0 * $scale)}]
  switch $edge {
    W { set front [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]] }
    E { set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]] }
    S { set front [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]] }
    N { set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]] }
  }
  lassign $front fx0 fy0 fx1 fy1
  if {$fx0 < [$core xMin] || $fy0 < [$core yMin] || $fx1 > [$core xMax] || $fy1 > [$core yMax]} {
    fail "$name has its pins toward the core edge"
  }

  # No pin edge may look at another macro's back across the space in front of it.
  foreach other $macros {
    if {$other eq $inst} continue
    set them [$other getBBox]
    set overlap [expr {$edge in {W E}
      ? min([$box yMax], [$them yMax]) - max([$box yMin], [$them yMin])
      : min([$box xMax], [$them xMax]) - max([$box xMin], [$them xMin])}]
    if {$overlap <= 0} continue
    switch $edge {
      W { set gap [expr {[$box xMin] - [$them xMax]}] }
      E { set gap [expr {[$them xMin] - [$box xMax]}] }
      S { set gap [expr {[$box yMin] - [$them yMax]}] }
      N { set gap [expr {[$them yMin] - [$box yMax]}] }
    }
    if {$gap < 0} continue
    if {$gap < $reach} {
      fail "$name has [$other getName] [um $gap] um in front of its pins"
    } elseif {[string match fakeram* [[$other getMaster] getName]]
              && [sram_pin_edge $other] ne [dict get $facing $edge] && $gap < 4 * $reach} {
      fail "$name has its pins toward the back of [$other getName]"
    }
  }

  # The hold-buffer strip in front of the pins.
  set strip 0
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if {[$blockage getMaxDensity] > 0 && [$b yMin] >= $fy0 - $halo_y && [$b yMax] <= $fy1 + $halo_y
        && [$b xMin] >= $fx0 - $halo_x - $reach && [$b xMax] <= $fx1 + $halo_x + $reach} {
      set strip 1
    }
  }
  if {!$strip} {
    fail "$name has no hold-buffer keep-out in front of its pins"
  }
}

# CHANNELS
foreach {first second axis} $channels {
  set one [$block findInst $first]
  set other [$block findInst $second]
  if {$one eq "NULL" || $other eq "NULL"} {
    fail "channel $first to $second: a partition is missing"
    continue
  }
  set a [$one getBBox]
  set b [$other getBBox]
  if {$axis eq "x"} {
    set gap [expr {[$b xMin] - [$a xMax]}]
    set overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
  } else {
    set gap [expr {[$b yMin] - [$a yMax]}]
    set overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
  }
  puts "channel $first to $second [um $gap] um wide over [um $overlap] um"
  if {$overlap <= 0} {
    fail "$first and $second do not face each other"
  } elseif {$gap < 0 || $gap >= round($channel_limit * $scale)} {
    fail "channel $first to $second is [um $gap] um wide, not under $channel_limit um"
  }
}

# PIN SIDES
set die [$block getDieArea]
set wrong 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name is not placed"
    continue
  }
  set pin [lindex [[lindex $pins 0] getBoxes] 0]
  set distances [list W [expr {[$pin xMin] - [$die xMin]}] E [expr {[$die xMax] - [$pin xMax]}] \
                      S [expr {[$pin yMin] - [$die yMin]}] N [expr {[$die yMax] - [$pin yMax]}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  foreach {pattern edge} $pin_edges {
    if {[string match $pattern $name]} break
  }
  if {$side ne $edge} {
    incr wrong
    if {$wrong <= 10} { fail "port $name is on the $side edge, not $edge" }
  }
  foreach pattern $centre_ports {
    if {[string match $pattern $name] && [$pin yMax] - [$die yMin] > round(15.0 * $scale)} {
      fail "port $name lies [um [expr {[$pin yMax] - [$die yMin]}]] um from the edge that meets the centre line"
    }
  }
}
if {$wrong > 10} {
  fail "[expr {$wrong - 10}] more ports on a wrong edge"
}

# SCAN CHAINS
# Each chain runs from scan_in[i] to scan_out[i] through buffers and SDFH flops (SI in, QN out),
# all on one clock, traced back through the tree's buffers and clock gates to a clock port.
# The next scan flop or scan_out port behind a net, through repeaters only.
proc next_stage {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set ahead {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend ahead [$out getNet] }
          }
        }
      }
    }
    set frontier $ahead
  }
  return {}
}

proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {![llength $driver]} break
    set inst [[lindex $driver 0] getInst]
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} ? $iterm : [continue]}}] 0]
    if {$input eq ""} break
    set net [$input getNet]
  }
  return ""
}

foreach direction {scan_in scan_out} {
  set indices [lsort -integer [lmap bterm [$block getBTerms] {
    expr {[regexp "^$direction\\\[(\\d+)\\\]\$" [$bterm getName] -> index] ? $index : [continue]}
  }]]
  set wanted {}
  for {set index 0} {$index < $scan_pairs} {incr index} { lappend wanted $index }
  if {$indices ne $wanted} {
    fail "$direction has bits [list $indices], the level has $scan_pairs scan port pairs"
  }
}

set expected [expr {[llength $::env(WSU_SCAN_CHAINS)] / 2}]
set chains 0
set chained 0
foreach {clock index} $::env(WSU_SCAN_CHAINS) {
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set flops 0
  set clocks {}
  set end ""
  while {$net ne "NULL" && $flops < 200000} {
    lassign [next_stage $net] kind found
    if {$kind eq "flop"} {
      incr flops
      dict set clocks [clock_root $found] 1
      set net [[$found findITerm QN] getNet]
    } else {
      set end $found
      break
    }
  }
  if {$end ne "scan_out\[$index\]" || !$flops} {
    fail "chain $index does not run from scan_in\[$index\] to scan_out\[$index\]"
    continue
  }
  incr chains
  incr chained $flops
  puts "chain $index: $flops flops on [join [dict keys $clocks] {, }]"
  if {[dict keys $clocks] ne [list $clock]} {
    fail "chain $index crosses clocks or leaves $clock: [dict keys $clocks]"
  }
}
set scan_flops [llength [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
puts "scan chains $chains of $expected, $chained of $scan_flops scan flops chained"
if {$chains != $expected} {
  fail "$chains scan chains, the level has $expected"
}
if {$chained != $scan_flops} {
  fail "[expr {$scan_flops - $chained}] scan flops are in no chain"
}

# ROUTING LAYERS
set file [open $::env(WSU_ROOT)/signoff/$level.limits.toml]
set limits [read $file]
close $file
regexp {\ntop_layer\s*=\s*"(M\d)"} $limits -> top_layer
regexp {\ntop_supply_layer\s*=\s*"(M\d)"} $limits -> supply_layer
set tech [ord::get_db_tech]
set top_number [[$tech findLayer $top_layer] getRoutingLevel]
if {[[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] > $top_number} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), above the level's $top_layer"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_number && [$bterm getSigType] ni {POWER GROUND}} {
        fail "port [$bterm getName] is on [[$box getTechLayer] getName], above $top_layer"
      }
    }
  }
}
set supply_number [[$tech findLayer $supply_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $supply_number} {
        fail "supply net [$net getName] has straps on [[$shape getTechLayer] getName], above $supply_layer"
        break
      }
    }
  }
}

if {$failures} {
  puts "CHECK_FLOORPLAN FAIL ($failures)"
  exit 1
}
puts "CHECK_FLOORPLAN PASS"
