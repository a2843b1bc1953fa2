# 1.2 GHz grade settings by stage

# Placement, clock trees and routing
# Setup repair goes on where the trial placement's stopped early, with 194
# ends missing by up to 112 ps (runs/grade_1200.rst).
set setup_effort high
