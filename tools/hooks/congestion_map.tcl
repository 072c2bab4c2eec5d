# Crowded places by laypnr's check_routability

# Route a copy with the stage's iterations. The report lists each crowded
# place with the detailed routing violations that laypnr expects there, the
# worst first, and gives no usage, so the table carries that count.
check_routability -congestion_iterations 50 -report_file $congestion_report

# turn the report into the table
set table [open $congestion_table w]
puts $table "# x1 y1 x2 y2 violations layer"
set report [open $congestion_report]
set violations ""
while {[gets $report line] >= 0} {
  if {[regexp {comment: ([0-9]+) violations?,} $line -> count]} {
    set violations $count
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]
            && $violations ne ""} {
    puts $table "$x1 $y1 $x2 $y2 $violations $layer"
    set violations ""
  }
}
close $report
close $table
