# Parasitics of the block at one corner

# read the routed DEF on the kit's LEF views
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# A cut layer without resistance would count its vias as shorts, and the
# clock tree would read early, so stop rather than write such a SPEF.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getName] in {mcon via via2 via3 via4}} {
    if {[$layer getResistance] <= 0} {
      error "parasitics: cut layer [$layer getName] has no resistance"
    }
    puts "parasitics: [$layer getName] [$layer getResistance] ohm per cut"
  }
}

# extract with the single model of the corner's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)
write_spef $::env(VIEW_SPEF)
