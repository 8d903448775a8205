# expect: complete:
# the walker no longer holds a visit that the admit stage may rejoin in the same cycle
s/^  FAULT_REJOIN_HOLD: false;/  FAULT_REJOIN_HOLD: true;/
