# Cardigan-SEQ power of one mode at TT, and that of each coefficient bank for the bank gates' bounds

source [file join [file dirname [info script]] power_modes.tcl]

set bank_macro fakeram7_64x28
set bank_count 16
set banks [get_cells -filter ref_name==$bank_macro *]
if { [llength $banks] != $bank_count } {
  error "[llength $banks] instances of $bank_macro in the netlist, not $bank_count"
}

# The instance report bypasses with_output_to_variable, so it goes through a file.
set bank_file $::env(POWER_BANKS).report
report_power -instances $banks -digits 6 > $bank_file
set channel [open $bank_file]
set bank_report [read $channel]
close $channel

set lines {}
foreach { line internal switching leakage total name } \
  [regexp -all -line -inline {^[ \t]*(\S+)[ \t]+(\S+)[ \t]+(\S+)[ \t]+([-0-9.eE+]+)[ \t]+(\S+)$} $bank_report] {
  if { ![string is double -strict $total] } {
    continue
  }
  lappend lines [format "BANK %s %s internal %.6f switching %.6f leakage %.6f total %.6f" $mode [string map {\\ {}} $name] \
    [expr { $internal * 1e3 }] [expr { $switching * 1e3 }] [expr { $leakage * 1e3 }] [expr { $total * 1e3 }]]
}
if { [llength $lines] != $bank_count } {
  error "the power report of $mode lists [llength $lines] of the $bank_count coefficient banks"
}

set channel [open $::env(POWER_BANKS) w]
puts $channel [join $lines "\n"]
close $channel
puts "BANKS $mode $bank_macro [llength $lines] reported"
