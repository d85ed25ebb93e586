# Tile outline from the measured placed area

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Count the synthesized cells and flip-flops for the log
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match DFFHQN* [$master getName]]} {
        incr flops
    }
}

# Size from the placed cell area that the routed tile measured, taps in and fill and decap out
set placed_area $::env(TILE_PLACED_AREA)

# Size a 3:2 core for 52% over the core less the northeast keep-out of 30% by 30%
set utilization 0.52
set keep_out_share [expr {0.3 * 0.3}]
set core_area [expr {$placed_area / ($utilization * (1 - $keep_out_share))}]

# Round to whole row pairs and sites
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
if {$site eq "NULL"} {
    error "no site $::env(PLACE_SITE)"
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_height [expr {2 * $row_height * ceil(sqrt($core_area / 1.5) / (2 * $row_height))}]
# Round the width with a small allowance, since 1.5 times a row pair can be a whole number of sites
set core_width [expr {$site_width * ceil(1.5 * $core_height / $site_width - 1e-6)}]

# Leave four rows of margin for the pins and end caps
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "core size: %d cells, %d flip-flops, %.1f um2 synthesized" [llength [$block getInsts]] $flops $cell_area]
puts [format "core size: %.1f um2 placed, core %.3f x %.3f um, die %.3f x %.3f um (%.1f um2)" \
    $placed_area $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}]]
