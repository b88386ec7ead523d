source constraints/pdnp_func.sdc
# a constraint on a port that the design does not have
set_false_path -hold -from [get_ports smp_strobe]
