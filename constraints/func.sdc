# MODE
# Functional mode: scan shift is off and every reset passes through its synchronizer.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set scan_held 1

source [file join [file dirname [file normalize [info script]]] dmt_tx.sdc]
unset scan_held
