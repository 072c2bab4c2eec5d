# Scan flip-flop swap

source [file dirname [info script]]/load.tcl
set block [ord::get_db_block]

# net of the scan enable port
set enable_port [$block findBTerm $scan_enable_port]
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $scan_enable
}

# replace every flip-flop by its scan twin, but the first synchronizer stages
set swapped 0
set plain {}
foreach instance [$block getInsts] {
  set twin [scan_twin [$instance getMaster]]
  if {$twin eq ""} {
    continue
  }
  set name [$instance getName]
  if {[sync_first_stage $name]} {
    lappend plain $name
    continue
  }
  set connections {}
  foreach iterm [$instance getITerms] {
    if {[set net [$iterm getNet]] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $instance
  set scan_instance [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_instance findITerm $pin] connect $net
  }
  [$scan_instance findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flip-flops swapped, [llength $plain] first synchronizer stages left plain"
foreach name [lsort $plain] {
  puts "scan:   plain $name"
}
if {$swapped == 0} {
  error "scan: no flip-flop was swapped"
}

# report and save
report_design_area
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
