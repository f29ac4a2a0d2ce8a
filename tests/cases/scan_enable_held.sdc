# The quadrant's shift mode with scan_en held high by case analysis, as sign-off's shift mode had it
# before: no path from scan_en is timed, and the report must fail.
# level: xbar_quadrant
# expect: no timed setup path from scan_en
source constraints/xbar_quadrant/shift.sdc
set_case_analysis 1 [get_ports scan_en]
