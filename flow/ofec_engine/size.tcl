# Engine outline from the synthesized area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# Cell and macro area
# Flops are counted as the scan flops that replace them, and each scan segment adds a lockup latch.
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set lockup [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match DFFHQN* [$master getName]]} {
        set cell_area [expr {$cell_area + double([$scan_flop getWidth]) * [$scan_flop getHeight] / $dbu / $dbu}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set cell_area [expr {$cell_area + 16 * double([$lockup getWidth]) * [$lockup getHeight] / $dbu / $dbu}]

# Core size
# Taps are one site wide at every row end and every 25 um, which the second pass counts.
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set tap_total 0.0
for {set pass 0} {$pass < 2} {incr pass} {
    set core_area [expr {($::env(ENGINE_GROWTH) * $cell_area + $tap_total + $macro_area) / ($::env(ENGINE_UTILIZATION) / 100.0)}]
    set height [expr {sqrt($core_area / $::env(ENGINE_ASPECT))}]
    set width [expr {$core_area / $height}]
    set rows [expr {int(ceil($height / $row_height / 2.0)) * 2}]
    set tap_total [expr {$rows * (2 + ceil($width / 25.0)) * $tap_area}]
}
set height [expr {$rows * $row_height}]
set width [expr {ceil($width / $site_width) * $site_width}]

# Die margin
# Two rows at the bottom and top and a few sites at the sides keep the pins clear of the rows.
set margin_y [expr {2 * $row_height}]
set margin_x [expr {20 * $site_width}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]
puts [format "Engine sizing: cells %.1f um2 with scan, macros %.1f um2, taps %.1f um2, core %.3f x %.3f um" \
    $cell_area $macro_area $tap_total $width $height]
