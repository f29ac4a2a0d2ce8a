# Repair targets of the grade's layout, read last in both layout modes

# 70 ps of data transition, 5 ps inside the grade's 75, so that extraction at sign-off does not cross it. Hold
# is repaired to the grade's 10 ps of uncertainty with the settings' hold margin on top.
set_max_transition 70 [current_design]
