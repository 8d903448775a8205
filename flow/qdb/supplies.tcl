# cells added by placement and repair join the supplies at once; the flow itself connects them only in its
# final report, and on the placed top 9,442 supply pins were on no net (run place3). The tiles' supply pins
# are already on VDD_SE, which global_connect leaves as they are.
global_connect
