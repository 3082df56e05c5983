# Constraint check on a stage database
source flow/common.tcl

load_stage $::env(TEST_STAGE)
read_sdc $::env(TEST_SDC)
check_constraints
