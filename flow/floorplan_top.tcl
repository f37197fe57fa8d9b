# ============================================================================
# floorplan_top.tcl  --  top outline from its partitions, rows and tracks
# ============================================================================

source flow/platform.tcl

open_stage 2_scan.odb

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Two slices side by side above and below the crossbar row, one channel
# between slices and between each slice and the crossbar, and a strip for
# port buffers along every edge. Width and height are rounded up to the
# steps that keep rows and M3 to M5 tracks alike in every block placement.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set block_width([$master getName])  [ord::dbu_to_microns [$master getWidth]]
    set block_height([$master getName]) [ord::dbu_to_microns [$master getHeight]]
  }
}

set strip   $::env(TOP_EDGE_STRIP)
set channel $::env(TOP_CHANNEL)
set margin  $::env(FLOORPLAN_MARGIN)
set width   [expr {2 * $strip + 2 * $block_width(wgr_slice) + $channel}]
set height  [expr {2 * $strip + 2 * $block_height(wgr_slice) + 2 * $channel + $block_height(wgr_xbar)}]
set width   [expr {ceil($width / 0.432) * 0.432}]
set height  [expr {ceil($height / 2.16) * 2.16}]

puts [format "floorplan: slice %.3f x %.3f um, crossbar %.3f x %.3f um, die %.3f x %.3f um" \
        $block_width(wgr_slice) $block_height(wgr_slice) \
        $block_width(wgr_xbar) $block_height(wgr_xbar) $width $height]

initialize_floorplan \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
  -site      asap7sc7p5t

source $platform_dir/openRoad/make_tracks.tcl

write_db $level_dir/3_1_floorplan.odb
