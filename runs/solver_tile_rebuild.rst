.. ---------------------------------------------------------------------------
.. solver_tile_rebuild.rst  Tile built again from its floorplan
.. ---------------------------------------------------------------------------

=========================================
Run: Tile Built Again From Its Floorplan
=========================================

1 Changes
=========

The tile of RTL ``8aa8018`` was built again from its floorplan with the flow
of commit ``456194f``, for the misses of the first sign-off run
(runs/solver_tile_gds.rst) and for the top's routing
(runs/solver_top_route.rst, section 8). The changes were:

- Supply stacks. pdngen joined the parallel M6 and M8 straps along their
  whole length with full-width M7 bars, which made the 30 M7.W.2 markers
  and closed M7 over the tile to the top. Its M6 to M8 vias are removed and
  930 stacks drawn instead, each of three minimum-width M7 fingers above a
  crossing of the M6 and M5 straps (2,790 V6 and 19,530 V7 cuts). A run of
  the kit's DRC deck on a 30 x 30 um window of the floorplan's GDS gave 22
  markers: front-end layers that the window's edge cuts, and one
  V7.M8.AUX.2, one V5.M6.AUX.2 and two V4.M5.AUX.2 reported inside the via
  cells themselves; the sign-off drc check below judges the whole tile.
- Four M4 pitches between each block bank and the pose bank below it (the
  four M4 spacing markers at the bank seam).
- A clock buffer of its own beside each SRAM clock pin, fed from the net
  that feeds the nearest register leaf's driver, in place of the pin on the
  leaf itself (the -368 ps of the first run).
- Hold repair without ``-allow_setup_violations`` after the tree and at
  global route.
- A buffer on each input port that meets logic (133 ports; the sign-off
  electrical check had found three).
- Leaf clusters of at most 35 um across (45 before).

2 Stages
========

Commands, 8 threads: ``make build/solver_tile/cts.odb``,
``make build/solver_tile/groute.odb SKIP_SETUP_REPAIR=1``,
``make build/solver_tile/final.gds DROUTE_END_ITER=25``, then
``make abstract-tile`` at 4 threads. The figures of each stage are listed
in the following table (slow corner setup, fast corner hold).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Other
   * - detailed placement
     - +15.2
     - 0
     - not measured
     - 133 input ports buffered; 825 failing endpoints before repair
   * - clock tree and repair
     - +8.9
     - 0
     - +3.0
     - 2,282 hold buffers (2,863 in the first run)
   * - global route, hold repair only
     - -508.6
     - -33.1
     - -21.7
     - 0 overflow after 26 extra iterations; hold repair added no buffer
       (``RSZ-0064``), 18 endpoints left on scan inputs
   * - detailed route
     - not measured
     - not measured
     - not measured
     - 30,528, 5,504, 4,869, 209, 18, 3, 3 and then 0 violations (96 min)
   * - final, extraction read from SPEF
     - -543.8
     - -36.6
     - -21.3
     - 442 and 11 failing endpoints, 62.9% routed

The abstract read from the final database gives a mean clock latency of
260.2 ps at SS (181.4 to 345.7), 197.4 ps at TT and 158.9 ps at FF.

3 Reading
=========

The SRAM clock pins left the worst paths: none of the five worst endpoints
is an SRAM pin. The worst path is now the one that the first run found at
global route, from ``addend_product[1]`` into
``lanes[1].lane.stage3_magnitude``: two gates on long wires (an AO222x2 of
184 ps and an AOI21x1 of 170 ps) and three chains of long-wire buffers. It
read +8.9 ps on placement parasitics after the tree and -543.8 ps routed, so
the placement estimate is about 550 ps short on it, and the setup repair
that would act on routed wires is not run (it stalled on global-route
parasitics in both runs). Hold repair that may not take setup slack left
18 scan-input endpoints at -21.7 ps, where the first run had closed hold
with 650 more buffers.

4 Own Checks
============

``make check-layout-tile`` on the routed tile printed::

    FAIL  clock-layers   42 segments over 1.0 um off M5/M6 on 31 nets, limit 0
    PASS  reserved       0 shapes on 503 reserved M6 tracks (every 5th from the origin): signal 0, clock 0, power 0, limit 0
    PASS  padding        0 of 21692 cells of 273 padded masters closer than one site (0.054 um) to a neighbour, limit 0
    FAIL  skew           clk_core 122.5 ps over 10047 flop clock pins (slow corner, extracted), limit 80 ps
    PASS  utilization    62.9% (10933 um2 of cells over 17373 um2 of core less macros, routed), limit at least 56%
    PASS  slvt           11.6% (9248 SLVT, 33182 LVT, 37151 RVT logic cells, taps and fill excluded), limit 32%

Skew grew from 84.2 to 122.5 ps; which of the changes to the tree caused it
has not been read. The routed picture is runs/solver_tile_route.png
(``make images-routed``).

5 Sign-off
==========

``signoff run signoff/solver_tile.toml --record -j 10`` (71 minutes) ended
``SIGNOFF FAIL``: 22 checks passed, rtl stayed open under its pending row,
and routing, drc, clocks and electrical failed in part only because their
pending rows from the first run no longer covered anything (the bank-seam
M4 markers, the M7.W.2 markers, the clock slew and the unbuffered ports are
gone); those rows are out of ``signoff/pending``. The checks and their
results are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing, drc
     - 0 router violations, 0 deck violations in the 58 windows it ran
       (28,655 markers in rules that stock blocks break too, not judged)
   * - clocks
     - pass apart from the stale row; clock slew 44.7 ps, skew 117.6 ps,
       latency 275.6 ps at SS
   * - slack
     - setup -543.8 ps at SS (446 endpoints, 36.8 ns), -143.4 ps at TT,
       +75.6 ps at FF; hold -2.9 ps at SS, -15.7 ps at TT, -22.1 ps at FF
       (10 endpoints), func and shift alike
   * - electrical
     - 182 slew pins over 0.32 ns at SS (worst 0.375 ns at hold4357/Y), one
       capacitance pin (_072833_/Y, 23.3 to 23.6 fF against 23.04 fF)
   * - ir, power
     - pass; IR drop 1.28% (8.06 mV) against 1.12% with pdngen's full-length
       vias, 59.0 mW; estimates on the typical SRAM views
   * - every other check
     - pass, as in the first run (bench 15 of 15, mutants 90% and 85%,
       gatesim 24 of 24, lvs, grid, equiv)

It wrote the tile's row of runs/signoff.csv (setup -0.543817 ns, hold
-0.022056 ns, 59.04 mW, cell area 10,805 um2).

6 Open
======

The lane path's setup (repair on routed wires, or an earlier estimate that
sees its wires), hold on the scan inputs, slew repair after routing, the
tree's skew (own check 122.5 ps) and its trunk layers, and the rtl check.
