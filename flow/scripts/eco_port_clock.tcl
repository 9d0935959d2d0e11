# PORT REGISTER CLOCK
# Sign-off holds every port register on clk to within 5% of the period of the mean clock arrival of
# all clk registers. The tree builder balances none of them, and the skid buffer's output registers
# on the register tree's bottom leaves arrived 34 to 107 ps after the mean at the slow corner. Each
# late port register moves to a new leaf of its group, and the new leaves hang on a new buffer, or
# straight on the tap, fed from the clock net that best brings them to the mean.
# Until they are routed the new and changed clock nets have no wires, so the timing repair below
# sees the port registers and everything under the tap too early. On release 2.0's top that cost
# about 100 extra hold cells and moved the other register tree registers 13 ps later once routed.
set port_clock clk
set port_tolerance 15.0 ;# ps behind the mean at the slow corner before a port register moves
set port_bias 10.0 ;# ps behind the mean aimed at, for the setup of the paths from cor_ready
set port_leaf_sinks 20
set port_leaf_span 30.0 ;# um, half perimeter of a new leaf
set port_trunk_leaves 8
set port_trunk_span 140.0 ;# um, half perimeter of the leaves on one new buffer

# The round times mode impl, with the test controls free, so they are held off here as in func:
# otherwise scan_en makes every scan flop a port register.
proc port_registers {} {
  set found {}
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set iterator [[sta::top_instance] pin_iterator]
  set inputs {}
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[sta::pin_direction $pin] in {input bidirect} && ![sta::is_clock_src $pin]} {
      lappend inputs $pin
    }
  }
  $iterator finish
  foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -from $inputs] {
    if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
      dict set found [get_full_name [[$end target_clk_path] pin]] 1
    }
  }
  set outputs {}
  foreach end [find_timing_paths -path_delay max -group_path_count 10000000] {
    if {[$end is_output_delay] && ![sta::is_clock [$end pin]]} {
      lappend outputs [$end pin]
    }
  }
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    dict set found [get_full_name $pin] 1
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  return [dict keys $found]
}

proc slow_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene slow $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($::port_clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
    error "no rising $::port_clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Groups of sinks {iterm x y}, halved across their longer side until each is small enough.
proc port_groups {sinks count span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $count && $width + $height <= $span * 1000} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [port_groups [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
    [port_groups [lrange $sorted $half end] $count $span]]
}

proc port_center {group} {
  set x 0.0
  set y 0.0
  foreach sink $group {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  return [list [expr {int($x / [llength $group])}] [expr {int($y / [llength $group])}]]
}

proc port_buffer {master name input center} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {[lindex $center 0] - [$master getWidth] / 2}] \
    [expr {[lindex $center 1] - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return $net
}

# Late port registers
set port_mean [mean_clock_arrival $port_clock slow]
set late {}
set leaf_stages {}
foreach name [port_registers] {
  set pin [get_pins -quiet $name]
  if {![llength $pin] || $port_clock ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
  set arrival [slow_arrival $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
  lappend leaf_stages [expr {$arrival - [slow_arrival [get_pins [[$driver getInst] getName]/A]]}]
  if {$arrival - $port_mean > $port_tolerance} {
    lassign [$iterm getAvgXY] found x y
    lappend late [list $iterm $x $y $arrival]
  }
}
puts [format "WSU: %d port registers on %s more than %.0f ps behind its mean of %.1f ps at the slow corner" \
  [llength $late] $port_clock $port_tolerance $port_mean]
if {![llength $late]} return

# Taps
# A trunk of new leaves hangs on a new buffer, and a lone leaf straight on the tap. The tap is a clock
# net that feeds buffers only and is reached from the clock port through buffers only, so no gate is
# passed. The stages take their delays from the routed tree: a leaf as long as the port registers'
# median leaf, a trunk buffer as long as the median stage of the tree's buffers with four or more
# loads, and the feed wire the median delay per um of the tree's nets. The tap whose arrival plus
# these comes nearest the aim wins, with half of its feed delay counted as doubt.
proc stage_delay {driver} {
  set input [slow_arrival [get_pins [[$driver getInst] getName]/A]]
  set output [slow_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
  set loads {}
  foreach iterm [[$driver getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [slow_arrival [get_pins [[$iterm getInst] getName]/A]] $x $y]
    }
  }
  return [list $input $output $loads]
}

set leaf_delay [lindex [lsort -real $leaf_stages] [expr {[llength $leaf_stages] / 2}]]
set taps {}
set trunk_delays {}
set wire_delays {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set root $net
  while {[set upper [$root getFirstOutput]] ne "NULL" && [string match BUF* [[[$upper getInst] getMaster] getName]]} {
    set root [[[$upper getInst] findITerm A] getNet]
  }
  if {[llength [$root getBTerms]] != 1 || [[lindex [$root getBTerms] 0] getName] ne $port_clock} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr sinks }
  }
  lassign [stage_delay $driver] input output loads
  if {[llength $loads] < $sinks} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach load $loads {
    lassign $load arrival x y
    if {[llength $loads] >= 4} { lappend trunk_delays [expr {$arrival - $input}] }
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0}]
    if {$distance > 20} { lappend wire_delays [expr {($arrival - $output) / $distance}] }
  }
  lappend taps [list $net $output $driver_x $driver_y]
}
set trunk_delay [lindex [lsort -real $trunk_delays] [expr {[llength $trunk_delays] / 2}]]
set wire_delay [lindex [lsort -real $wire_delays] [expr {[llength $wire_delays] / 2}]]
puts [format "WSU: new stages taken as %.1f ps a leaf, %.1f ps a trunk buffer, %.2f ps/um of feed, from %d taps" \
  $leaf_delay $trunk_delay $wire_delay [llength $taps]]

