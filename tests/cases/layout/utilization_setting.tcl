# script: scripts/check_floorplan.tcl
# fails: utilization

# a flow setting that the placed design does not meet
set utilization 0.60
