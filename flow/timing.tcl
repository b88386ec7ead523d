# functional constraints with the scan ports left free, so that shift paths and the scan enable tree are repaired too
read_sdc $constraints
unset_case_analysis [get_ports {scan_en scan_in[*]}]
source $platform/setRC.tcl
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
