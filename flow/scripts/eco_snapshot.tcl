# SNAPSHOT
remove_fillers
set cells_before [count_cells]
foreach inst [$block getInsts] {
  set placed([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set connected([$net getName]) [net_pins $net]
  }
}

# GLOBAL ROUTING SETUP
source_env_var_if_exists FASTROUTE_TCL
source_step_tcl PRE GLOBAL_ROUTE
global_route -start_incremental

