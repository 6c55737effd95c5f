source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/top/constraints.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $out/synth.v
link_design $level
read_top_constraints

set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Partitions sit on a grid that keeps their M4 and M5 pins on the top's tracks and their
# rows on the top's rows, each channel rounded down so it never exceeds its width.
set row_height 0.27
set site_width 0.054
set x_grid 0.432
set y_grid 2.16
set x [expr {floor($channel_west / $x_grid) * $x_grid}]
set y [expr {floor($channel_south / $y_grid) * $y_grid}]
set height 0.0
set places {}
foreach {instance master} $partitions {
  set cell [$db findMaster $master]
  lappend places $instance $x
  set x [expr {floor(($x + [microns [$cell getWidth]] + $channel_between) / $x_grid) * $x_grid}]
  set east [expr {[lindex $places end] + [microns [$cell getWidth]]}]
  set height [expr {max($height, [microns [$cell getHeight]])}]
}
set die_width [expr {ceil(($east + $core_margin) / $site_width - 1e-6) * $site_width}]
set die_height [expr {floor(($y + $height + $channel_north) / $row_height + 1e-6) * $row_height}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $site
source $platform/openRoad/make_tracks.tcl
puts [format "outline %.3f um by %.3f um, %.1f to 1" $die_width $die_height [expr {$die_width / $die_height}]]

set table {}
foreach {instance x} $places {
  set inst [[ord::get_db_block] findInst $instance]
  place_macro -macro_name $instance -location [list $x $y] -orientation $partition_orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend table [format "%-10s %-9s %9.3f %9.3f %9.3f %9.3f" $instance [[$inst getMaster] getName] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set channel [open $reports/partitions.txt w]
puts $channel [join $table \n]
close $channel

# A partition's abstract covers M1 to M5 only as far as its own shapes reach, which left
# strips of up to 4.3 um along its west and east edges to the top's wires and M5 straps (run
# 17: 880 groups of shapes). Those strips are blocked on the same layers, unless a pin of
# that layer lies in one.
set partition_layers {M1 M2 M3 M4 M5}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach {instance master} $partitions {
  set inst [$block findInst $instance]
  lassign [$inst getLocation] origin_x origin_y
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ox0 oy0 ox1 oy1
  foreach name $partition_layers {
    set layer [$tech findLayer $name]

    # extent of the abstract's obstructions on this layer
    set covered [list $ox0 $oy0 $ox0 $oy1]
    set first 1
    foreach obstruction [[$inst getMaster] getObstructions] {
      if {[$obstruction getTechLayer] ne $layer} continue
      set shape [list [expr {[$obstruction xMin] + $origin_x}] [expr {[$obstruction yMin] + $origin_y}] \
        [expr {[$obstruction xMax] + $origin_x}] [expr {[$obstruction yMax] + $origin_y}]]
      if {$first} {
        set covered $shape
        set first 0
        continue
      }
      lassign $covered cx0 cy0 cx1 cy1
      lassign $shape sx0 sy0 sx1 sy1
      set covered [list [expr {min($cx0, $sx0)}] [expr {min($cy0, $sy0)}] \
        [expr {max($cx1, $sx1)}] [expr {max($cy1, $sy1)}]]
    }

    set pins {}
    foreach mterm [[$inst getMaster] getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach pin [$mpin getGeometry] {
          if {[$pin getTechLayer] ne $layer} continue
          lappend pins [list [expr {[$pin xMin] + $origin_x}] [expr {[$pin yMin] + $origin_y}] \
            [expr {[$pin xMax] + $origin_x}] [expr {[$pin yMax] + $origin_y}]]
        }
      }
    }

    # west, east, south and north strips
    lassign $covered cx0 cy0 cx1 cy1
    foreach strip [list [list $ox0 $oy0 $cx0 $oy1] [list $cx1 $oy0 $ox1 $oy1] \
      [list $cx0 $oy0 $cx1 $cy0] [list $cx0 $cy1 $cx1 $oy1]] {
      lassign $strip x0 y0 x1 y1
      if {$x1 <= $x0 || $y1 <= $y0} continue
      set pin_inside 0
      foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        if {$px0 < $x1 && $x0 < $px1 && $py0 < $y1 && $y0 < $py1} {
          set pin_inside 1
        }
      }
      if {$pin_inside} {
        puts [format "%s: %s strip %.3f %.3f %.3f %.3f holds a pin and stays open" $instance $name \
          [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
        continue
      }
      odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
    }
  }
}

# pins by query: arrivals and verdicts over the flow partition, each port's south pins under
# its own queue, APB and test on the west edge
proc span {instance} {
  set box [[[ord::get_db_block] findInst $instance] getBBox]
  return "[microns [$box xMin]]-[microns [$box xMax]]"
}

set_io_pin_constraint -region top:[span u_flow] -pin_names [get_ports {arr_* vrd_* clk rst_n}]
for {set port 0} {$port < 4} {incr port} {
  set_io_pin_constraint -region bottom:[span u_queue$port] -pin_names [get_ports "dep${port}_* hl${port}_*"]
}
set_io_pin_constraint -region left:* -pin_names [get_ports {apb_* scan_* test_mode}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# taps in the channels, with the rows cut back around the partitions
tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $partition_halo \
  -halo_width_y $partition_halo

write_db $out/floorplan.odb
stage_report floorplan
