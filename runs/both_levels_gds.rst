.. ---------------------------------------------------------------------------
.. both_levels_gds.rst  Tile timing ECO and the top routed to GDS
.. ---------------------------------------------------------------------------

==================================================
Run: Tile Timing ECO and the Top Routed to GDS
==================================================

1 Set-up
========

Both levels were built from an empty build folder with the flow of commits
``5f8a6a6`` and ``f464705`` (RTL ``8aa8018``), all through make:

- ``make THREADS=8 final-tile`` (synthesis to detailed route), then
  ``make THREADS=8 final-tile abstract-tile`` (ECO, final, GDS, views)
- ``make THREADS=6 build/solver_top/groute.odb``, then
  ``make THREADS=7 build/solver_top/route.odb`` and
  ``make THREADS=6 final-top``

The run settings are now those of ``TILE_SETTINGS`` and ``TOP_SETTINGS``
(flow/README.rst, section 7), so ``make signoff`` repeats these runs. The
tile's stages up to detailed route gave the figures of
runs/solver_tile_rebuild.rst again to the tenth of a picosecond (tree
+8.85 / +3.01 ps, global route -508.6 / -21.7 ps, final -543.8 / -21.3 ps).
Detailed route took 34 minutes here, against 96 minutes on a loaded
machine before.

2 Tile Timing ECO
=================

The new stage ``eco`` (flow/eco.tcl) runs between detailed route and
final. It extracts the routed tile, repairs slew and capacitance, setup
(``-repair_tns 20 -max_passes 50``) and hold (margin 2 ps, at most 5% new
buffers), legalizes, updates the global route of the changed nets, and
routes again. It printed::

    routed: setup -543.8 ps (442 endpoints), hold -21.3 ps (11 endpoints)
    after repair_design: setup -543.8 ps (439 endpoints), hold -21.3 ps (11 endpoints)
    after setup repair: setup -178.4 ps (266 endpoints), hold -21.3 ps (11 endpoints)
    after hold repair: setup -178.4 ps (266 endpoints), hold 2.0 ps (0 endpoints)
    eco: 1308 cells added, moved or resized on 2897 nets; 80753 wires routed again
    eco: setup -236.1 ps (294 endpoints), hold 1.6 ps (0 endpoints)

Setup repair resized 1,249 cells (245 larger, 1,003 to a faster threshold
voltage) and cloned 23; slew repair added 44 buffers and hold repair 11.

The first version destroyed the wires of the changed nets only. The
detailed router then took the remaining wires in and stopped with
``Error: checkConnectivity break`` on nets that the ECO had not touched,
after its first iteration. The stage now destroys every signal wire after
the repair and the router works from the global route's guides: 30,586
violations after the first iteration, 0 at the end, 35 minutes. The
re-route lost 58 ps of the repair (-178.4 to -236.1 ps).

The same repair on global-route parasitics, tried on a copy of the tile's
global-route database, went from -508.6 to -118.3 ps in a few minutes with
these bounds; with ``-repair_tns 100 -max_passes 100`` it had printed no
second row in 25 minutes (runs/solver_tile_gds.rst, section 4). The tile's
global-route stage still runs without it (``GROUTE_SETUP_REPAIR=0``).

3 Tile Sign-off
===============

See section 6 for the sign-off run. Own checks, ``make check-layout-tile``
on the ECO database::

    FAIL  clock-layers   46 segments over 1.0 um off M5/M6 on 38 nets, limit 0
    PASS  reserved       0 shapes on 503 reserved M6 tracks (every 5th from the origin)
    PASS  padding        0 of 21692 cells of 273 padded masters closer than one site
    FAIL  skew           clk_core 121.0 ps over 10047 flop clock pins (slow corner, extracted), limit 80 ps
    PASS  utilization    63.0% (10949 um2 of cells over 17373 um2 of core less macros, routed)
    PASS  slvt           12.8% (10212 SLVT, 32367 LVT, 37080 RVT logic cells)

The final views' clock latency at the slow corner is 260.8 ps (mean over
10,065 sinks, 181.0 to 345.0 ps), 197.8 ps typical and 162.0 ps fast.

4 Top Implementation Views
==========================

The top's layout stages read views of the tile written from its global
route (``build/solver_tile/abstract_impl``), so the top ran while the tile
was routed in detail. Their LEF is the same as the final one (checked with
diff). The slow view's latency from the tree database on placement
estimates was 178.8 ps, 82 ps below the routed tile's; on global-route
wires it is 278.4 ps, 17.6 ps above it. The top's tree was balanced to the
second (``balance round 0: top registers 679.2 ps, block registers
686.6 ps``).

