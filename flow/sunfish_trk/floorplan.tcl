# sunfish_trk floorplan: two rows of three tiles above the SRAM band, 2:1 outline

set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set tile [$db findMaster $tile_master]
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]

# The band holds three code columns of single-port SRAMs and an east column of
# both kinds, each column as wide as its widest SRAM, with gaps between them:
# the plan's band width must be what the SRAMs' views give
set sram_1p [expr {double([[$db findMaster [lindex $sram_masters 0]] getWidth]) / $dbu}]
set sram_2p [expr {double([[$db findMaster [lindex $sram_masters 1]] getWidth]) / $dbu}]
set band_width [expr {3 * $sram_1p + ($plan_loop_column eq "east" ? max($sram_1p, $sram_2p) : $sram_2p) + 3 * $plan_sram_gap}]
if {abs($band_width - $plan_band_width) > 0.005} {
    error "floorplan: the SRAMs need a band $band_width um wide, the plan has $plan_band_width um"
}

lassign [plan_block_size $tile_width $tile_height] die_width die_height needed
if {$needed > $die_height} {
    error "floorplan: tiles of $tile_width x $tile_height um need a die $needed um tall, above the 2:1 height of $die_height um"
}
set band_height $plan_band_height
puts "floorplan: die $die_width x $die_height um, tiles $tile_width x $tile_height um, [format %.1f [expr {$die_height - $needed}]] um spare in height"

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $plan_core_margin $plan_core_margin \
        [expr {$die_width - $plan_core_margin}] [expr {$die_height - $plan_core_margin}]]
source $flow_dir/lib/tracks.tcl
