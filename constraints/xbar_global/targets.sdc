# Repair targets of the layout, read last in both layout modes

# Revision A0 is built to the B0 ECO's limits with a margin, so that the ECO can meet them within its change
# budget with the floorplan and clock trees frozen (specification, Revisions): 10 ps of hold uncertainty,
# against A0's 6, and 70 ps of data transition, against A0's 100 and B0's 75. Sign-off judges A0 by
# clocks.sdc alone, in the mode constraints.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 70 [current_design]
