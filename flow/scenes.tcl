# both modes at both corners
read_sdc -mode func $constraints
read_sdc -mode shift $shift_constraints
foreach mode {func shift} {
    foreach corner {SS FF} { define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner) }
}
source $platform/setRC.tcl
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
