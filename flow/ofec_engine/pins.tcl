# Engine pins by edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set centre [expr {($die_left + $die_right) / 2.0}]

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Window ports
# Inputs fan out from core_clk at the centre of the bottom edge, and every output sits straight above
# its input twin on the top edge, so the stacked engines connect by short vertical wires.
set left_side [concat win_in_valid [bus win_in_data 32] [lrange [bus win_in_count 17] 0 7]]
set right_side [concat win_in_sob [lrange [bus win_in_data 64] 32 end] [lrange [bus win_in_count 17] 8 end]]
set pitch [expr {floor(($centre - $die_left - 8.0) / [llength $right_side] / 0.048) * 0.048}]
place_pin -pin_name core_clk -layer M5 -location [list $centre $die_bottom] -pin_size {0.024 0.4} -force_to_die_boundary
foreach side [list $left_side $right_side] direction {-1 1} {
    set offset 1
    foreach name $side {
        set x [expr {$centre + $direction * $offset * $pitch}]
        regsub {^win_in} $name win_out twin
        place_pin -pin_name $name -layer M5 -location [list $x $die_bottom] -pin_size {0.024 0.4} -force_to_die_boundary
        place_pin -pin_name $twin -layer M5 -location [list $x $die_top] -pin_size {0.024 0.4} -force_to_die_boundary
        incr offset
    }
}

# Control, ring, BIST and scan ports
# They line the left edge above the banks, whose obstructions block M4 below.
set left_pins [concat core_rst_n bist_start bist_done bist_fail [bus bist_fail_bank 4] [bus bist_fail_addr 8] \
    ring_clk ring_rst_n ring_in_valid [bus ring_in_data 8] ring_out_valid [bus ring_out_data 8] test_mode scan_en]
for {set i 0} {$i < 16} {incr i} {
    lappend left_pins "scan_in\[$i\]" "scan_out\[$i\]"
}
set bank_height 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set bank_height [expr {max($bank_height, double([[$inst getMaster] getHeight]) / $dbu)}]
    }
}
set low [expr {double([[$block getCoreArea] yMin]) / $dbu + $bank_height + 2.0}]
set high [expr {$die_top - 2.0}]
set step [expr {floor(($high - $low) / [llength $left_pins] / 0.048) * 0.048}]
set y $high
foreach name $left_pins {
    place_pin -pin_name $name -layer M4 -location [list $die_left $y] -pin_size {0.4 0.024} -force_to_die_boundary
    set y [expr {$y - $step}]
}
