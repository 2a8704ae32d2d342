# Spare check on a case

source flow/common/platform.tcl
source flow/common/spares.tcl

# Read the case and check its spares against the count it was made with
read_platform_views
read_def $::env(SPARES_DEF)
check_spares $::env(SPARES_MADE)
