# ----------------------------------------------------------------
# top_settings_core_at_die.tcl : top rows starting on the die's edges
# ----------------------------------------------------------------
source flow/top_settings.tcl

set row_inset               0.0
