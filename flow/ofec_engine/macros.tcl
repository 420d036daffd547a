# Banks in six mirrored pairs along the upstream edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks [$inst getName]
    }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 12} {
    error "expected 12 banks, found [llength $banks]"
}

# Pairs
# The left bank of a pair is mirrored so that both pin edges face the collar channel between them.
# Pairs stand back to back, which leaves all spare width to the six channels.
set bank_width [expr {double([[[$block findInst [lindex $banks 0]] getMaster] getWidth]) / $dbu}]
set channel [expr {floor(($core_width - 12 * $bank_width) / 6.0 / 0.054) * 0.054}]
set x $core_left
foreach {left right} $banks {
    place_macro -macro_name $left -location [list $x $core_bottom] -orientation MY
    set x [expr {$x + $bank_width + $channel}]
    place_macro -macro_name $right -location [list $x $core_bottom] -orientation R0
    set x [expr {$x + $bank_width}]
}
puts [format "Bank collar channels: %.3f um" $channel]

