# Net classes and routed length per layer of a routed database, for
# scripts/rc_compare.py.
#   RC_ODB=<7_route.odb> RC_OUT=<folder> openroad -exit scripts/rc_lengths.tcl
read_db $::env(RC_ODB)
file mkdir $::env(RC_OUT)

set out [open $::env(RC_OUT)/nets.csv w]
puts $out "net,type,ndr,pins"
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    puts $out [format "%s,%s,%s,%d" [$net getName] [$net getSigType] \
        [expr {$rule eq "NULL" ? "" : [$rule getName]}] [expr {[$net getITermCount] + [$net getBTermCount]}]]
}
close $out

report_wire_length -net * -detailed_route -verbose -file $::env(RC_OUT)/droute_length.csv
