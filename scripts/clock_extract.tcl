# SLOW-CORNER PARASITICS
# Sign-off scales the capacitance of the nominal extraction by 1.12 at the slow corner, and the
# flow's 6_final.spef is nominal. adjust_rc scales from the factor of its last call, so the
# extraction runs in a session of its own: with another corner extracted first in the same
# session, a second extraction came out at the ratio of the two factors.
foreach name {EXTRACT_DB EXTRACT_SPEF} {
  if { ![info exists ::env($name)] } {
    utl::error FLW 521 "$name is not set."
  }
}
read_db $::env(EXTRACT_DB)

foreach { layer ohms } { Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2 } {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(EXTRACT_SPEF).new
file rename -force $::env(EXTRACT_SPEF).new $::env(EXTRACT_SPEF)
