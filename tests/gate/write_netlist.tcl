# Verilog netlist of a database, for gate-level simulation

read_db $::env(NETLIST_ODB)

# Verilog gives nets and instances one name space, while the database keeps them apart, so a net
# that shares its name with an instance is renamed here.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
    }
}
write_verilog $::env(NETLIST_OUT)
