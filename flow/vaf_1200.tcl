# 1.2 GHz grade settings by stage

# Placement, clock trees and routing
# Setup repair goes on where the trial placement's stopped early, with 194
# ends missing by up to 112 ps (runs/grade_1200.rst).
set setup_effort high

# Hold repair margins by stage, from the grade's own correlation (run
# correlation-5 on g1200-5 against signoff-19). At FF, where hold binds, the
# global routes read up to 7.2 ps and the extracted wires up to 4.2 ps above the
# sign-off near each stage's worst. At SS the worst endpoints keep over 20 ps.
set route_hold_margin 8.0
set eco_hold_margin 5.0
