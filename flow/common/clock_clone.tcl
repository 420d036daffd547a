# A second clock buffer beside a leaf: the same cell on the leaf's own input net, which takes the
# given sinks at their centroid. Both halves keep the same number of stages, where a buffer below
# the leaf clocked its half one stage later (the top's first ECO put 13 port registers of the
# strips up to 60.5 ps after the port mean so).
proc clone_clock_leaf {leaf_name pins name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set leaf [$block findInst $leaf_name]
    set input_net [[$leaf findITerm A] getNet]
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set clone [odb::dbInst_create $block [$leaf getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$clone findITerm A] connect $input_net
    [$clone findITerm Y] connect $net
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $net
    }
    $clone setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    $clone setPlacementStatus PLACED
    return $clone
}
