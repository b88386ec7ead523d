source flow/settings.tcl
read_db $build/2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# every flop becomes its scan twin
# SDFH has two pins more than DFFHQN, so each flop is made anew under its own name with its
# connections and fence, and its scan enable joins scan_en. Scan inputs stay open until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections { [$flop findITerm $pin] connect $net }
    [$flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} { $group addInst $flop }
    incr swapped
}
puts "scan swap: $swapped flops"

foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { error "scan swap: [$inst getName] has no scan twin" }
}

global_connect
write_db $build/3_scan_swap.odb
write_def $build/3_scan_swap.def
