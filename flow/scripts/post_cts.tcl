# SRAM CLOCK PINS
# Each SRAM gets a leaf buffer of its own beside its clock pin, driven from the branch that feeds
# the nearest ungated leaf, so that the SRAM is clocked at the depth of the registers that read it.
# Hung on a flop leaf, the long wire and the SRAM's pin load took that leaf's slew over 60 ps.
proc wsu_is_gated {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set block [ord::get_db_block]
set sram_count 0
foreach entry $::wsu_sram_clock_pins {
  lassign $entry name root_net
  set iterm [[$block findInst $name] findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best_leaf NULL
  set best_distance 1e12
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf* [$inst getName]]} {
      continue
    }
    if {[wsu_is_gated [[$inst findITerm Y] getNet]]} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $pin_x) + abs($inst_y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_leaf $inst
    }
  }
  if {$best_leaf eq "NULL"} {
    $iterm connect [$block findNet $root_net]
    puts "WSU: $name/clk on its root net $root_net, no ungated leaf found"
    continue
  }

  set branch [[$best_leaf findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$best_leaf getMaster] clkbuf_sram_$sram_count]
  set leaf_net [odb::dbNet_create $block clknet_sram_$sram_count]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts "WSU: $name/clk on clkbuf_sram_$sram_count, fed from [$branch getName] like [$best_leaf getName]"
  incr sram_count
}
if {$sram_count} {
  global_connect
  detailed_placement
}

# SINK BOX
proc wsu_sink_box {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# MIXED NETS
# The tree builder can hang a register on a net that otherwise feeds clock buffers. At the top one
# flop sat 131 um south of its level-2 driver, and that net's 21 pins read up to 90 ps of slew at TT.
# The registers of such a net move to a buffer of their own, of the driver's master, fed from the
# net and placed at the edge of its buffers' box nearest to them. They then sit one level deeper,
# like the registers on the leaves beside them, and the net spans its buffers only.
set block [ord::get_db_block]
set mixed_count 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    set master [$sink getMaster]
    if {[$master isBlock] || [string match clkload* [$sink getName]]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
    } else {
      lappend buffers $iterm
    }
  }
  if {![llength $buffers] || ![llength $registers]} {
    continue
  }

  lassign [wsu_sink_box $buffers] bx0 by0 bx1 by1
  lassign [wsu_sink_box $registers] rx0 ry0 rx1 ry1
  set x [expr {min(max(($rx0 + $rx1) / 2, $bx0), $bx1)}]
  set y [expr {min(max(($ry0 + $ry1) / 2, $by0), $by1)}]
  set buffer [odb::dbInst_create $block [$inst getMaster] clkbuf_mixed_$mixed_count]
  set leaf_net [odb::dbNet_create $block clknet_mixed_$mixed_count]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf_net
  foreach iterm $registers {
    $iterm connect $leaf_net
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts "WSU: [llength $registers] registers of [$net getName] moved to clkbuf_mixed_$mixed_count beside its [llength $buffers] buffers"
  incr mixed_count
}

