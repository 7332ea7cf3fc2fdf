read_db $::env(MSQ_ODB)

# CUT RESISTANCE
# The technology LEF gives the cuts no resistance, and the database holds whatever the flow's set_layer_rc left in it.
# Every cut gets the platform's value in ohms, as in sign-off's own extraction. This session writes no database.
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION
# The rules file has one set of patterns, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(MSQ_SPEF)
