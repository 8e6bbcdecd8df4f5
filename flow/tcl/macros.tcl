source flow/tcl/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Instances of a macro master
proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Rounds a coordinate in microns down onto the grid that starts at the core edge
proc on_grid {microns origin pitch} {
  set dbu $::dbu
  set step [expr {round($pitch * $dbu)}]
  set offset [expr {round($microns * $dbu) - $origin}]
  return [expr {$origin + ($offset / $step) * $step}]
}

set macro_file [file join flow $level macros.tcl]
if {[file exists $macro_file]} {
  source $macro_file
}

# TAPS
# Taps every 25 um keep each cell within the kit's 30 um. Row pieces narrower than 12 um are removed, so the
# channel between macros holds no row without a tap.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 \
  -halo_width_y 2 \
  -row_min_width 12

write_db $::env(STAGE_OUT)
