# The quadrant's own shift mode, judged at a transition limit of 20 ps, which scan_en's tree does not
# meet: the report must fail on the transition.
# level: xbar_quadrant
# limit: 20
# expect: transition
source constraints/xbar_quadrant/shift.sdc
