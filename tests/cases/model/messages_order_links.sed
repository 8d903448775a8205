# expect: order:
# the first plan's order links in place of the order fifo: a rejoin moves the tail, so the next open overwrites
# the rejoined visit's link and the visit after it is lost
s/^  FAULT_LINKS: false;/  FAULT_LINKS: true;/
