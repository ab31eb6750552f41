# Stepping D's macro placement: the shared script places the macros, cuts the rows and sets the
# shared keep-outs, and this script then keeps cells off the two corners where the spine opens into
# band U.
source flow/macro_place.tcl

# KEEP-OUTS AT THE SPINE'S MOUTH
# The spine between lanes 1 and 2 of buffer 1 opens north into band U. Every net between the
# spine and band U east or west of it turns at one of the two corners of that mouth, over the pin
# edge of buffer 1's macros, whose pins face north. With cells placed up to the macros' halo there,
# the global routes kept their overflow at both corners, and the detailed route of stepping D
# stalled near 500 violations, 550 of 590 of them within 100 um of the north-west corner of
# u_bank_1_2. Each corner gets a square of MOUTH_KEEPOUT on the spine side and a band of twice
# that width and the same height on band U's side, so that the corner's tracks carry wires
# rather than cell pins.
set keepout $::env(MOUTH_KEEPOUT)
set west [find_macro u_bank_1_1.u_ram]
set east [find_macro u_bank_1_2.u_ram]
set west_x [expr { double([[$west getBBox] xMax]) / $dbu }]
set east_x [expr { double([[$east getBBox] xMin]) / $dbu }]
set mouth_y [expr { double([[$east getBBox] yMax]) / $dbu }]
if { $mouth_y != double([[$west getBBox] yMax]) / $dbu || $east_x - $west_x < 4 * $keepout } {
  utl::error FLW 104 "The spine's mouth is not where stepping D's keep-outs expect it."
}
foreach region [list \
    [list [expr { $west_x - $keepout }] $mouth_y [expr { $west_x + $keepout }] [expr { $mouth_y + $keepout }]] \
    [list $west_x [expr { $mouth_y - $keepout }] [expr { $west_x + $keepout }] $mouth_y] \
    [list [expr { $east_x - $keepout }] $mouth_y [expr { $east_x + $keepout }] [expr { $mouth_y + $keepout }]] \
    [list [expr { $east_x - $keepout }] [expr { $mouth_y - $keepout }] $east_x $mouth_y]] {
  create_blockage -region $region
  utl::report [format "Keep-out at the spine's mouth: %.1f %.1f %.1f %.1f" {*}$region]
}

write_db $::env(RESULTS_DIR)/2_2_floorplan_macro.odb
