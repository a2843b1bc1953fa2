# 1.2 GHz grade settings by stage

# Floorplan
# The box is held at final-6's, so that both grades share one outline.
set die_box 174.15

# Placement, clock trees and routing
# Setup repair goes on where the trial placement's stopped early, with 194
# ends missing by up to 112 ps (runs/grade_1200.rst).
set setup_effort high
