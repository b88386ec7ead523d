source flow/settings.tcl
read_db $build/6_place_detail.odb
source flow/timing.tcl
estimate_parasitics -placement

# The platform gives M8 and M9 no resistance, so the drop analysis stops without these values.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# memories at the power that the limits give, since their views carry none
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x64 { set_pdnsim_inst_power -inst [$inst getName] -power 1.2e-3 }
        fakeregfile_64x64 { set_pdnsim_inst_power -inst [$inst getName] -power 0.8e-3 }
    }
}

# fed over the M9 straps, which are the block's supply pins
report_power > $build/reports/ir_power.txt
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $build/reports/ir_$net.csv
}
