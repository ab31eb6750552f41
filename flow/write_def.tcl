read_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def

# The picture is drawn from the same LEFs as the layout.
set lefs [open $::env(RESULTS_DIR)/3_place.lefs w]
puts $lefs [join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] "\n"]
close $lefs
