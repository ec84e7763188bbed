# sunfish_trk ECO on its clock tree database

set standing [eco_lock_standing]
source $eco_script

# New cells join the grid like the rest; the SRAMs' supply pins keep their nets
global_connect
detailed_placement
eco_release $standing

repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose

# Repair's buffers on the reset nets
report_reset_buffers eco
