# SRAM CLOCK PINS
# Each SRAM clock pin joins the ungated leaf buffer nearest to it, so that the SRAM is clocked with
# the registers that read it.
proc wsu_is_gated {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getName]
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
foreach entry $::wsu_sram_clock_pins {
  lassign $entry name root_net
  set iterm [[$block findInst $name] findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best_net NULL
  set best_distance 1e12
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf* [$inst getName]]} {
      continue
    }
    set out_net [[$inst findITerm Y] getNet]
    if {[wsu_is_gated $out_net]} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $pin_x) + abs($inst_y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_net $out_net
    }
  }
  if {$best_net eq "NULL"} {
    set best_net [$block findNet $root_net]
  }
  $iterm connect $best_net
  puts "WSU: $name/clk on [$best_net getName], [expr {$best_distance / 1000.0}] um from its buffer"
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
repair_timing_helper
detailed_placement
