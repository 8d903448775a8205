Netlist simulations and flat timing on placed netlists
======================================================

The first runs of ``make iso-sim``, ``scan-sim``, ``xprop-sim`` and ``flat-timing``, before the final
netlists existed, moved here from the Netlist simulations document. The final runs are in
``runs/sims-*.log``.

Runs
----

The final netlists do not exist yet. The runs below used the synthesised netlists and netlists written by
``make sim-netlists`` from the placed databases: the top's ``3_4_place_resized.odb`` (chains stitched, repaired,
not legalised) and the tile's ``3_place.odb``, with the stitch records of the same runs. No SPEF existed, so
flat timing ran without parasitics and with ideal clocks.

==========================================  ============================  =============================================
Run                                         Netlists                      Result
==========================================  ============================  =============================================
``xprop-sim`` cell models                   generated models              ``CELLS PASS``, 16 checks
``xprop-sim``                               synthesised pair              ``XPROP PASS``, 489 edges checked
``xprop-sim``                               placed pair                   ``XPROP PASS``, 489 edges checked
``iso-sim``                                 synthesised pair              ``ISO PASS``
``iso-sim``                                 placed top, placed tile       ``ISO PASS``
``scan-sim``                                placed top, placed tile       ``SCAN PASS``, 70 of 70 chains, 911 shifts
``scan-sim``                                synthesised top, placed tile  ``SCAN FAIL``: 6 top chains not stitched
``flat-timing``                             placed pair                   see the table below
``iso-sim``, commit ``6d020d6``             place5 top, final10 tile      ``ISO PASS`` (runs/sims-iso.log)
``scan-sim``, commit ``6d020d6``            place5 top, final10 tile      ``SCAN PASS``, 70 of 70 chains, 911 shifts,
                                                                          top 4,592 flip-flops (runs/sims-scan.log)
==========================================  ============================  =============================================

The isolation run on the placed pair printed:

::

   cycle 756: iso_active 1, STATUS 00000003
   cycle 756: 1 of 2210 top output bits and 553 of 4455 top registers not yet written
   cycle 756: tile outputs forced unknown
   cycle 862: rst_n pulsed while forced
   cycle 1217: 400 cycles forced; no top output or register gone unknown (1 and 532 never written)
   cycle 1307: iso_active 0, STATUS 00000000
   801 quads accepted, 801 dispatched once each, 101 retires in visit order, 1793 cycles
   ISO PASS

The output bit that was never written is ``scan_out[3]``, the end of a top chain on a data flip-flop without
reset. The scan run gave lengths 743, 743, 743, 742, 742, 742 for the top's chains (the first three inverting)
and 847 (seven chains, inverting) and 846 for each tile's, every one first known after exactly its length, with
4,455 and 6,775 flip-flops on the levels' chains. Run times on one core: ``iso-sim`` 4 minutes, ``scan-sim``
5 minutes, ``xprop-sim`` 1 minute for each pair.

Flat timing on the placed pair
------------------------------

Worst slack in ps, without parasitics and with ideal clocks, from ``build/sims/timing/summary.txt``. The flat
view and the top with the tile's Liberty agree at every mode and corner; the worst paths are in the top.

=====  ======  ===========  ==========  ===========  ==========  ===============  ==============
Mode   Corner  Flat setup   Flat hold   Tile setup   Tile hold   Into tiles s/h   Out of tiles s/h
=====  ======  ===========  ==========  ===========  ==========  ===============  ==============
func   SS      -198.0       4.4         204.1        24.4        463.2 / 22.6     637.3 / 268.0
func   TT      134.4        -1.0        299.1        19.0        483.4 / 11.5     776.8 / 185.0
func   FF      239.4        -14.6       361.0        12.2        503.6 / 6.7      863.5 / 136.2
shift  SS      6309.2       4.4         5866.2       24.4        6826.6 / 22.6    6741.5 / 98.9
shift  TT      6488.4       -1.0        5896.1       19.0        6869.4 / 11.5    6810.5 / 67.8
shift  FF      6593.4       -14.6       5913.3       12.2        6892.2 / 6.7     6848.6 / 48.8
=====  ======  ===========  ==========  ===========  ==========  ===============  ==============

``flat-timing`` fails on these netlists. The setup miss at SS is in the top (``u_merge.head_valid[2]`` to
``u_merge.error_count[5]``); the hold miss at FF is the register file's 50 ps hold on ``wdata_in`` from
``u_scoreboard.open_sealed``. The top's database was not legalised nor hold-repaired, so these figures are the
top's work in progress, not a result. Every path across a tile boundary meets with margin.

In shift mode OpenSTA passes no edge through an ASAP7 ICG whose SE is held at 1, so with the SDC's case analysis
on ``scan_en`` every register behind a clock gate, and the tiles whole, were unclocked and no path crossed a tile.
The script therefore leaves ``scan_en`` free in shift, with its own paths false (it is static in that mode); D
paths are then timed at 10 ns as well as the SI paths. The crossing lines print ``NO PATH``, which fails the
target, if the tiles are unclocked again.

