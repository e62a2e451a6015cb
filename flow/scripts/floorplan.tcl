# -----------------------------------------------------------------------------
# floorplan.tcl : macro rows, key store column and keep-out
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc um {value} {
  ord::microns_to_dbu $value
}

proc dbu {value} {
  ord::dbu_to_microns $value
}

set core         [$block getCoreArea]
set core_bottom  [dbu [$core yMin]]
set core_right   [dbu [$core xMax]]
set core_top     [dbu [$core yMax]]

# -----------------------------------------------------------------------------
# Macros by master
# -----------------------------------------------------------------------------
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Bank index i = {table, bucket[10]} from the name of the bank that holds it
proc bank_of {inst} {
  if {![regexp {g_bank\W*(\d)} [$inst getName] -> bank]} {
    utl::error FLW 901 "no bank index in [$inst getName]"
  }
  return $bank
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  set box [$inst getBBox]
  lassign [$inst getLocation] origin_x origin_y
  # The origin moves with the orientation, so the box is put back in place
  $inst setLocation [expr {[um $x] - [$box xMin] + $origin_x}] \
                    [expr {[um $y] - [$box yMin] + $origin_y}]
  $inst setPlacementStatus FIRM
}

# The router reaches a macro's M4 pins only along the M4 tracks, so each
# macro's bottom edge moves to where its pins meet them. Rotations other than
# R0 and MY would also move the pins, and are not used here.
proc on_pin_tracks {inst y direction} {
  set layer  [[ord::get_db_tech] findLayer M4]
  set grid   [[ord::get_db_block] findTrackGrid $layer]
  lassign [$grid getGridPatternY 0] track_origin track_count track_step
  set pin_offset ""
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          set pin_offset [expr {([$box yMin] + [$box yMax]) / 2}]
          break
        }
      }
      if {$pin_offset ne ""} break
    }
    if {$pin_offset ne ""} break
  }
  if {$pin_offset eq ""} {
    return $y
  }
  set phase [expr {([um $y] + $pin_offset - $track_origin) % $track_step}]
  if {$phase == 0} {
    return $y
  }
  if {$direction eq "down"} {
    return [dbu [expr {[um $y] - $phase}]]
  }
  dbu [expr {[um $y] + $track_step - $phase}]
}

foreach inst [instances_of fakeram7_256x256] {
  set shadow([bank_of $inst]) $inst
}
foreach inst [instances_of fakeram_256x128] {
  set stamp([bank_of $inst]) $inst
}
if {[array size shadow] != 4 || [array size stamp] != 4} {
  utl::error FLW 902 "expected four shadow and four stamp macros"
}

# -----------------------------------------------------------------------------
# Shadow and stamp rows, east
# -----------------------------------------------------------------------------
# Each row runs SH(MY) channel ST ST(MY) channel SH, so that every shadow
# faces its own stamp bank across a channel that holds the bank controller.
set east_width    140.0
set shadow_width  [dbu [[$shadow(0) getMaster] getWidth]]
set stamp_width   [dbu [[$stamp(0) getMaster] getWidth]]
set macro_height  [dbu [[$shadow(0) getMaster] getHeight]]
set bank_channel  [expr {($east_width - 2 * $shadow_width - 2 * $stamp_width) / 2.0}]
set east_left     [expr {$core_right - $east_width}]

if {$bank_channel < 20.0} {
  utl::error FLW 903 "bank channel of [format %.2f $bank_channel] um is under 20 um"
}

set north_y [on_pin_tracks $shadow(0) [expr {$core_top - $macro_height}] down]
set south_y [on_pin_tracks $shadow(0) $core_bottom up]

foreach {row_y west_bank east_bank} [list $north_y 1 3 $south_y 0 2] {
  set x $east_left
  place_fixed $shadow($west_bank) $x $row_y MY
  set x [expr {$x + $shadow_width + $bank_channel}]
  place_fixed $stamp($west_bank) $x $row_y R0
  set x [expr {$x + $stamp_width}]
  place_fixed $stamp($east_bank) $x $row_y MY
  set x [expr {$x + $stamp_width + $bank_channel}]
  place_fixed $shadow($east_bank) $x $row_y R0
}

