qdb run 32: the top with the reset path, SRAM grid, corner-patch and early-register changes
==========================================================================================

A clean clone (``/var/cache/rel-c``) with a copy of run 31's build folder (``/var/cache/qdb-build-relc``), so
that tile final19 (runs/qdb_tile-final19.rst, SIGNOFF PASS) is reused: its stamps matched, only its views were
written again. ``make qdb-final NUM_CORES=8`` at ``c384321`` from synthesis (16:41), stopped during global
routing when the grid change came, then again from the floorplan at ``0cbcd82`` (17:29). At the end of the
route stage (19:10) the make was stopped and started again at ``ac7b7b7`` (with ``373b4d0`` and ``edf2366``),
so that its stage stamps read the current ``flow/qdb/frame.mk``; the routed hold stage started from its own
start. First layout of:

- ``c384321``: the iso_next gates take ``rst_n`` from its input buffer's net (Design review, row P-19);
- ``3c66b9d``: the SRAMs' own M7 straps and M5 straps every 1.35 um (row P-28);
- ``373b4d0``: corner patches only where the wire stays one legal rectangle, patches with a new marker taken
  back (row P-23);
- ``edf2366``: early port registers brought later in the skew stage; constraints read after the extraction
  there (row P-29).

RTL of ``33bf668``, as run 31.

Stages
------

Times of day, stage stamps: synthesis 16:41 (27,901 cells, 36,598.5 um2, as run 31), floorplan 17:29,
placement 17:59, tree 18:03, placed hold 18:08, route 19:10.

- Floorplan: pdngen inserted the 'srams' grid on both SRAMs; no PDN warning.
- Placement: ``reset path: _40910_/A from net7377 to the input buffer's net through an inverter, gate at
  (55.4, 116.4) um``; 4 gates in the iso_next cone, 1 pin moved, 1 inverter added. Setup +28.1 ps before
  repair, +42.7 ps after (ideal clocks; run 31: -51.8 and +3.4 ps).
- Tree stage: balance round 3, feeders' registers from 671.1 to 778.1 ps against a mean of 692.7 ps
  (``clkbuf_feeder_5``, over ``g_clamp[7].u_iso_hold``, 96.3 ps off the rounds' expectation).
- Placed hold: func SS -86.0 to +9.9 ps, shift SS -117.2 to +10.2 ps, func FF -24.1 to -7.0 ps, shift FF
  -18.0 to -5.2 ps.
- Global routing: 0 overflow on every layer.
- Detailed routing: 0 violations.

Probe of the routed database (5_route.odb; flow extraction, func SS, constraints read after the extraction;
scratch scripts, 4 threads)
- ``rst_n`` to ``g_clamp[7].u_iso_hold/D``: +148.0 ps (run 31's final: -63.1 ps at sign-off); the register's
  clock 733 ps against a mean of 695.4 ps. Worst setup of the design +6.4 ps.
- Port registers' clock arrivals at SS: mean 695.4 ps; earliest -50.1 ps (``u_input.head_quad[63]``), none
  over 58.8 ps early; latest ``g_clamp[7].u_iso_hold`` +92.5 ps, the only one over 58.8 ps late; next
  +52.1 ps.
- Static drop on 5_route.odb by sign-off's method in a scratch script (run 31's sign-off instance powers
  matched by name: 36.03 of 36.79 mW on VSS, 21.25 of 22.00 mW on VDD; the 50 um bump array; 4 threads):
  VSS 2.17% (15.19 mV) at ``u_scoreboard.u_sram_retire`` (350.276, 122.784) um; VDD 2.33% (16.30 mV) at
  ``clkbuf_leaf_8_clk_top_regs`` and ``clkbuf_3_6_0_clk_top`` (334.152, 123.930) um, the row's end beside
  ``u_sram_issue``'s west halo. Run 31's sign-off on its final layout: VSS 2.566%, VDD 2.071%. Not sign-off.

Routed hold stage (19:11 to about 20:45; flow extraction)
- Sessions: func FF hold -7.5 ps before and after (2,916 nets changed; 445 buffers; one scan link,
  ``u_walker.free_slot[1]/SI``, left at -7.5 ps), func SS +13.1 ps (0 nets), shift FF -7.4 ps (1,542 nets),
  shift SS +14.1 ps (0 nets), func SS setup +31.1 to +45.1 ps (79 nets).
- Routing again in full: 0 violations.
- Fix round: func FF hold -7.0 to +6.0 ps (38 nets; a buffer ahead of the scan link at -7.0 ps), func SS
  +14.7 ps (0 nets), shift FF +5.4 to +10.1 ps (2 nets), func SS setup -1.8 to +43.4 ps (50 nets); the
  changed nets routed again.
- The fix round's routing of the changed nets (eco_route.tcl, every other net held): 20 markers after its
  first passes, then the router's stubborn-tile iterations between 14 and 21 markers (M2 and M4:
  end-of-line keep-out, metal spacing, one short); the router ended after 1 h 30 min with 15 markers left,
  and the routed hold stage's stamp came at 22:03. The clean stage's corner passes and free rounds take the
  markers.

State at the landing (22:10)
- Clean stage running (first corner pass from 22:08); skew and final stages not started; no sign-off run.
- Resume: ``cd /var/cache/rel-c && git pull && make qdb-final NUM_CORES=8``; the stamps of synthesis to the
  routed hold stage stand (hold_routed 22:03), so make restarts the clean stage unless it has ended.
- Picture of the route stage's database: runs/img/qdb-route.png.
