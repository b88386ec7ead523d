source flow/settings.tcl

set database $::env(CHECK_DATABASE)
if {![file exists $database]} { error "no database $database" }
read_db $database
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_NETLIST)
