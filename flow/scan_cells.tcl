# Scan flip-flops

proc scan_twin {master} {
  set name [$master getName]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $name -> library cell]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${library}s$cell]
  if {$twin eq "NULL"} {
    error "scan: flip-flop $name has no scan twin"
  }
  return $twin
}

proc sync_first_stage {instance_name} {
  foreach pattern $::sync_first_stages {
    if {[string match $pattern $instance_name]} {
      return 1
    }
  }
  return 0
}
