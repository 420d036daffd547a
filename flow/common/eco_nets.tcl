# Nets that an ECO changed, and their parasitics, shared by the engine's and the top's ECO

# Pins of every signal net before the edits, by net name
proc net_pin_map {block} {
    set net_pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        dict set net_pins [$net getName] [lsort $pins]
    }
    return $net_pins
}

# Nets whose pins changed, or whose cells moved or changed master
proc changed_nets {block masters locations net_pins} {
    set changed {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set pins {}
        set moved 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set inst_name [$inst getName]
            lappend pins "$inst_name/[[$iterm getMTerm] getName]"
            if {![dict exists $masters $inst_name] || [dict get $masters $inst_name] ne [[$inst getMaster] getName]
                || [dict get $locations $inst_name] ne [$inst getLocation]} {
                set moved 1
            }
        }
        if {$moved || ![dict exists $net_pins $name] || [dict get $net_pins $name] ne [lsort $pins]} {
            lappend changed $net
        }
    }
    return $changed
}

# Parasitics of the edited design
# read_spef puts route-t6's wire back on a net whose pins the repairs changed. The top's first ECO
# so kept 13.9 fF on u_framing_status.core_hold[7]/QN after a slew buffer had taken its far load,
# timed the scan hold path to u_framing.error_count[4]/SI at +30.5 ps, and sign-off found -1.9 ps
# once it was routed again. Every changed net is estimated from placement after the read.
# SPEF is one file for both corners, or a list of the slow corner's and the fast corner's.
proc read_edited_parasitics {spef changed} {
    estimate_parasitics -placement
    read_spef -corner slow [lindex $spef 0]
    read_spef -corner fast [lindex $spef end]
    foreach net $changed {
        est::estimate_parasitic_net [get_nets [$net getName]]
    }
}
