proc fail {message} {
  puts "TOP_CELLS_TIMING FAIL $message"
  exit 1
}

# DESIGN
# One corner and one mode a session, the partitions read through their Liberty views.
set corner $::env(TOP_CELLS_CORNER)
set mode $::env(TOP_CELLS_MODE)
set libraries [concat $::env(TOP_CELLS_LIBS) $::env(TOP_CELLS_VIEWS)]
foreach file [concat $libraries $::env(TOP_CELLS_ODB) $::env(TOP_CELLS_SPEF) $::env(TOP_CELLS_SDC)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(TOP_CELLS_ODB)
read_spef $::env(TOP_CELLS_SPEF)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $::env(TOP_CELLS_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set figures [open $::env(TOP_CELLS_FIGURES).new w]
puts $figures "session $corner $mode"

proc worst {pins side} {
  set slack ""
  foreach pin $pins {
    set value [get_property $pin slack_$side]
    if {$value ne "" && ($slack eq "" || $value < $slack)} {
      set slack $value
    }
  }
  return [expr {$slack eq "" || $slack > 1e20 ? "none" : [format %.1f $slack]}]
}

proc delay {name side} {
  set values {}
  foreach edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]] {
    lappend values [get_property $edge delay_${side}_rise] [get_property $edge delay_${side}_fall]
  }
  if {![llength $values]} {
    return none
  }
  return [format %.1f [tcl::mathfunc::$side {*}$values]]
}

# HOLD BUFFERS
# Worst hold slack through each hold buffer, its own delay, and the hold buffer ahead of it, so
# that chains can be followed afterwards.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} $name]} {
    continue
  }
  set output [get_pins $name/Y]
  set slack [worst $output min]
  set setup [worst $output max]
  set delay [delay $name min]
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  set previous [expr {$driver eq "NULL" ? "-" : [[$driver getInst] getName]}]
  set loads 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  puts $figures "hold $name [[$inst getMaster] getName] $slack $setup $delay $previous $loads"
}

# CLOCK DELAY BUFFERS
# For each delay buffer, the registers it clocks, the worst hold slack of paths that start there
# and the worst setup slack of paths that end there. Removing the buffer's delay takes that much
# from both.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(cfg_clk_delay|gate_clk_delay|partition_clk_delay)_} $name]} {
    continue
  }
  set clock_pins {}
  set data_pins {}
  set partitions {}
  set nets [get_nets -of_objects [get_pins $name/Y]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      set sink [get_cells -of_objects $load]
      set master [get_property $sink ref_name]
      if {[regexp {^wsu_} $master]} {
        lappend partitions [get_full_name $sink]
      } elseif {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
        lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $sink -filter "direction==output"]]
      } elseif {[get_property $load lib_pin_name] eq "CLK"} {
        lappend clock_pins $load
        lappend data_pins {*}[get_pins -of_objects $sink -filter "lib_pin_name==D||lib_pin_name==SI"]
      }
    }
  }
  set hold_from [worst $clock_pins min]
  set setup_to [worst $data_pins max]
  set delay [delay $name max]
  puts $figures "delay $name $delay [llength $clock_pins] [lsort -unique $partitions] hold_from $hold_from setup_to $setup_to"
}

close $figures
file rename -force $::env(TOP_CELLS_FIGURES).new $::env(TOP_CELLS_FIGURES)
