source $::env(FLOW_DIR)/open.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $out/synth.v
link_design $level
read_flow_constraints

# outline
# Rows come in groups of eight (2.16 um), so that both core edges stay on the 48 nm grid of the
# M4 tracks, given a margin on that grid. A 128x64 macro flush with either edge then has its
# pins on tracks. A 64x64 macro (28 um) flush with the north edge has them 16 nm off.
set rows [expr {8 * int(($die_height - 2 * $core_margin) / 2.16)}]
set core_top [expr {$core_margin + $rows * 0.27}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] $core_top] \
  -site $site
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# macros
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# Each row is placed west to east, each macro a gap away from its west neighbour. A gap of
# "east" puts the macro flush with the east core edge. Every macro stands at the north or
# south core edge.
proc place_macro_row {edge items} {
  global core_left core_right core_bottom core_top dbu
  set x $core_left
  set placed {}
  foreach item $items {
    lassign $item pattern orientation gap
    set inst [find_macro $pattern]
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {$gap eq "east"} {
      set x [expr {$core_right - $width}]
    } else {
      set x [expr {$x + $gap}]
    }
    set x [expr {round($x * $dbu) / double($dbu)}]
    if {$edge eq "north"} {
      # The macro's pins lie on the M4 track grid only when its origin does. A 64x64 macro
      # (28 um tall) therefore stands 32 nm below the core edge.
      set y [expr {floor(($core_top - $height) / 0.048 + 1e-6) * 0.048}]
    } else {
      set y $core_bottom
    }
    if {$x < $core_left - 1e-6 || $x + $width > $core_right + 1e-6} {
      error "macro row on the $edge edge does not fit at [$inst getName]"
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend placed [format "%-40s %-3s %8.3f %8.3f" [$inst getName] $orientation $x $y]
    set x [expr {$x + $width}]
  }
  return $placed
}

set macro_table {}
foreach {edge items} $macro_rows {
  lappend macro_table {*}[place_macro_row $edge $items]
}
set channel [open $reports/macros.txt w]
puts $channel [join $macro_table \n]
close $channel

# pins
# Ports that match the patterns are spread evenly from one position to another along an
# edge, in pattern order and bit order. North and south pins are on M5, west and east on M4.
proc spread_pins {edge from to patterns} {
  global die_width die_height
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    if {![llength $matched]} {
      error "pin pattern $pattern matches no port"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  set count [llength $names]
  set step [expr {double($to - $from) / $count}]
  if {$step < 0.096} {
    error "[llength $names] pins on the $edge edge from $from to $to are closer than two tracks"
  }
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
    switch $edge {
      north { place_pin -pin_name $name -layer M5 -location [list $along [expr {$die_height - 0.192}]] -pin_size {0.024 0.384} }
      south { place_pin -pin_name $name -layer M5 -location [list $along 0.192] -pin_size {0.024 0.384} }
      west { place_pin -pin_name $name -layer M4 -location [list 0.192 $along] -pin_size {0.384 0.024} }
      east { place_pin -pin_name $name -layer M4 -location [list [expr {$die_width - 0.192}] $along] -pin_size {0.384 0.024} }
    }
    incr index
  }
  return $count
}

set pin_count 0
foreach group $pin_groups {
  incr pin_count [spread_pins {*}$group]
}
set ports [llength [get_ports *]]
if {$pin_count != $ports} {
  error "pin groups place $pin_count of $ports ports"
}

# taps, with the rows cut back around the macros
tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

write_db $out/floorplan.odb
stage_report floorplan
