# Settings of the ECO stage's demonstration run

# Leave every hold repair before detailed routing out, so that the routed
# engine misses hold at FF and the ECO stage alone repairs it
set cts_hold_repair 0
set route_hold_repair 0
set route_hold_floor -1000.0
