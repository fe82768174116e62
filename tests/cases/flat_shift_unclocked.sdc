# ============================================================================
# flat_shift_unclocked.sdc
# Failure case of the flat timing check (make targets-fails): read after
# the shift constraints, it holds one top register's clock pin at 0, so
# that register's D pin is unconstrained and is not a walk register's.
# The check must report constraint issues and a miss.
# ============================================================================

set_case_analysis 0 [get_pins {u_ingress0.capture_flit_q[80]$_DFF_P_/CLK}]