# -----------------------------------------------------------------------------
# Key store column, beside the coalescing queue
# -----------------------------------------------------------------------------
# Register files 0 to 3 stack upwards with their pins facing east
set key_column_x 60.0
set key_column_y 30.0

set key_files [lsort -command {apply {{a b} {
  string compare -nocase [$a getName] [$b getName]
}}} [instances_of fakeregfile_64x64]]
if {[llength $key_files] != 4} {
  utl::error FLW 904 "expected four key store register files"
}

# The column's M1 to M4 obstructions wall off the horizontal M2 and M4
# tracks over its height, and global routing overflowed on M6 above it, so
# the register files stand 4.32 um (16 rows) apart to let those tracks through
set key_gap 4.32

set y $key_column_y
foreach inst $key_files {
  set y [on_pin_tracks $inst $y up]
  place_fixed $inst $key_column_x $y MY
  set y [expr {$y + [dbu [[$inst getMaster] getHeight]] + $key_gap}]
}

# -----------------------------------------------------------------------------
# Keep-out for the thermal and process monitor
# -----------------------------------------------------------------------------
# No cells and no M1 to M4 wires inside it. Rows are cut around it as well,
# so that no rail or tap lands there. It sits on the densest 20 x 24 um window
# of the power-density map of the first routed layout (make power_map).
set keep_out {110.0 136.0 130.0 160.0}
lassign $keep_out keep_left keep_bottom keep_right keep_top

odb::dbBlockage_create $block [um $keep_left] [um $keep_bottom] [um $keep_right] [um $keep_top]
foreach layer_name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [um $keep_left] [um $keep_bottom] [um $keep_right] [um $keep_top]
}

# Cells packed against its edges left global routing too few tracks to climb
# over it on M6 (run r12), so global placement keeps a 2 um ring around it
# free. The ring is soft, because the row ends there hold fixed end caps.
set keep_halo 2.0
foreach {x1 y1 x2 y2} [list \
    [expr {$keep_left - $keep_halo}] [expr {$keep_bottom - $keep_halo}] $keep_left [expr {$keep_top + $keep_halo}] \
    $keep_right [expr {$keep_bottom - $keep_halo}] [expr {$keep_right + $keep_halo}] [expr {$keep_top + $keep_halo}] \
    $keep_left [expr {$keep_bottom - $keep_halo}] $keep_right $keep_bottom \
    $keep_left $keep_top $keep_right [expr {$keep_top + $keep_halo}]] {
  create_blockage -region [list $x1 $y1 $x2 $y2] -soft
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [um $keep_bottom] || [$box yMin] >= [um $keep_top]} continue
  if {[$box xMax] <= [um $keep_left] || [$box xMin] >= [um $keep_right]} continue

  set site       [$row getSite]
  set site_width [$site getWidth]
  set name       [$row getName]
  set orient     [$row getOrient]
  lassign [$row getOrigin] row_x row_y
  set row_end    [$box xMax]
  odb::dbRow_destroy $row

  set left_sites [expr {([um $keep_left] - $row_x) / $site_width}]
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL \
      $left_sites $site_width
  }
  set right_x [expr {$row_x + (([um $keep_right] - $row_x + $site_width - 1) / $site_width) * $site_width}]
  set right_sites [expr {($row_end - $right_x) / $site_width}]
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $right_x $row_y $orient HORIZONTAL \
      $right_sites $site_width
  }
}

# -----------------------------------------------------------------------------
# Middle channel
# -----------------------------------------------------------------------------
# Bucket data, hits and scan results run west through the middle channel.
# Global placement keeps logic out of it, to leave its tracks to those buses,
# while repair and legalisation may still use it.
create_blockage -region [list $east_left [expr {$south_y + $macro_height}] \
                              $core_right $north_y] -soft
