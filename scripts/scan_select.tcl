# Proof that scan inputs are sampled only while scan_en is high

set odb $::env(SCAN_SELECT_ODB)
if {![file exists $odb]} {
    puts "FAIL scan_select: $odb does not exist"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    puts "FAIL scan_select: $message"
    incr ::failures
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc is_buffer {master} {
    return [regexp {^(BUF|HB)[^_]*_ASAP7} [$master getName]]
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}
if {[llength $scan_flops] == 0} {
    fail "no scan flops in $odb"
}

# Negative test: one SE pin on its flop's D net
if {[info exists ::env(SCAN_SELECT_BREAK)] && $::env(SCAN_SELECT_BREAK)} {
    set victim [lindex $scan_flops 0]
    set enable [$victim findITerm SE]
    $enable disconnect
    $enable connect [[$victim findITerm D] getNet]
    puts "Broken input: SE of [$victim getName] now on its D net"
}

# Scan enables
# Only buffers may stand between scan_en and an SE pin, so SE is low wherever scan_en is.
set checked 0
foreach inst $scan_flops {
    set net [[$inst findITerm SE] getNet]
    set source ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set source [$bterm getName] }
        }
        if {$source ne ""} break
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer [[$driver getInst] getMaster]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$source ne "scan_en"} {
        fail "SE of [$inst getName] is not driven from scan_en through buffers"
    }
    incr checked
}

# Scan inputs
# A level's scan_in ports may reach SI pins and the engines' scan_in pins, through buffers only.
set sinks 0
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[is_buffer $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {([string match SDF* [$master getName]] && $pin eq "SI") ||
                      ([$master isBlock] && [string match scan_in* $pin])} {
                incr sinks
            } else {
                fail "[$bterm getName] reaches [$inst getName]/$pin, which is not a scan input"
            }
        }
    }
}

# Scan outputs
# A level's scan_out ports may be driven, through buffers, by scan flops and lockup latches only.
set ends 0
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set net [$bterm getNet]
    set source ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set master [[$driver getInst] getMaster]
        if {![is_buffer $master]} {
            set source $driver
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$source eq "" || !([string match SDF* [$master getName]] || [string match scan_lockup_* [[$source getInst] getName]])} {
        fail "[$bterm getName] is not driven by a chain end"
    } else {
        incr ends
    }
}

if {$failures} {
    puts "FAIL scan_select: $failures faults in [file tail $odb]"
    exit 1
}
puts "PASS scan_select: $checked scan flops take SE from scan_en through buffers; the scan_in ports reach $sinks scan inputs and nothing else; $ends scan_out ports are driven by chain ends"
