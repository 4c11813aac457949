# Cut one scan link of a database, for the probe of the scan shift check
# The first scan flop by name loses its scan input. The cut database and its netlist are written to
# SCAN_CUT_DIR, with the flop's name in cut.txt.
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out_dir $::env(SCAN_CUT_DIR)
file mkdir $out_dir
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set si [$inst findITerm SI]
        if {$si ne "NULL" && [$si getNet] ne "NULL"} { lappend flops [list [$inst getName] $si] }
    }
}
if {![llength $flops]} {
    puts "scan-cut: FAIL no scan flop with a scan input in $::env(SCAN_DB)"
    exit 1
}
lassign [lindex [lsort -index 0 $flops] 0] name si
set net [[$si getNet] getName]
$si disconnect
set channel [open $out_dir/cut.txt w]
puts $channel "$name SI $net"
close $channel
puts "scan-cut: cut $name/SI from net $net"
write_db $out_dir/cut.odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/netlist.v
