# Banks off the clock before the tree

# The tree builder gives macros a tree of their own, which clocks the banks well ahead of the
# flops beside them. Their clock pins are disconnected here and hung on the built tree afterwards.
set ::bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend ::bank_clock_pins [list $pin [$pin getNet]]
    $pin disconnect
}
puts "Bank clock pins taken off the clock: [llength $::bank_clock_pins]"
