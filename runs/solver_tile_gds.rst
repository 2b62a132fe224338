.. ---------------------------------------------------------------------------
.. solver_tile_gds.rst  Tile from placement to GDS and sign-off
.. ---------------------------------------------------------------------------

=====================================
Run: Tile to GDS and First Sign-off
=====================================

1 Result
========

The tile has since been built again from its floorplan, and its sign-off
figures in the README come from that run (runs/solver_tile_rebuild.rst).
This record keeps the first run.

The tile of RTL ``8aa8018`` was built with the flow of commit ``f933b4b``
(outline 165 x 161 um, placement density 0.66, rows from 0.27 um) by
``make stitch-tile``, ``cts-tile``, ``groute-tile`` with
``SKIP_SETUP_REPAIR=1``, ``route-tile`` with ``DROUTE_END_ITER=25`` and
``final-tile`` at 8 threads, then ``make abstract-tile`` from the final
database and ``signoff run signoff/solver_tile.toml -j 6`` (90 minutes).
The filler list of ``flow/final.tcl`` gained the R and SL fillers after the
first final stage stopped with ``DPL-0050 No fillers found for RVTN``. The
figures of each stage are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Other
   * - detailed placement
     - +14.3
     - 0
     - not measured
     - 902 buffers from repair_design
   * - clock tree and repair
     - +6.2
     - 0
     - +3.9
     - 2,863 hold buffers, 62.5%
   * - global route, hold repair only
     - -353.1
     - -50.3
     - +4.6
     - 0 overflow after 29 extra iterations (21 min), 650 hold buffers
   * - detailed route
     - not measured
     - not measured
     - not measured
     - 30,459, 5,543, 4,855, 201, 34, 10 and then 4 violations (93 min)
   * - final, flow extraction
     - -129.8
     - -2.0
     - -17.8
     - 71 and 193 failing endpoints, 63.2% routed
   * - sign-off
     - -368.2 (SS), +96.4 (TT), +165.2 (FF)
     - -50.7
     - +2.7
     - 398 of 21,083 endpoints miss setup at SS

Global route used M2 65.8%, M3 64.8%, M4 50.8%, M5 30.5% and M6 36.0%. The
routed tile holds 650,566 um of wire and 952,697 vias.

2 Sign-off
==========

The verdict was ``SIGNOFF FAIL``, with 22 checks passed and rtl, routing,
drc, slack, clocks, electrical and record failed. Every miss stands in
``signoff/pending``. The checks and their results are listed in the
following table.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim
     - pass (bench 15 of 15, lines 99.2%, branches 97.5%, mutants 90% and
       85%, gate simulation 24 of 24)
   * - size, structure, equiv, crossings
     - pass (73,932 cells)
   * - placement, macros, grid, lvs, power, ir
     - pass (58.9 mW, IR drop 1.12% or 7.0 mV, an estimate on the typical
       SRAM views)
   * - corners, parasitics, sdc, constrained, exceptions, goals
     - pass
   * - slack
     - fail at setup func SS, -368 ps; hold passes at every corner
   * - electrical
     - fail, 218 slew pins at SS, one capacitance pin, 3 ports unbuffered
   * - clocks
     - fail, clock slew 102.6 ps at TT against 60 ps; skew 79.7 ps
   * - routing
     - fail, 4 M4 spacing markers at the block-bank and pose-bank seam
   * - drc
     - fail, 30 markers of M7.W.2 at x 82.48 um (58 of 289 windows)
   * - rtl
     - fail, 4,003 of 9,816 registers not matched in the first run, 3,834 of
       9,648 in the second; 653 RTL and 324 netlist registers have no
       partner, the likely cause, not proven
   * - record
     - error in the first run; the second run wrote 16 figures to
       runs/signoff.csv

The sign-off setup slack is 238 ps worse than the flow's own extraction
(-129.8 ps); section 5 reads the difference. Both reports end at the pose
SRAM of the centre, whose timing view is typical only, so the figure is an
estimate.

The same database was run through sign-off a second time with
``signoff run signoff/solver_tile.toml --record -j 6`` (82 minutes) on the
flow of this record's commit. Its verdict and figures equal the first
run's, except the rtl counts in the table, and it wrote the tile's row of
runs/signoff.csv (setup -0.36824 ns, hold +0.002719 ns, 58.933 mW, cell area
10,848 um2). The routed picture is runs/solver_tile_route.png, drawn from the
GDS by ``make images-routed`` (M2 to M7).

