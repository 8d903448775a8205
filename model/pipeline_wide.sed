s/^  QUADS: 3;/  QUADS: 4;/
s/^  DRAIN_CHECK: true;/  DRAIN_CHECK: false;/
