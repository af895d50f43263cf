# the power grid's definitions, for pdngen: the grid stage builds the planned grid from them, and the
# tree stage builds it again with the row-end straps

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc connect_layers {grid connects} {
  foreach connect $connects {
    lassign $connect lower upper cut_pitch
    if {$cut_pitch eq ""} {
      add_pdn_connect -grid $grid -layers [list $lower $upper]
    } else {
      add_pdn_connect -grid $grid -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
  }
}

# rails and straps over the core
if {[llength $supply_pin_layers]} {
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
} else {
  define_pdn_grid -name core -voltage_domains CORE
}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach strap $straps {
  lassign $strap layer width pitch offset
  if {$layer in $boundary_straps} {
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -extend_to_boundary
  } else {
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
  }
}
connect_layers core $strap_connects

# local straps of the core grid at fixed offsets from each macro's west edge, one for each column of
# macros, so that the macro grid lands the macros' pins on them as on the planned straps
proc add_landing_straps {cells straps} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set core_x [expr {[[$block getCoreArea] xMin] / double($units)}]
  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $cells} {
      lappend columns [expr {[[$inst getBBox] xMin] / double($units)}]
    }
  }
  foreach west [lsort -real -unique $columns] {
    foreach strap $straps {
      lassign $strap layer width offset net
      add_pdn_stripe -grid core -layer $layer -width $width -pitch 10.0 -offset [expr {$west + $offset - $core_x}] \
        -number_of_straps 1 -nets $net
    }
  }
}

# macros join the straps that cross them
foreach macro_grid $macro_grids {
  lassign $macro_grid name cells connects landing_straps
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cells -halo $macro_halo
  connect_layers $name $connects
  if {[llength $landing_straps]} {
    add_landing_straps $cells $landing_straps
  }
}
