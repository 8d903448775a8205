qdb_tile synth1: first synthesis and the queue depth
====================================================

Synthesis of ``qdb_tile`` at QDEPTH 12 with the settings of ``flow/qdb_tile/config.mk``: CORNER WC, LVT then
SLVT, no adder map, ``-noabc``, DFFHQx4 barred. Command: ``make qdb_tile-synth``.

::

   20418 3.03E+03 cells
    5935 1.73E+03   DFFHQNx1_ASAP7_75t_L
     217   56.949   ICGx1_ASAP7_75t_L
   Chip area for module '\qdb_tile': 3025.058400
     of which used for sequential elements: 1730.646000 (57.21%)

Every flip-flop is a DFFHQNx1 in LVT, so each has a scan twin, and the RTL's 217 clock gates are kept. SLVT
cells are 1,245 of 20,418 (6.1%) at synthesis.

The plan sets QDEPTH from this synthesis to come nearest 22,000 cells a tile. The same RTL was synthesised at
each allowed depth from 12 up, with only the package's QDEPTH changed (scratch builds under
``build/qdb_tile/qdepth``):

======  ======  ============  ===================
QDEPTH  Cells   Area (um2)    Against 22,000
======  ======  ============  ===================
12      20,418  3,025.1       -1,582 (-7.2%)
13      21,101  3,153.3       -899 (-4.1%)
14      21,177  3,275.6       -823 (-3.7%)
15      22,809  3,405.7       +809 (+3.7%)
16      24,062  3,568.5       +2,062 (+9.4%)
======  ======  ============  ===================

QDEPTH 15 comes nearest, by 14 cells over QDEPTH 14; the two are equally near within ABC's own scatter (the
step from 13 to 14 adds 76 cells and the step from 14 to 15 adds 1,632). The depth is the integrator's to set
in ``rtl/qdb_pkg.sv``; the layout runs that follow are at QDEPTH 12.
