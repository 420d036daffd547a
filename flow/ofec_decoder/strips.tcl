# Top registers and clock gates moved into the strips after global placement
# The clock plan has one branch for each strip, so every register of the top must sit in one
# of them. The placer draws the TAP and the BIST controller towards the engines' BIST pins in
# the middle of the left margin. A soft blockage over the margin made it diverge, so the strays
# are moved into their strip and held there while the rest of the logic is placed again.

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set lowest [$core yMax]
set highest [$core yMin]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "ofec_engine" } {
    set lowest [expr { min($lowest, [[$inst getBBox] yMin]) }]
    set highest [expr { max($highest, [[$inst getBBox] yMax]) }]
  }
}

set bottom_middle [expr { [$core yMin] + (($lowest - [$core yMin]) / 2 / $row_height) * $row_height }]
set top_middle [expr { $highest + (([$core yMax] - $highest) / 2 / $row_height) * $row_height }]

# The output stage and the ring tail belong to the top strip, every other register to the bottom.
set moved {}
foreach register [all_registers -cells] {
  set inst [sta::sta_to_db_inst $register]
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  lassign [$inst getOrigin] x y
  if { [string match {u_output_stage.*} $name] || [string match {ring_out_*} $name] } {
    set strip_y $top_middle
    set stray [expr { $y < $highest }]
  } else {
    set strip_y $bottom_middle
    set stray [expr { $y >= $lowest }]
  }
  if { $stray } {
    $inst setLocation $x $strip_y
    $inst setPlacementStatus FIRM
    lappend moved $inst
  }
}

# Clock gates follow the registers that they clock.
set middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set loads_y {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [$iterm getInst] != $inst } {
      lappend loads_y [lindex [[$iterm getInst] getOrigin] 1]
    }
  }
  lassign [$inst getOrigin] x y
  set load_y [expr { [tcl::mathop::+ {*}$loads_y] / [llength $loads_y] }]
  set strip_y [expr { $load_y < $middle ? $bottom_middle : $top_middle }]
  if { ($strip_y == $bottom_middle && $y >= $lowest) || ($strip_y == $top_middle && $y < $highest) } {
    $inst setLocation $x $strip_y
    $inst setPlacementStatus FIRM
    lappend moved $inst
  }
}
puts "Moved [llength $moved] registers and clock gates into the strips"

# Tie cells follow their registers
# Each register's unused set or reset pin has a tie cell of its own beside the register, which the
# move above would leave up to 300 um away (0.81 ns of slew on the TAP's set pins in route-t1).
set ties 0
foreach inst $moved {
  lassign [$inst getOrigin] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2 } {
      continue
    }
    foreach other [$net getITerms] {
      set tie [$other getInst]
      if { $tie != $inst && [string match TIE* [[$tie getMaster] getName]] } {
        $tie setLocation $x $y
        incr ties
      }
    }
  }
}
puts "Moved $ties tie cells with their registers"

# BIST controller logic
# The controller picks one engine's result through a mux whose inputs lie along the column. Left to
# the placer, the mux and the result decode spread up the margin, so the select went up the column
# and the result came back down (88 ps over at sign-off in route-t1). The fan-in cones of its
# registers go into the bottom strip, and each engine's result then comes down once.
set cone {}
set pending {}
foreach inst [$block getInsts] {
  if { [string match u_bist_control.* [$inst getName]] && [[$inst getMaster] isSequential] } {
    set data [$inst findITerm D]
    if { $data ne "NULL" } { lappend pending $data }
  }
}
while { [llength $pending] } {
  set pending [lassign $pending iterm]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    continue
  }
  foreach driver [$net getITerms] {
    if { ![$driver isOutputSignal] } {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isSequential] || [string match TIE* [$master getName]]
         || [dict exists $cone $inst] } {
      continue
    }
    dict set cone $inst 1
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] } { lappend pending $input }
    }
  }
}
set bist_cells 0
foreach inst [dict keys $cone] {
  lassign [$inst getOrigin] x y
  if { $y >= $lowest } {
    $inst setLocation $x $bottom_middle
    $inst setPlacementStatus FIRM
    lappend moved $inst
    incr bist_cells
  }
}
puts "Moved $bist_cells of [dict size $cone] cells in the BIST controller's fan-in cones into the bottom strip"

if { [llength $moved] > 0 } {
  global_placement -incremental -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
  foreach inst $moved {
    $inst setPlacementStatus PLACED
  }
}
