source $::env(SCRIPTS_DIR)/load.tcl

# LIBRARIES
# Sign-off judges clock slew at the typical corner, so that corner is loaded beside the flow's two.
set corners {slow fast typical}
set ::env(CORNERS) $corners
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# DATABASE
read_db $::env(WSU_ECO_ODB)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# PARASITICS
# Extracting in this session before routing spoils the wires for the router, which then reports
# broken nets (checkConnectivity) and crashes. The routed database's parasitics are read from its
# SPEF instead, beside it or named by WSU_ECO_SPEF_SLOW, _FAST and _TYPICAL, and extraction waits
# until the result is written. The kit has one set of extraction rules for every corner.
foreach corner $corners {
  set variable WSU_ECO_SPEF_[string toupper $corner]
  set spef [expr {[info exists ::env($variable)] ? $::env($variable) : "[file rootname $::env(WSU_ECO_ODB)].spef"}]
  read_spef -corner $corner $spef
  puts "WSU: $corner parasitics before from $spef"
}

proc typical_slew {pin} {
  sta::redirect_string_begin
  report_slews -corner typical $pin
  set text [sta::redirect_string_end]
  set worst 0.0
  foreach {all early late} [regexp -all -inline {([0-9.]+):([0-9.]+)} $text] {
    set worst [expr {max($worst, $late)}]
  }
  return $worst
}

# Slew limit for clock pins at the typical corner: sign-off allows 60 ps on ASAP7. Leaves that this
# session changes are timed without wires until they are routed, hence the margin.
set slew_target [expr {[info exists ::env(WSU_ECO_CLOCK_SLEW)] ? $::env(WSU_ECO_CLOCK_SLEW) : 56.0}]

proc report_figures {when} {
  foreach corner $::corners {
    foreach {side word} {max setup min hold} {
      set worst 1e9
      set failing [llength [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]]
      foreach path [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
      puts [format "WSU: %s %s %s worst %.1f ps, %d failing endpoints" $when $word $corner $worst $failing]
    }
  }
  set worst 0.0
  set worst_pin ""
  set over 0
  set pins [all_registers -clock_pins]
  foreach pin $pins {
    set slew [typical_slew $pin]
    if {$slew > $::slew_target} { incr over }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "WSU: %s clock slew typical worst %.1f ps at %s, %d of %d clock pins over %.0f ps" \
    $when $worst $worst_pin $over [llength $pins] $::slew_target]
}

proc count_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER" && ![string match TAPCELL* [$master getName]]} {
      incr count
    }
  }
  return $count
}

# CONSTRAINTS
# Port budgets count from the built tree's mean arrival, taken from the parasitics just read.
set ::clock_tree_built 1
source $::env(WSU_SDC)
set_propagated_clock [all_clocks]
