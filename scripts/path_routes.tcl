# Routed length per layer of the nets that scripts/path_compare.tcl listed,
# from the global routes of 7_1_groute.odb or the wires of 7_route.odb.
#   PC_ODB=<odb> PC_ROUTE=global|detailed PC_OUT=<folder of path_compare.tcl> openroad -exit scripts/path_routes.tcl
read_db $::env(PC_ODB)
# The global routes are read back with the routing layers
if {$::env(PC_ROUTE) eq "global"} {
    set ::flow_corners {ss SS}
    source $::env(PTW_ROOT)/flow/load.tcl
    if {![grt::have_routes]} {
        error "$::env(PC_ODB) holds no global routes"
    }
}
set out $::env(PC_OUT)
set route $::env(PC_ROUTE)

# The timer takes bus bits unescaped
set channel [open $out/nets.txt]
set nets {}
foreach name [split [string trim [read $channel]] \n] {
    lappend nets [string map {\\[ [ \\] ]} $name]
}
close $channel

if {$route eq "global"} {
    report_wire_length -net $nets -global_route -verbose -file $out/groute_length.txt
} else {
    report_wire_length -net $nets -detailed_route -verbose -file $out/droute_length.txt
}
