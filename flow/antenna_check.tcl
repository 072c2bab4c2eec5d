# Antenna check of the routed DEF

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

# check gates against every rule of the technology LEF, side areas included
set report $::env(ANTENNA_REPORT)
check_antennas -report_file $report

# list each gate pin that breaks a rule, with its worst ratio and limit
set worst [dict create]
set input [open $report]
while {[gets $input line] >= 0} {
  if {[regexp {^Net: (\S+)} $line -> net]} {
    continue
  }
  if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    continue
  }
  if {[regexp {ratio:\s+([0-9.]+)} $line -> value] && ![regexp {Required} $line]} {
    set ratio $value
    continue
  }
  if {[regexp {Required ratio:\s+([0-9.]+) .*VIOLATED} $line -> limit]} {
    set excess [expr {$ratio / $limit}]
    if {![dict exists $worst $pin] || $excess > [lindex [dict get $worst $pin] 3]} {
      dict set worst $pin [list $net $ratio $limit $excess]
    }
  }
}
close $input
set output [open $::env(ANTENNA_LIST) w]
dict for {pin values} $worst {
  lassign $values net ratio limit excess
  puts $output [list $net $pin $ratio $limit]
  puts [format "antenna: %-40s %-30s ratio %9.2f, limit %9.2f" $pin $net $ratio $limit]
}
close $output
puts "antenna: [dict size $worst] gate pins over a limit"
if {[dict size $worst] > 0 && [info exists ::env(ANTENNA_STRICT)]} {
  error "antenna: [dict size $worst] gate pins over a limit"
}