3 Own Checks
============

``make check-layout-tile`` on the routed tile printed::

    FAIL  clock-layers   69 segments over 1.0 um off M5/M6 on 46 nets, limit 0
    PASS  reserved       0 shapes on 503 reserved M6 tracks (every 5th from the origin)
    PASS  padding        0 of 21692 cells of 273 padded masters closer than one site
    FAIL  skew           clk_core 84.2 ps over 10047 flop clock pins (slow corner, extracted), limit 80 ps
    PASS  utilization    63.2% (10976 um2 of cells over 17373 um2 of core less macros, routed)
    PASS  slvt           11.2% (8940 SLVT, 33412 LVT, 37656 RVT logic cells)

4 Trials That Were Dropped
==========================

Setup repair on global-route parasitics printed its first row (-302.5 ps,
358 endpoints) and no second one in 25 minutes with four to five cores
busy, as in the first pass, so the stage was run with ``SKIP_SETUP_REPAIR``.
Two trials from the clock-tree database were judged at global route:

.. list-table::
   :header-rows: 1

   * - Trial
     - Global route
     - Setup WNS (ps)
     - TNS (ns)
   * - M2 0.25, M3 to M6 0.20 adjustment
     - 7 min, 15 extra iterations
     - -416
     - -42.6
   * - fifth pose bank against the east inner column
     - 20 min
     - -341
     - -146.7

Neither was better than the plan, so both were dropped. The worst path on
global-route parasitics reached ``lanes[1].lane.stage3_magnitude`` through
nets of 23 to 37 fF on weak drivers, one of them a two-pin net with 31.9 um
of half-perimeter whose ends stand on either side of the centre pose bank.

A repair stage on the routed database (extraction, ``repair_timing``,
``global_route -start_incremental`` and ``-end_incremental``, wires of the
434 touched nets destroyed, ``detailed_route``) ended its first iteration
with 3,509,321 violations and ``checkConnectivity break`` on 14,437 nets,
so the incremental route did not keep the other nets' wires. The script was
not kept. The timing it printed before routing (+13.9 ps after 8 cell swaps)
did not rest on extracted parasitics.

5 Flow Timing Against Sign-off
==============================

The 238 ps between the final stage's slack and sign-off's was read by
timing the final database twice in one script, once with the flow's
``extract_parasitics`` and once with sign-off's ``SS.spef`` (from
``signoff run --only parasitics``), on the same libraries and SDC. The
sign-off SPEF is the same size, 159,700,108 bytes, as the flow's own
extraction written to a file. The worst path then read::

    flow extraction in the session   clk_core (in) 4.5 fF,  leaf of the SRAM 31.9 fF, wire to SRAM clk 0.0 ps, slack -68.7 ps
    the same extraction from SPEF    clk_core (in) 16.5 fF, leaf of the SRAM 57.5 fF, wire to SRAM clk 128.4 ps, slack -368.2 ps

So straight after ``extract_parasitics`` the timer saw no wire resistance,
and the final stage's -129.8 ps, the abstract's clock latency (179.7 ps
against sign-off's 273 ps) and the slack of the dropped repair stage above
all rested on it. ``final.tcl`` and ``abstract.tcl`` now write the SPEF and
read it back. The abstract read again from the same final database gives a
mean latency of 257.0 ps at SS (min 170.8, max 397.6 ps), 158.9 ps at FF
and 194.5 ps at TT, and the top's tree was balanced against it
(runs/solver_top_route.rst).

With the wires timed, the worst path reads its cause: the centre pose
SRAM's clock pin hangs on a register leaf (21 loads, 57.5 fF) through
128 ps of wire with a slew of 323 ps, so the SRAM is clocked late, hold at
its address pins at the fast corner called for delay cells, and hold repair
(``-allow_setup_violations``) put six ``HB4xp67`` cells of 100 to 180 ps
each on nets that the setup path shares with five other loads. A leaf
buffer of its own beside each SRAM clock pin, and hold repair that keeps
setup, are the fix this points to; it was not tried, since it needs the tile's tree, routes and sign-off run
again, about four and a half hours, which this pass did not have.

6 Open
======

Setup at SS, the clock slew and the slew repair after routing, the bank
seam, the M7 width markers and the rtl check are open.
