.. ---------------------------------------------------------------------------
.. solver_tile_closure.rst  Tile on global-route repair and two ECO rounds
.. ---------------------------------------------------------------------------

=============================================================
Run: Tile Closure on Global-Route Repair and Two ECO Rounds
=============================================================

1 Result
========

The tile was built again from synthesis with the flow of commit
``0f795f7`` (RTL ``8aa8018``), 8 threads, on a machine shared with the
top's trials. Setup repair at global route is now part of the stage, and
the ECO stage repairs and routes twice. Setup at SS after the ECO is
-185.9 ps on 92 endpoints, against -236.1 ps on 294 endpoints in the
previous build (Run: Tile Timing ECO and the Top Routed to GDS), and the
slew misses on extracted wires fell from 34 to 8. Hold passes. The lane
path is still the worst: ``addend_product[1]`` into
``lanes[1].lane.stage3_magnitude[19]``.

``signoff run signoff/solver_tile.toml --record -j 8`` (35 minutes) ended
SIGNOFF FAIL with 25 checks passed::

    FAIL  electrical   11 of 14 items passed
          fail pending/capacitance/*: nothing fails under the pending row solver_tile:electrical:capacitance/*: remove the row
          fail slew/func/SS: 8 pins over; worst rebuffer4277/A 0.3777 ns (at most 0.32)
    OPEN  slack        35 of 36 items passed
          fail setup/func/SS: -0.1859 ns (at least 0), addend_product[1]$_SDFF_PN1_/QN to
          lanes[1].lane.stage3_magnitude[19]$_DFF_P_/D; 93 of 21083 endpoints miss, by 4.501 ns in all
    OPEN  rtl          4 of 6 items passed
          fail registers: 3867 of 9757 registers' next states differ from the RTL

The capacitance pin of the previous build is gone, so its pending row was
removed. With the renewed pending rows, ``signoff run ... --only
lock,design,electrical,slack`` gave electrical and slack OPEN, each miss
under its row. Routing, drc, lvs, gatesim (24 of 24), equiv, mutants, ir (1.28%
VDD and VSS, 8.06 mV) and power (59.18 mW at SS) pass. IR and power rest
on the typical-only SRAM views and are estimates.

2 Stages
========

Each stage's own report gave::

    placement         setup +15.2 ps
    clock tree        setup +8.85 ps, hold +3.01 ps
    global route      setup -506.4 ps before repair (361 endpoints), overflow 0
      setup repair    -506.4 -> -76.1 ps (1,224 resized, 128 buffers, 3 clones)
      hold repair     -75.7 -> -27.1 ps, about 30 minutes
      stage end       setup -288.0 ps (143 endpoints), hold -27.1 ps (21)
    detailed route    0 violations, 44 min 45 s
    ECO round 1       routed -327.0 ps (213), hold -18.8 ps
                      after setup repair -103.4 ps, after hold repair +2.0 ps
                      657 cells on 1,614 nets, routed again
    ECO round 2       routed -160.9 ps (110), hold +0.8 ps
                      after setup repair -60.7 ps, after hold repair +2.0 ps
                      161 cells on 532 nets, routed again (0 violations)
    ECO end           setup -185.9 ps (92 endpoints), hold +1.9 ps
                      8 slew and 0 capacitance violations on extracted wires

The bounded repair at global route took 430 ps off the worst path in
minutes. The hold repair that follows it, and the legalization and
incremental route after both, gave back 212 ps of it. Each re-route of the
ECO gave back 57 to 125 ps of what the repair before it had gained, so
the second round ended 50 ps better than the first.

3 Spread Cells or Detours
=========================

``scripts/path_wires.tcl`` reads a routed database twice: with placement
estimates and with sign-off's SPEF. On the previous build's final database
the worst slack read -164.5 ps on estimates and -236.1 ps extracted. On the
nets of the two worst paths the wire capacitance of the estimate and of the
extraction agree (134.6 and 140.3 fF, ratio 1.04), and no net's extraction
exceeds its estimate by more than 34%, so the routes do not detour. The
paths hold nets with half perimeters of 39.6 to 92.3 um between repeaters
(``net3816`` 92.3 um, ``net3809`` 81.3 um, ``lanes[1].lane.low_sum[44]``
39.6 um): the lane's cells lie far from its operand registers. The 72 ps
between estimate and extraction on the same netlist come from wire
resistance and coupling, which the script does not split.

On this run's final database the gap is wider: -19.2 ps on estimates
against -185.9 ps extracted, while the wire capacitance of the two worst
paths' nets still agrees (75.2 and 80.9 fF, ratio 1.08), with nets of 35 to
56 um between repeaters. The placement estimate therefore misses most of
the delay of these long nets through resistance, and placement repair sees
the lane path as met. Two fixes follow at the cause, and neither is in this
run: place each lane by its operand registers and banks, and give the
placement estimate the resistance that the extraction shows on such nets.

4 Own Checks
============

``make check-layout-tile`` on the ECO database::

    FAIL  clock-layers   37 segments over 1.0 um off M5/M6 on 28 nets, limit 0
    PASS  reserved       0 shapes on 503 reserved M6 tracks (every 5th from the origin)
    PASS  padding        0 of 21693 cells of 273 padded masters closer than one site
    FAIL  skew           clk_core 120.9 ps over 10047 flop clock pins (slow corner, extracted), limit 80 ps
    PASS  utilization    63.1% (10960 um2 of cells over 17373 um2 of core less macros, routed)
    PASS  slvt           13.3% (10624 SLVT, 32100 LVT, 37052 RVT logic cells)

The tree was built as before, so skew and trunk layers stay open (46
segments before, 37 now after the re-routes).

5 Before and After
==================

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous build (``f464705``)
     - This run (``0f795f7``)
   * - Setup at global route, stage end
     - -508.6 ps, not repaired
     - -288.0 ps
   * - Setup after the ECO, extracted
     - -236.1 ps (294 endpoints)
     - -185.9 ps (92 endpoints)
   * - Hold after the ECO
     - +1.6 ps
     - +1.9 ps
   * - Slew and capacitance pins after the ECO
     - 34 and 1
     - 8 and 0
   * - Clock segments off M5 and M6, skew
     - 46, 121.0 ps
     - 37, 120.9 ps
   * - Utilization, SLVT
     - 63.0%, 12.8%
     - 63.1%, 13.3%

6 Not Run
=========

The tile's final timing views (``make abstract-tile``) were not written
from this database, and the top was not built on it. The synthesis change
of commit ``a4192ee`` (register names for the RTL check) came after this
run, so the rtl check still fails here as before.
