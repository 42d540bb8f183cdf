# Speed grade of the constraints (ps).
# GRADE in the environment names the level: the build exports it, and sign-off sets it as
# a variable of each mode. Without it the constraints are those of the released grade,
# cardigan_seq. grades.txt, beside this file, gives each grade's core_clk period.
set grade cardigan_seq
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set grade $::env(GRADE)
}
set core_period ""
set channel [open [file join [file dirname [info script]] grades.txt]]
foreach line [split [read $channel] "\n"] {
  if {[string index [string trim $line] 0] ne "#" && [lindex $line 0] eq $grade} {
    set core_period [lindex $line 1]
  }
}
close $channel
if {$core_period eq ""} {
  error "speed grade $grade is not in grades.txt"
}
# One core period, in whole ps, bounds the crossings between the clocks and the resets'
# spread across their synchronizers.
set crossing_bound [expr {int(floor($core_period))}]

# Sign-off's helper for port budgets from the mean clock arrival. SIGNOFF_HOME, which the
# build exports, names its folder; without it, the folder above the installed command's.
if {[info exists ::env(SIGNOFF_HOME)] && $::env(SIGNOFF_HOME) ne ""} {
  set signoff_home $::env(SIGNOFF_HOME)
} else {
  set signoff_command [lindex [auto_execok signoff] 0]
  if {$signoff_command eq ""} {
    error "no signoff command on the path, and SIGNOFF_HOME is not set"
  }
  while {[file type $signoff_command] eq "link"} {
    set signoff_command [file join [file dirname $signoff_command] [file readlink $signoff_command]]
  }
  set signoff_home [file dirname [file dirname $signoff_command]]
}
set signoff_helper [file join $signoff_home sdc.tcl]
