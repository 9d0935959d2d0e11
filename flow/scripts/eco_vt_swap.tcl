source $::env(WSU_SCRIPTS)/eco_common.tcl
report_figures before

# A round of threshold-voltage swaps only. The kit's LVT, RVT and SLVT cells share one layout but
# for the implant, so every wire stays as it is and the round needs no routing: on the ingress the
# rerouting of 14 repaired nets stopped at DRT-1231 and then left shorts (runs/grid_rebuild.rst).

proc faster_flavor {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavor]} {
    return ""
  }
  return $stem[dict get {R L L SL} $flavor]
}

proc same_layout {old new} {
  set db [ord::get_db]
  set a [$db findMaster $old]
  set b [$db findMaster $new]
  if {$a eq "NULL" || $b eq "NULL" || [$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} {
    return 0
  }
  foreach mterm [$a getMTerms] {
    set other [$b findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    foreach side [list $mterm $other] {
      set shapes($side) {}
      foreach mpin [$side getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes($side) [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {[lsort $shapes($mterm)] ne [lsort $shapes($other)]} {
      return 0
    }
  }
  return 1
}

# Registers, clock gates and every cell that drives a clock net keep their flavor, so that the clock
# tree stays as it was built.
proc swappable {inst} {
  set master [get_property $inst ref_name]
  if {[faster_flavor $master] eq "" || [dict exists $::refused [get_full_name $inst]]} {
    return 0
  }
  foreach pattern {*DFF* *SDF* ICG* DHL* DLL*} {
    if {[string match $pattern $master]} {
      return 0
    }
  }
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# At most WSU_ECO_CHANGE_LIMIT percent of the cells change, 3% by default as the specification allows.
set change_limit [expr {[info exists ::env(WSU_ECO_CHANGE_LIMIT)] ? $::env(WSU_ECO_CHANGE_LIMIT) : 3.0}]
set swap_budget [expr {int($change_limit / 100.0 * [count_cells])}]
set swapped {}
set refused {}
proc swap_faster {inst why} {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  set faster [faster_flavor $master]
  if {![swappable $inst]} {
    return 0
  }
  if {![dict exists $::swapped $name] && [dict size $::swapped] >= $::swap_budget} {
    return 0
  }
  if {![same_layout $master $faster]} {
    error "$master and $faster differ in layout"
  }
  replace_cell $inst $faster
  if {![dict exists $::swapped $name]} {
    dict set ::swapped $name $master
  }
  puts "WSU: $name $master to $faster, $why"
  return 1
}

# PARTITION VIEWS
# write_timing_model leaves the OCV derates out of a partition's view, so at the top a path that
# starts or ends at a partition reads better than in flat timing of the whole design: 23.7 ps on
# cor_ready into the ingress at 1.2 ns, where 5% of the ingress's own clock latency and path is
# 29 ps. Such paths are held to 30 ps more margin for setup and 10 ps more for hold.
set view_masters {wsu_bank wsu_ingress}
set view_setup_margin 30.0
set view_hold_margin 10.0
proc through_view {path} {
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    if {[get_property $pin is_port]} continue
    if {[lsearch -exact $::view_masters [get_property [get_cells -of_objects $pin] ref_name]] >= 0} {
      return 1
    }
  }
  return 0
}

# SETUP
# Sign-off read the ingress's worst port path 1.6 ps below this session's three-corner figure, and
# 10 ps below a session with the slow corner alone, so paths are mended to a margin of 15 ps. Each
# pass takes the slowest stage of every such path one flavor faster.
set setup_margin 15.0
for {set pass 0} {$pass < 40} {incr pass} {
  set count 0
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max [expr {$setup_margin + $view_setup_margin}] \
                  -group_path_count 1000 -endpoint_path_count 1] {
    if {[get_property $path slack] >= $setup_margin && ![through_view $path]} continue
    set slowest ""
    set slowest_delay 0.0
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        set inst [get_cells -of_objects $pin]
        set delay [expr {$arrival - $previous}]
        if {$delay > $slowest_delay && [swappable $inst]} {
          set slowest $inst
          set slowest_delay $delay
        }
      }
      set previous $arrival
    }
    if {$slowest ne ""} {
      incr count [swap_faster $slowest [format "setup %.1f ps to %s" [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]]
    }
  }
  if {!$count} {
    break
  }
}
if {[dict size $swapped] >= $swap_budget} {
  puts "WSU: swaps stopped at the budget of $swap_budget cells ($change_limit%)"
}

# SLEW
# Drivers of pins within 5% of their slew limit at the slow corner.
set slew_fraction 0.95
sta::redirect_string_begin
report_check_types -max_slew -max_count 200 -scenes slow
set text [sta::redirect_string_end]
foreach line [split $text \n] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> name limit slew slack]} continue
  if {$slew < $slew_fraction * $limit} continue
  set pin [get_pins $name]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} {
    puts "WSU: slew at $name has no single cell driver, left as it is"
    continue
  }
  if {![swap_faster [get_cells -of_objects $driver] [format "slew %.1f ps of %.0f at %s" $slew $limit $name]]} {
    puts "WSU: slew at $name left at [format %.1f $slew] ps, its driver keeps its flavor"
  }
}

# HOLD
# A swap that leaves a hold path at any corner under 5 ps, or a path through a partition view under
# 15 ps, is taken back.
set hold_margin 5.0
for {set pass 0} {$pass < 4} {incr pass} {
  set undone 0
  foreach scene {fast slow typical} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max [expr {$hold_margin + $view_hold_margin}] \
                    -group_path_count 1000 -endpoint_path_count 1] {
      if {[get_property $path slack] >= $hold_margin && ![through_view $path]} continue
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $swapped $name]} {
          replace_cell [get_cells $name] [dict get $swapped $name]
          dict unset swapped $name
          dict set refused $name 1
          incr undone
          puts [format "WSU: %s back to its first flavor, hold %.1f ps at %s" $name [get_property $path slack] $scene]
        }
      }
    }
  }
  if {!$undone} {
    break
  }
}

# CHANGES
set cells [count_cells]
puts "WSU: [dict size $swapped] of $cells cells swapped, none added, removed or moved"
puts [format "WSU: changed cells %.2f%%" [expr {100.0 * [dict size $swapped] / $cells}]]

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

# RESULT
# The wires are unchanged, so the parasitics already read still hold.
report_figures after
puts "WSU: ECO round complete"