5 Top to GDS
============

The top's stages printed:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Other
   * - clock tree and hold repair
     - -385.7
     - -31.9
     - +2.7
     - 2,929 hold buffers, setup repair skipped
   * - global route, 10 iterations
     - -1,392.8
     - -598.4
     - -818.9
     - 449,633 overflow, 420,500 of it on M6; 1,329,646 um
   * - detailed route, two iterations
     - not measured
     - not measured
     - not measured
     - 973,728 violations after the first (53 min), 286,214 after the
       second (41 min), 7 threads
   * - final, extracted
     - -1,327.3
     - -540.7
     - -702.3
     - 1,331 setup and 4,571 hold endpoints, implementation views

The global route's layers::

    M2   516133   173611   33.64%    8 / 0 /  11853
    M4   681280   195093   28.64%    7 / 0 /  13814
    M6   695521   593792   85.37%    9 / 1 / 420500
    M7  4738309   524741   11.07%    2 / 5 /   3147
    Total                            30 / 12 / 449633

The worst hold paths on global-route parasitics run from
``u_result_merge.stage_data`` registers into the tiles' ``scan_in`` pins:
the clock reached the tile pins at 1,295 ps at the fast corner against
580 ps at the top's registers, on clock wires that the congested global
route had detoured. The top was routed in detail against the rule that
detailed routing starts only without overflow, because the first full
pass asks for both levels at GDS however dirty; its GDS
(``build/solver_top/final.gds``, 291 MB, the tile's GDS inside) has the
router's 286,214 violations in it.

Own checks, ``make check-layout-top`` on the routed top::

    FAIL  clock-layers   231 segments over 1.0 um off M6/M7 on 130 nets, limit 0
    FAIL  reserved       6 shapes on 2702 reserved M7 tracks (every 4th from the origin): signal 6
    PASS  padding        0 of 8966 cells of 273 padded masters closer than one site
    FAIL  skew           clk_core 409.6 ps over 5238 flop clock pins (slow corner, extracted), limit 80 ps
    PASS  skew           clk_map 15.8 ps over 147 flop clock pins (slow corner, extracted), limit 80 ps
    PASS  channels       widest 8.000 um (u_tile_0 north) among 8 tiles and the die edges, limit 8 um
    PASS  outline        691.920 x 345.960 um, 2.0000:1, limit 2.0:1
    PASS  slvt           8.0% (2789 SLVT, 15805 LVT, 16128 RVT logic cells)

The routed picture is runs/solver_top_route.png: the top's M6 and M7
wiring covers the band of the tiles next to the spine and leaves their
far halves nearly empty.

6 Sign-off Runs
===============

``signoff run signoff/solver_tile.toml --record -j 8`` (36 minutes) ended::

    SIGNOFF FAIL solver_tile (not signed off): 25 passed; failed: slack;
    open: rtl, electrical

- slack: setup -236.1 ps at SS in ``func`` (300 of 21,083 endpoints, 8.4 ns
  in all), from ``addend_product[1]`` to
  ``lanes[1].lane.stage3_magnitude[44]``. Setup at TT (+85.7 ps), FF
  (+142.5 ps) and in ``shift`` (+3.93 ns at SS) passes, and hold passes at
  every corner (+2.4 ps at FF). The pending hold row covered nothing any
  more and was removed.
- electrical: 34 slew pins over 0.32 ns at SS (worst 0.336 ns at
  ``_096246_/B``; 182 before the ECO) and ``_072805_/Y`` at 23.07 fF (TT)
  and 23.27 fF (FF) against 23.04 fF.
- rtl: 3,835 of 9,649 registers and 406 of 931 macro inputs differ from the
  RTL, as before (open row unchanged in substance).
- Passing: routing (0 violations), drc (0 in 58 of 289 windows), lvs,
  gatesim 24 of 24, ir 1.28% (8.06 mV), power 59.1 mW, mutants, bench,
  coverage, equiv, and the rest.

``signoff run signoff/solver_top.toml --record -j 7`` on the dirty top:

It ran 76 minutes, most of it in drc, and ended::

    SIGNOFF FAIL solver_top (not signed off): 18 passed; failed: equiv, rtl,
    macros, routing, ir, drc, lvs, slack, clocks, electrical, levels

- Passing: lock, size, structure, design, crossings (8 of 8), bench (16 of
  16), placement, parasitics, grid, corners, coverage, power (8.0 mW of the
  top's own cells), gatesim (24 of 24), constrained (19 of 19), exceptions,
  sdc, mutants and goals.
- routing: 286,214 router violations; the check counts 54,166 shorts. lvs:
  214 shorts, VDD to VSS among them. drc: 21 rules fail in the 490 of 2,450
  windows that the deck ran on, along the spine.
- slack: setup -1,306 ps at SS in ``func`` (1,200 of 13,521 endpoints),
  hold -685 ps at SS and -692 ps at FF into the tiles' ``scan_in`` pins,
  -1.0 ns on ``scan_out``, and -437.5 ns in ``shift`` from ``scan_en``.
- clocks: port skew 183 ps against 58.8 ps, clock slew 550 ps at TT.
- electrical: 7,621 slew pins at SS, most of them the scan flops' SE pins;
  ``scan_en`` carries 6,982 fF; 19 ports meet logic without a buffer
  (``lin_ready``, ``map_valid``, ``scan_en``, ``scan_out``).
- ir: 7.06% (VDD) and 7.08% (VSS), limit 1.5%.
- macros: the top was built on ``solver_tile_top.lef``, the view without
  its M6 obstructions (flow/README.rst, section 7), and the check compares
  the layout with ``solver_tile.lef``: one difference, the obstructions on
  M6.
- equiv: 32 tile inputs differ from the synthesized netlist, all of them
  tile ``scan_in`` pins, which the stitched chains feed from the top's
  flops. rtl: 1,192 of 4,913 registers and 858 of 2,768 tile inputs differ
  from the RTL (cause not read).
- levels: the tile's own run on this GDS ends SIGNOFF FAIL.

Own checks on the routed databases and the sign-off runs' outputs:

- ``make flat-timing TOP_NETLIST=build/solver_top/final.v`` (the sign-off
  folder of the top holds no ``layout/final.v``, so the flow's netlist of
  the same database was named): SS setup -1,306.4 ps, hold -688.5 ps,
  skew across levels 940.7 ps over 85,686 flops; FF setup -845.0 ps,
  hold -692.1 ps, skew 813.8 ps; clk_map skew 15.8 and 15.3 ps pass; 41
  drivers unannotated and 2,062 partly annotated, from the opens of the
  dirty route. Four failures at each corner.
- ``make ir-sum``: VDD 8.04 + 44.45 mV = 8.33%, VSS 8.06 + 44.60 mV =
  8.36% of 0.63 V, limit 3%. The top's worst drop is in the vertical
  channel between two tiles (x = 519 um, y = 261 um), half way between the
  M8 straps of the spine and of the north strip. The top's grid feeds
  those channels only through its 0.12 um M5 straps, which is the likely
  cause (not yet tested).
- ``scripts/scan_shift_sim.py`` on the routed netlists (``final.v``): the
  tile's 4 chains (longest 2,512) and the top's 33 chains (longest 2,676,
  tiles as stand-ins holding their chains) shift correctly.

The top's scan enable reached sign-off with 6,982 fF on its net: in
``func`` the top's constraints held it at 0 in the layout stages too, so
no repair buffered its fan-out of 5,381 scan flops, and most of the slew
misses are its SE pins. The tile's constraints leave it timed in the
layout stages (``flow_scan_free``); the top's now do the same, in a commit
after this run that the top has not yet been built with.

7 Diagnosis and Next Steps
==========================

The top's global route still ends with overflow on M6 over the tiles. A
placement check on this run's global placement counted the nets crossing
a vertical cut (pins on both sides): 530 tile nets and 583 to 657 nets of
the top's own logic at x = 420 to 500 um. Of the top's own logic, the
scalar unit stands in the centre channel (x = 343 to 349 um), the output
FIFO in the east strip, and the result merge along the spine. Placement
densities of 0.55 and 0.70 in place of 0.40 were tried on the same
netlist: the own-net count at x = 500 um went to 641 and 792, so a denser
placement does not gather the logic. The global router leaves the M6
tracks over the far halves of the tiles unused (the picture above), so
the overflow stands near the spine while capacity stays free further
out. The detailed router went from 973,728 to 286,214 violations in its
second iteration, so more iterations may converge where the global route
does not; each takes about 45 minutes at 7 threads.

The tile's setup miss is the lane path of runs/solver_tile_route.rst,
now -236 ps after the ECO. A second ECO round and repair at global route
with the bounds above are the next steps; both need the tile's detailed
route again.
