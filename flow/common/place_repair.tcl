# SETUP REPAIR AT PLACEMENT
# Setup is repaired on the placed cells, so that placement is judged by the slack it leaves. Hold waits for
# the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
