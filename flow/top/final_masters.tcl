# ============================================================================
# final_masters.tcl  --  the top's final database on the routed bank's LEF
# ============================================================================

# The top is placed and routed on the bank's abstract after its clock tree,
# whose obstructions the flow widens to the whole outline, and its database
# keeps that master. Sign-off compares the bank's master in the layout with
# the routed bank's LEF, which the ECO reads in ADDITIONAL_LEFS. The final
# database is therefore read again from the final DEF on the LEFs of the
# ECO run. The routed obstructions lie inside the widened ones, so the
# routing stays legal. (odb::dbBox_destroy leaves a master's obstructions in
# place, so they can't be edited in the database itself.)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

set block  [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr placed
  }
}
if {$placed == 0} {
  utl::error FLW 991 "no macro in $::env(RESULTS_DIR)/6_final.def"
}
write_db $::env(RESULTS_DIR)/6_final_masters.odb
utl::info FLW 992 "6_final.odb read again from 6_final.def, $placed macros on [join $::env(ADDITIONAL_LEFS) {, }]"
