# post_cts.tcl builds the leaves, reads the port budgets and sets cfg_clk's latency; the delay
# buffers below move launch clocks by up to about 80 ps at SS, so setup and hold are repaired only
# at the end of this script, once.
set ::wsu_clock_delays_follow 1
source $::env(WSU_SCRIPTS)/post_cts.tcl

# PARTITION CLOCK LATENCY
# The tree builder left each partition's registers, at the arrival on its clk pin plus the insertion
# delay of its timing view, 50 to 70 ps ahead of the top's own registers at the slow corner. The
# partitions' port budgets count from their own mean arrival, and the top's from its own, so that
# gap came off every path between them, and across the levels the port registers were 77.9 ps apart.
# Delay buffers go in front of each partition's clk pin until its registers are within half a buffer
# delay of the top's mean at the slow corner.
proc wsu_view_insertion {cell corner} {
  foreach file $::env(WSU_[string toupper $corner]_VIEWS) {
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![regexp "cell \\(\"$cell\"\\)" $text]} {
      continue
    }
    set values {}
    foreach side {min max} {
      if {![regexp "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
        error "no ${side}_clock_tree_path rise in $file"
      }
      lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
  }
  error "no $corner view of $cell"
}

proc wsu_pin_arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin] in: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

set delay_cell BUFx4_ASAP7_75t_L
set tolerance 10.0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set pin [get_pins $name/clk]
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  for {set count 0} {$count < 12} {incr count} {
    estimate_parasitics -placement
    set lag [expr {[mean_clock_arrival clk slow] - [wsu_pin_arrival $pin slow] - [wsu_view_insertion [[$inst getMaster] getName] slow]}]
    puts [format "WSU: %s registers %.1f ps ahead of the top's at the slow corner, after %d delay buffers" $name $lag $count]
    if {$lag < $tolerance} {
      break
    }
    set buffer partition_clk_delay_${name}_$count
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]] \
      -buffer_name $buffer -net_name ${buffer}_net
    [[$inst findITerm clk] getNet] setSigType CLOCK
  }
  puts [format "WSU: %s registers %.1f ps ahead of the top's at the fast corner" $name \
    [expr {[mean_clock_arrival clk fast] - [wsu_pin_arrival $pin fast] - [wsu_view_insertion [[$inst getMaster] getName] fast]}]]
}

# GATED BRANCHES
# The tree builder balances the branches behind the 53 clock gates coarsely: their registers' mean
# arrivals spread from 45 ps ahead of the top's mean to 39 ps behind it at the slow corner, and once
# routed the status counters' branch reached registers 82 ps ahead, over the port skew allowed
# across the levels. A branch more than 15 ps ahead gets delay buffers at its gate's output until
# it is within 15 ps; a late branch is left as it is.
proc wsu_gated_registers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        # The tree builder's dummy loads (clkload*) leave their output open.
        set buffer_output [[$inst findITerm Y] getNet]
        if {$buffer_output ne "NULL"} {
          lappend nets $buffer_output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found [get_pins [$inst getName]/CLK]
      }
    }
  }
  return $found
}

set gate_tolerance 15.0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gate [$inst getName]
  set gate_output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set gate_output $iterm
    }
  }
  if {$gate_output eq "NULL"} {
    continue
  }
  for {set count 0} {$count < 6} {incr count} {
    estimate_parasitics -placement
    set output [$gate_output getNet]
    set arrivals [lmap pin [wsu_gated_registers $output] {wsu_pin_arrival $pin slow}]
    if {![llength $arrivals]} {
      break
    }
    set lag [expr {[mean_clock_arrival clk slow] - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "WSU: %s branch, %d registers %.1f ps ahead of the top's mean, after %d delay buffers" \
      $gate [llength $arrivals] $lag $count]
    if {$lag < $gate_tolerance} {
      break
    }
    set load NULL
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        set load $iterm
      }
    }
    lassign [$gate_output getAvgXY] found gate_x gate_y
    insert_buffer -buffer_cell $delay_cell -net [get_nets [$output getName]] \
      -location [list [expr {$gate_x / 1000.0}] [expr {$gate_y / 1000.0}]] \
      -buffer_name gate_clk_delay_$count -net_name gate_clk_delay_net_$count
    [$load getNet] setSigType CLOCK
  }
}

# PORT REGISTER CLOCK
# On the routed top of release 2.0 with its repairs, 137 port registers on clk came 15 to 90 ps
# behind the mean at the slow corner. The base ECO round, which first moved them, then had hold
# misses of up to 139 ps at FF to repair on the paths from them into the registers that stayed, and
# its hold repair stopped (RSZ-3009). Late port registers get leaves of their own near the mean here,
# before the one repair, as in the ingress's clock tree stage; the top's ECO round does not run the
# step again (flow/eco.mk). The script keeps its state in global variables.
detailed_placement
estimate_parasitics -placement
set ::block [ord::get_db_block]
uplevel #0 [list source $::env(WSU_SCRIPTS)/eco_port_clock.tcl]

# TIMING REPAIR
# The one repair of setup and hold, with every clock delay of the top in place.
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
