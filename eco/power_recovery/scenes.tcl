# the shift constraints of release 1.2, with the memory gates' clocks
set shift_constraints eco/power_recovery/pdnp_shift.sdc
source flow/scenes.tcl
