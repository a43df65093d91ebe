# the placement stage's checks on a database given by CHECK_DB
source flow/setup.tcl
read_db $::env(CHECK_DB)
read_constraints
check_macros
check_supplies
check_unconstrained
puts "placed_checks: PASS"
