# Scan flops in place of the core-domain flops, with scan_en on every SE pin

set block [ord::get_db_block]
set db [ord::get_db]

# The port that clocks an instance, found through clock gates, buffers and inverters.
proc clock_port {inst} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set pin ""
        foreach name {CLK A} {
            set pin [$inst findITerm $name]
            if {$pin ne "NULL" && $pin ne ""} break
        }
        if {$pin eq "" || $pin eq "NULL"} { return "" }
        set net [$pin getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
    }
    return ""
}

set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} continue
    if {[clock_port $inst] ne "core_clk"} continue

    set scan_master [$db findMaster SDFH$drive$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "Scan flops swapped in: $swapped"