# New buffers and leaves
set port_master [[[[[lindex $late 0 0] getNet] getFirstOutput] getInst] getMaster]
set leaves {}
foreach group [port_groups $late $port_leaf_sinks $port_leaf_span] {
  lappend leaves [list $group {*}[port_center $group]]
}
set emptied {}
set trunk_count 0
set leaf_count 0
foreach trunk [port_groups $leaves $port_trunk_leaves $port_trunk_span] {
  set center [port_center $trunk]
  set stages [expr {$leaf_delay + ([llength $trunk] > 1 ? $trunk_delay : 0.0)}]
  set best ""
  foreach tap $taps {
    lassign $tap net output x y
    set feed [expr {$wire_delay * (abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])) / 1000.0}]
    set estimate [expr {$output + $feed + $stages}]
    set score [expr {abs($estimate - $port_mean - $port_bias) + 0.5 * $feed}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $net $estimate]
    }
  }
  lassign $best score tap estimate
  if {[llength $trunk] > 1} {
    while {[$block findInst eco_portclk_$trunk_count] ne "NULL"} { incr trunk_count }
    set feed_net [port_buffer $port_master eco_portclk_$trunk_count $tap $center]
    set feed_name eco_portclk_$trunk_count
    incr trunk_count
  } else {
    set feed_net $tap
    set feed_name [$tap getName]
  }
  puts [format "WSU: %d new leaves under %s, fed from %s, estimated at %.1f ps" [llength $trunk] $feed_name [$tap getName] $estimate]
  foreach leaf $trunk {
    lassign $leaf group x y
    while {[$block findInst eco_portclk_leaf_$leaf_count] ne "NULL"} { incr leaf_count }
    set leaf_net [port_buffer $port_master eco_portclk_leaf_$leaf_count $feed_net [list $x $y]]
    foreach sink $group {
      set iterm [lindex $sink 0]
      dict set emptied [[$iterm getNet] getName] [$iterm getNet]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    puts [format "WSU: %d port registers from %.1f to %.1f ps on eco_portclk_leaf_%d at %.1f %.1f um" [llength $group] \
      [tcl::mathfunc::min {*}[lmap sink $group {lindex $sink 3}]] [tcl::mathfunc::max {*}[lmap sink $group {lindex $sink 3}]] \
      $leaf_count [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr leaf_count
  }
}

# Old leaves left without a sink go, with their buffers.
dict for {name net} $emptied {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads || [llength [$net getBTerms]]} continue
  set driver [[$net getFirstOutput] getInst]
  puts "WSU: clock leaf $name left without sinks, [$driver getName] removed"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
