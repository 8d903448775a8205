# added cells join the supplies at once, since the flow connects them only in its final report (place3); the
# tiles' supply pins stay on VDD_SE
global_connect
