source flow/settings.tcl
read_db $::env(PR_START).odb

set block [ord::get_db_block]

# fillers out, every start cell locked
set fillers 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
set file [open $build/start_status.txt w]
set start_cells 0
foreach inst [$block getInsts] {
    puts $file "[$inst getName] [$inst getPlacementStatus]"
    $inst setPlacementStatus LOCKED
    incr start_cells
}
close $file
puts "pr prep: $fillers fillers removed, $start_cells start cells locked"

write_db $build/16_pr_prep.odb
