# Floorplan figures of shingle8 for the plan check: the outline fixed at its
# first floorplan
set plan_die {0 0 2592 2888}
set plan_core {360.48 593.46 2231.52 2294.46}
