# expect: drain:
# a visit in the walker's ring no longer follows the merge's writes to its slot after its count was read, so a
# completion counted after that read never makes the visit complete
s/^  FAULT_WALKER_FOLLOW: false;/  FAULT_WALKER_FOLLOW: true;/
