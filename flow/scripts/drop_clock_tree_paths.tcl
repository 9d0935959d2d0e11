# A view written before the partition's tree exists has clock tree path arcs that hold the delay of
# its unbuffered clock net (2 to 3.6 ns at the slow corner), which the top would take as insertion
# delay. They are removed, so that the top times the partition's registers at its clock pin, as it
# times its own registers until the trees are built.
set path [lindex $argv 0]
set file [open $path]
set lines [split [read $file] \n]
close $file

set kept {}
set group {}
set depth 0
foreach line $lines {
  if {$depth == 0 && [string trim $line] eq "timing() \{"} {
    set group [list $line]
    set depth 1
    continue
  }
  if {$depth > 0} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0 && ![string match *_clock_tree_path* [join $group \n]]} {
      lappend kept {*}$group
    }
    continue
  }
  lappend kept $line
}

set file [open $path w]
puts -nonewline $file [join $kept \n]
close $file
