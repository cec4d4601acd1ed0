# target: config
# expect: settings
s/^export FLOORPLAN_UTILIZATION = .*/export FLOORPLAN_UTILIZATION = 55/
