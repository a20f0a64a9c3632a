# ==============================================================================
# top_pdn.tcl : top power grid, M1 to M8
# ==============================================================================

source $::env(FLOW_SCRIPTS)/floorplan_plan.tcl

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Rails and M5 feed the top's own rows. M6 is sparse, since the east-west
# buses over the macro row need most of its tracks. M7 and M8 cross the whole
# die, lanes included, and the supply pins are the M8 straps.
define_pdn_grid -name top -voltage_domains CORE -pins M8

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 21.6 -offset 2.0

# The last strap of that pitch falls past the core's north edge, and the
# strips' cells near it dropped 9.6% on VSS, fed down 20 um of M5 from the
# strap below (run top_signoff_02). One more pair runs along the two rows
# above the SRAMs, just clear of their grid's halo.
set block [ord::get_db_block]
set core_height [expr {double([[$block getCoreArea] dy]) / [$block getDbUnitsPerMicron]}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $core_height -number_of_straps 1 \
    -offset [expr {$core_height - 0.71}]

# Three VSS and VDD pairs stand in every free two thirds of the M7 period,
# 1.9 um apart. A single pair left 7 SRAMs without an M7 strap across their
# own M6 straps (run top_pdn_01).
foreach shift {-1.9 0.0 1.9} {
    add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.456 -pitch [plan m7_period] \
        -offset [expr {[plan m7_strap_offset] + $shift}]
}

# Three M8 pairs over the macro row keep the M7 runs down to the SRAMs short.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 4.0

# The vias between M6 and M7 would stand 34 nm apart by default, under the
# 45 nm that the rule deck asks for.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}

# ------------------------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------------------------

# The macros' supply pins are M4 bars across their width. M5 straps over each
# macro join them to M6 straps of the macro's own, which reach the M7 straps
# above. The core grid's straps stop at the macro's halo, and M5 runs
# parallel to M7, so without M6 here 26 of the 32 macros were cut off.
# The M6 straps run out to the halo's edge, so that every macro has an M7
# strap of each net across them wherever it stands against the reservation.
# Above and below the macro the halo is that of the rows, which come up to
# it in the select band and in the two rows under the north edge.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.0 0.54 1.0 0.54}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 7.2 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------

# Each lane's M6 supply pins meet the M7 straps that cross it.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells redshank_lane -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
