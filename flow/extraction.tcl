# extraction rules
# The rules carry no via resistance, so each cut layer takes the platform's value per cut. The
# kit has a single set of rules, so the one SPEF serves both corners.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
