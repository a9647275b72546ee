# Releases 2.2 and 2.3: netlist change on the routed release 2.1 top
source flow/eco/connect.tcl

set base $::env(ECO_BASE)
set build $::env(ECO_BUILD)
file mkdir $build/eco

read_db $base/final/hiu_top.odb
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

lassign [eco_connect $::env(ECO_CHANGES) eco_] nets cells tapped
puts "ECO: [llength $cells] spare cells used, [llength $nets] nets changed, [llength $tapped] of them tapped"
if {[llength [$block getInsts]] != $cells_before} {
    error "ECO: the edit added or removed cells"
}

set file [open $build/eco/nets.txt w]
foreach net [lsort $nets] { puts $file $net }
close $file
set file [open $build/eco/taps.txt w]
foreach net [lsort $tapped] { puts $file $net }
close $file
eco_write_used $build/eco/used.txt $cells

write_db $build/1_edit.odb
write_def $build/1_edit.def
