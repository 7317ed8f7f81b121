# ----------------------------------------------------------------
# constraints_only.tcl : constraint checks on a saved database
# ----------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/check_constraints.tcl
