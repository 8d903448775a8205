qdb place6 and place7: idle registered, setup repair in the place stage, clamp enable trees
==========================================================================================

Placements of ``qdb`` with ``make qdb-place NUM_CORES=8`` and the tile views of final10. From place6 on, the
place stage repairs setup after detailed placement (``flow/qdb/post_detail_place.tcl``:
``repair_timing -setup -skip_pin_swap``, ``detailed_placement``), so the figures below are the flow's own.
Slack is at SS with ideal clocks and placement parasitics, read again on ``3_place.odb`` in a session with
the slow corner only; hold at FF the same way.

Changes
-------

========  ===================================================================================================
Run       Change
========  ===================================================================================================
place6    ``idle`` is a register, loaded each cycle from every unit's empty flag, the clamped tile reports and
          no ``rast_`` handshake (commit ``fff40ec``, review row P-4). This cuts the loop through each tile's
          isolation flop. Setup repair in the place stage with pin swaps off: the place stage drops
          ``SKIP_PIN_SWAP``, and a pin swap on a clamp stopped the first attempt (ODB-0373).
place7    Each tile's AND-clamp enable gets a root buffer and eight group buffers in the clamp fence, held
          ``dont_touch`` (``flow/qdb/clamp_enables.tcl``, commit ``53ec2b5``).
========  ===================================================================================================

Results
-------

==============================  ==============  ==============
Figure                          place6          place7
==============================  ==============  ==============
Setup slack before repair, SS   -804.2 ps       -291.9 ps
Setup slack after repair, SS    -310.4 ps       -28.9 ps
TNS after repair, SS            not read        -28.9 ps
Hold slack, FF                  not read        -8.5 ps
Standard cells                  not read        30,431
Cell area                       not read        4,130.0 um2
SLVT share                      not read        6.4% (1,956)
==============================  ==============  ==============

Diagnosis
---------

In place6 the worst path ran from ``g_clamp[6].u_iso_hold`` through the clamp-enable gate and six buffers to
the 305 AND clamps of tile 6 and out on ``disp_data[1789]`` (861.4 ps against 551 ps). Repair had strung the
enable's buffers out to x = 264 um and back, 200 um west of the tile. The clamps stand in an exclusive fence,
so the buffers that repair adds land outside it. ``clamp_enables.tcl`` builds the enable tree after global
placement, inside the fence: a BUFx12f at the middle and a BUFx6f over each eighth of the clamps along the
tile. On place6's database alone, before any new repair, it moved the worst slack from -310.4 ps to
-169.2 ps (``disp_data`` left the list).

place7's worst path is ``g_clamp[7].u_iso_hold`` through tile 7's ``t_idle`` clamp to ``idle``, 450 um west:
-28.9 ps, the only failing endpoint.

::

  idle$_DFF_P_/D (SDFHx1_ASAP7_75t_L)                       1113.25 1142.16  -28.91 (VIOLATED)
  u_picker.predicted[1][63]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1112.87 1110.98    1.89 (MET)
  scan_out[5] (output)                                       788.20  785.42    2.78 (MET)
  u_scoreboard.u_sram_issue.u_regfile/raddr_in[4]            1091.00 1086.86    4.14 (MET)

Not met or not checked
----------------------

- The dont_touch enable buffers are skipped by ``global_connect`` in the place stage: their supply pins are
  joined after the clock tree (``flow/qdb/post_cts.tcl``), not in ``3_place.odb``.
- Global routing was not probed on place7; the route stage reads it.
