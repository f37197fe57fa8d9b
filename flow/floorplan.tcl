# ============================================================================
# floorplan.tcl  --  outline from the netlist area, rows and tracks
# ============================================================================

source flow/platform.tcl

open_stage 2_scan.odb

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core holds cells and macros at the target utilization. The die is the
# core plus a margin, with the die's width to height ratio as set, and its
# height a multiple of 2.16 um so that rows and the M3 to M5 tracks repeat
# alike in every placement of the block.
set block      [ord::get_db_block]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization [expr {$::env(FLOORPLAN_UTIL) / 100.0}]
set aspect      $::env(FLOORPLAN_ASPECT)
set margin      $::env(FLOORPLAN_MARGIN)
set core_area   [expr {($cell_area + $macro_area) / $utilization}]

# (aspect * height - 2 margin) * (height - 2 margin) = core area
set b      [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c      [expr {4.0 * $margin * $margin - $core_area}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set height [expr {round($height / 2.16) * 2.16}]
# A fixed outline, where the level sets one, keeps the top's floorplan
# unchanged when the partition's netlist changes.
if {[info exists ::env(FLOORPLAN_HEIGHT)] && $::env(FLOORPLAN_HEIGHT) ne ""} {
  set height $::env(FLOORPLAN_HEIGHT)
}
set width  [expr {$aspect * $height}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, utilization %.1f%%" \
        $cell_area $macro_area $width $height \
        [expr {100.0 * ($cell_area + $macro_area) / (($width - 2 * $margin) * ($height - 2 * $margin))}]]

initialize_floorplan \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
  -site      asap7sc7p5t

source $platform_dir/openRoad/make_tracks.tcl

write_db $level_dir/3_1_floorplan.odb
