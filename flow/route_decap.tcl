# ANTENNAS
# The kit has no antenna rules and no diode cell, so the repair rounds after routing have nothing to
# do, and each costs a full antenna check of the block. The check at the end of the stage still runs.
set ::env(SKIP_ANTENNA_REPAIR_POST_DRT) 1

# DECAP
# Decap goes in before detailed routing, so that the router sees its M1 and no wire has to move for it.
# The drop analysis needs resistance on M8 and M9 first.
source [file join $::env(VSE_FLOW) layer_rc.tcl]
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

set_pdnsim_net_voltage -net VDD -voltage $::env(VSE_SUPPLY_VOLTAGE)
analyze_power_grid -net VDD

# The kit gives no capacitance for its decap cells, so each counts by its number of fingers, and the
# target fills about 1% of the core in the rows with the most drop.
set decap_cells {}
set finger_area 0.0
foreach fingers {10 6 4 2 1} {
  set master [[ord::get_db] findMaster DECAPx${fingers}_ASAP7_75t_L]
  lappend decap_cells [$master getName] $fingers
  if {$fingers == 10} {
    set finger_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu / $fingers}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set target [expr {round(0.01 * $core_area / $finger_area)}]
insert_decap -target_cap $target -cells $decap_cells
global_connect

# V1 KEEPOUT
# Off-grid V1 cuts inside the cells get a keepout for the router (flow/v1_keepout.tcl), which
# flow/route_keepout_end.tcl takes out after the route.
source [file join $::env(VSE_FLOW) v1_keepout.tcl]
vse_v1_keepout_add $::env(VSE_V1_KEEPOUT_CELLS)