# WIDE LEAVES
# A leaf whose sinks spread wider than the tree's cluster diameter is split at the widest gap between
# them, and the far group gets a buffer of the leaf's master at its centre, fed from the same
# branch. The tree builder clusters by distance alone, so one ingress leaf drove flops on both sides
# of the bitmap SRAM (80 ps of clock slew at TT), and a top cfg_clk leaf reached 56 um up a channel.
set scale [$block getDbUnitsPerMicron]
set diameter [expr {$::env(CTS_CLUSTER_DIAMETER) * $scale}]
set split_count 0
set pending {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] && ![string match clkbuf_sram_* [$inst getName]]} {
    lappend pending $inst
  }
}
while {[llength $pending] && $split_count < 200} {
  set buffer [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [[$buffer findITerm Y] getNet]
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set name [[$iterm getInst] getName]
    if {[string match clkbuf_* $name] || [string match *ICG* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
      break
    }
    if {![string match clkload* $name]} {
      lappend sinks $iterm
    }
  }
  if {!$leaf || [llength $sinks] < 2} {
    continue
  }
  lassign [wsu_sink_box $sinks] x0 y0 x1 y1
  if {($x1 - $x0) + ($y1 - $y0) <= $diameter} {
    continue
  }

  set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 1 : 2}]
  set sorted [lsort -real -index 1 [lmap iterm $sinks {list $iterm [lindex [$iterm getAvgXY] $axis]}]]
  set gap -1
  set cut 1
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set step [expr {[lindex $sorted $index 1] - [lindex $sorted [expr {$index - 1}] 1]}]
    if {$step > $gap} {
      set gap $step
      set cut $index
    }
  }
  set low [lmap entry [lrange $sorted 0 [expr {$cut - 1}]] {lindex $entry 0}]
  set high [lmap entry [lrange $sorted $cut end] {lindex $entry 0}]
  set driver_position [lindex [$buffer getLocation] [expr {$axis - 1}]]
  if {abs($driver_position - [lindex $sorted 0 1]) <= abs($driver_position - [lindex $sorted end 1])} {
    set far $high
  } else {
    set far $low
  }

  lassign [wsu_sink_box $far] fx0 fy0 fx1 fy1
  set clone [odb::dbInst_create $block [$buffer getMaster] clkbuf_split_$split_count]
  set clone_net [odb::dbNet_create $block clknet_split_$split_count]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect [[$buffer findITerm A] getNet]
  [$clone findITerm Y] connect $clone_net
  foreach iterm $far {
    $iterm connect $clone_net
  }
  $clone setLocation [expr {int(($fx0 + $fx1) / 2)}] [expr {int(($fy0 + $fy1) / 2)}]
  $clone setPlacementStatus PLACED
  puts "WSU: [$buffer getName] split, [llength $far] of [llength $sinks] sinks to clkbuf_split_$split_count"
  lappend pending $buffer $clone
  incr split_count
}
if {$mixed_count || $split_count} {
  global_connect
  detailed_placement
}

# PORT BUDGETS AFTER THE TREE
# at_mean_arrival gives reference pins only once the tree exists, so the SDC is read again here
# and timing is repaired against it. SDC_FILE is no longer set at this stage.
set ::clock_tree_built 1
source $::env(WSU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CFG_CLK LATENCY
# Paths between clk and cfg_clk are timed as synchronous, and the small cfg_clk tree comes out well
# ahead of the clk tree. Buffers go in at the cfg_clk root until its mean arrival at the slow corner
# is within one buffer delay of clk's.
if {[llength [get_clocks -quiet cfg_clk]]} {
  set bterm [[ord::get_db_block] findBTerm cfg_clk]
  set location [[lindex [$bterm getBPins] 0] getBBox]
  set root_x [expr {[$location xCenter] / 1000.0}]
  set root_y [expr {[$location yCenter] / 1000.0 + 4.0}]
  for {set count 0} {$count < 40} {incr count} {
    estimate_parasitics -placement
    set lag [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival cfg_clk slow]}]
    puts "WSU: cfg_clk arrives [format %.1f $lag] ps ahead of clk"
    if {$lag < 15.0} {
      break
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [[$bterm getNet] getName]] \
      -location [list $root_x $root_y] -buffer_name cfg_clk_delay_$count -net_name cfg_clk_delay_$count
  }
  detailed_placement
}

report_worst_slack -min
report_tns -min

# HOLD DELAY CELLS
# The SRAM inputs need about 50 ps of hold at every corner. The kit's HB delay cells give that in one
# or two cells where plain buffers take five or six, but the platform bars them with every *xp* cell.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# TIMING REPAIR
# Setup and hold are repaired once, after every clock delay is in place. A level that adds clock
# delays after this script (the top, wsu_top_cts.tcl) sets ::wsu_clock_delays_follow and repairs
# when they are in.
if {![info exists ::wsu_clock_delays_follow]} {
  repair_timing_helper
  detailed_placement
}
