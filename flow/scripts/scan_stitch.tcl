# SCAN CHAIN STITCHING
# After global placement, the scan flops of each clock are cut into chains by location and joined
# QN to SI. WSU_SCAN_CHAINS pairs a clock with the index of its scan_in and scan_out ports, so no
# chain crosses clocks. SDFH has only QN, so every stage inverts, which the shift patterns allow for.
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# The net behind a scan_in port, past the port buffer if there is one.
proc chain_head {port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$port getName]]
    $port connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [output_net [[lindex $loads 0] getInst] Y]
  }
  return $net
}

# The scan_out port's sink that the last flop takes over: the port buffer's input, or the port.
proc chain_tail {port} {
  set net [$port getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]
          && [llength [$net getITerms]] == 1} {
        return [[$iterm getInst] findITerm A]
      }
    }
  }
  return $port
}

# A buffer of its own between the chain's last flop and the scan_out port, so that the port meets no
# other logic. It is kept out of timing repair, which removes port buffers from paths that the
# functional clock times as tight. It stands beside the flop, so that the long wire is the one to the
# port, which repair may still buffer: a load pin that is kept blocks buffering of its net.
proc port_buffer {port net flop} {
  set block [ord::get_db_block]
  set name "[string map {[ _ ] {}} [$port getName]]_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  set port_net [odb::dbNet_create $block ${name}_out]
  set old [$port getNet]
  $port disconnect
  $port connect $port_net
  drop_tie $old
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  lassign [center $flop] x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # global_connect passes over kept instances, so the supply pins are tied here.
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $buffer setDoNotTouch 1
}

# A tie cell left with no load goes, with its net.
proc drop_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} return
  set driver [[lindex [$net getITerms] 0] getInst]
  if {[string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

proc move_sink {sink net} {
  set old [$sink getNet]
  $sink disconnect
  $sink connect $net
  drop_tie $old
}

# Rows of flops in bands of 2.16 um, walked east and west in turn.
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set band [expr {int($y / (2.16 * [[ord::get_db_block] getDbUnitsPerMicron]))}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# With WSU_SCAN_FOLD, a chain walks north through the west half of its flops and back south through
# the east half, so that both of its ends lie near the scan ports on the south edge. Ending at the
# far end of the top, the last flop of the clk chain was clocked 68 ps after the mean of the top's
# port registers.
proc folded {insts} {
  set by_x [lmap entry [lsort -integer -index 0 [lmap inst $insts {list [lindex [center $inst] 0] $inst}]] {lindex $entry 1}]
  set half [expr {[llength $by_x] / 2}]
  set west [serpentine [lrange $by_x 0 [expr {$half - 1}]]]
  set east [serpentine [lrange $by_x $half end]]
  return [concat $west [lreverse $east]]
}

set chains {}
foreach {clock index} $::env(WSU_SCAN_CHAINS) {
  dict lappend chains $clock $index
}

set stitched 0
dict for {clock indices} $chains {
  set flops {}
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  if {![llength $flops]} {
    utl::error FLW 920 "no scan flops on clock $clock"
  }

  # Vertical stripes, one a chain, west to east, whose counts differ by one flop at most.
  set by_x [lmap entry [lsort -integer -index 0 [lmap inst $flops {list [lindex [center $inst] 0] $inst}]] {lindex $entry 1}]
  set count [llength $indices]
  for {set k 0} {$k < $count} {incr k} {
    set index [lindex $indices $k]
    set first [expr {$k * [llength $by_x] / $count}]
    set last [expr {($k + 1) * [llength $by_x] / $count - 1}]
    set stripe [lrange $by_x $first $last]
    if {[info exists ::env(WSU_SCAN_FOLD)] && $::env(WSU_SCAN_FOLD)} {
      set order [folded $stripe]
    } else {
      set order [serpentine $stripe]
    }
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]

    # Start at the end nearer the scan_in pin.
    lassign [center $scan_in] px py
    lassign [center [lindex $order 0]] fx fy
    lassign [center [lindex $order end]] lx ly
    if {abs($lx - $px) + abs($ly - $py) < abs($fx - $px) + abs($fy - $py)} {
      set order [lreverse $order]
    }

    set previous [chain_head $scan_in]
    foreach inst $order {
      move_sink [$inst findITerm SI] $previous
      set previous [output_net $inst QN]
    }
    set tail [chain_tail $scan_out]
    if {$tail eq $scan_out} {
      port_buffer $scan_out $previous [lindex $order end]
    } else {
      move_sink $tail $previous
      [$tail getInst] setDoNotTouch 1
    }
    incr stitched [llength $order]
    utl::info FLW 921 "Scan chain $index on $clock: [llength $order] flops."
  }
}
utl::info FLW 922 "Stitched $stitched scan flops."

# New repair buffers and the stitched flops get their supply pins here.
global_connect
