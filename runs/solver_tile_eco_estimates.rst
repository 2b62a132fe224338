.. ---------------------------------------------------------------------------
.. solver_tile_eco_estimates.rst  Tile ECO on estimated changed nets
.. ---------------------------------------------------------------------------

=================================================
Run: Tile ECO on Estimated Changed Nets
=================================================

1 Result
========

The ECO's repair timed every net that it split or buffered with no wire at
all, which is why each full re-route gave back 40 to 46 ps of the repaired
slack (Run: Tile ECO without Weak Repeaters, section 3). With those nets
estimated on a placement wire model calibrated against the extraction, a
round now gives back 7 ps or gains, and the trial of section 4 ended at
-26.1 ps at SS, the best tile setup so far. Repair itself stalls at -33 to
-50 ps on the lanes' result paths (section 5), so the ECO alone does not
close the tile.

The stage as committed (commit ``ce87e07``) ran once from the routed tile
of flow ``ae537cd`` by ``make eco-tile THREADS=8``. Its second round's
detailed route crashed in pin access (section 4), so make has built no
ECO database at that commit.

2 Cause
=======

``read_spef`` annotates the nets but sets no parasitics source in the
resizer. Repair then leaves the nets that it changes without an estimate,
and OpenSTA drops a net's parasitics when its pins change. On the ECO
database of the rebuild, a 60 um net (``net5230``) read 10.45 fF of wire
from the SPEF, and 0.00 fF after ``insert_buffer`` split it::

    Net net5230
     Pin capacitance: 1.81-2.66
     Wire capacitance: 0.00
     Total capacitance: 1.81-2.66

The stage now runs ``estimate_parasitics -placement``, which sets the
source, and reads the SPEF over it. Worst slack read -73.1 ps with the
SPEF alone and -73.1 ps with the SPEF over the estimate, so unchanged nets
keep their extraction (commit ``b78b4dd``). A cell replaced outside the
repair commands (the clock driver upsizing) left nets marked for
estimation, and ``repair_design`` then stopped with EST-0104, so the
estimate and the SPEF are read again after those edits (``c27bf26``).

3 Wire Model
============

The three parasitic sources were read on the same database (the ECO
database of the rebuild, flow ``ae537cd``), as listed in the following
table.

.. list-table::
   :header-rows: 1

   * - Source
     - WNS at SS
     - TNS at SS
     - Slew pins
   * - Extraction (SPEF)
     - -73.1 ps
     - -1.86 ns
     - 24
   * - Global-route estimate
     - -93.8 ps
     - -2.43 ns
     - 23
   * - Placement estimate, platform wire RC
     - -38.5 ps
     - -0.68 ns
     - 0

The global-route estimate is the closer and errs on the safe side, but as
a source for repair it stopped the stage at once: ``repair_design`` ended
with RSZ-0074 (no route to a pin of ``_063604_``), after more than 1,000
EST-0026 warnings of pins missing from the guides read from the database.
The placement estimate was therefore kept and its signal wire RC scaled.
The slack of the 300 worst endpoints, estimate against extraction, is
listed in the following table.

.. list-table::
   :header-rows: 1

   * - Scale of signal R and C
     - Median difference
     - 10th percentile
     - 90th percentile
   * - 1.0
     - +25.3 ps
     - +8.8 ps
     - +40.0 ps
   * - 1.2
     - -13.3 ps
     - -22.5 ps
     - -5.1 ps
   * - 1.4
     - -55.3 ps
     - -71.8 ps
     - -33.5 ps

The stage scales them by 1.13, where the median crosses zero by linear
interpolation, and repairs setup to 15 ps (``4c00fd1``).

4 Trials
========

Each trial ran the ECO by hand on a copy of a routed database at 7 threads,
with a snapshot of ``flow/eco.tcl``. Trials b and d started from the ECO
database of the rebuild (-73.1 ps). The make run started from the rebuild's
detailed route (-329.3 ps). The figures are setup at SS in func, as the
stage reads them on its own extraction.

.. list-table::
   :header-rows: 1

   * - Trial
     - Model for changed nets
     - Round 1: repaired, routed
     - Round 2: repaired, routed
   * - b (``b78b4dd``)
     - placement, platform RC
     - -20.5 ps, -58.9 ps
     - -12.2 ps, stopped before its route
   * - c
     - global-route estimate
     - stopped in ``repair_design`` (RSZ-0074)
     - none
   * - d (``4c00fd1``)
     - placement, RC x 1.13
     - -49.8 ps, -56.5 ps
     - -32.8 ps, -26.1 ps (33 endpoints)
   * - make (``ce87e07``)
     - placement, RC x 1.13
     - -46.7 ps, -134.0 ps
     - -46.0 ps, crashed in detailed route

In trial d, the re-route gave back 6.7 ps in round 1 and gained 6.7 ps in
round 2, against 38.4 ps lost in trial b. The make run's first round
changed 1,269 cells on 3,024 nets, five times as many as trial d's, and
its re-route lost 87 ps. That route was not kept, so the paths that lost
it were not read. Its second round ended with a segmentation fault in the
detailed router's pin access (``FlexPA::genInstRowPattern``), and the
stage wrote no database.

Trial d went on through the final stage and GDS (by hand, with
``flow/final.tcl`` as committed) and was signed off with ``signoff run
signoff/solver_tile.toml -D layout=FOLDER -j 7`` into a folder of its own::

    FAIL  lvs          6 of 7 items passed, 326 s
          fail opens: 1 of 82478 nets open: net6421 (_131538_/A on M1 at
          121.041 153.765 um does not reach rebuffer6421/Y)
    FAIL  parasitics   0 of 3 items passed, 624 s
          fail SS: 1 of 82464 loaded nets have no or partial parasitics
          (unrouted or open?): net6421
    OPEN  electrical   1 of 13 items passed, 624 s
          fail slew/func/SS: 21 pins over; worst _078930_/A1 0.6822 ns
          fail capacitance/func/SS: 1 pins over; worst _078637_/Y 26.39 fF
    OPEN  slack        35 of 36 items passed, 626 s
          fail setup/func/SS: -0.026069 ns (at least 0),
          lanes[1].lane.stage3_magnitude[38]$_DFF_P_/QN to
          lanes[1].lane.result[25]$_SDFF_PP1_/D; 33 of 21037 endpoints
          miss, by 0.4047 ns in all

The run ended SIGNOFF FAIL, 24 passed (46 minutes), with routing failing
on the same open net. Hold passed at +1.6 ps (FF), TT and shift setup
passed, and clocks, drc, rtl, equiv, gatesim, IR drop (1.29%, 8.1 mV) and
power (59.45 mW) passed; the last two are estimates on the typical-only
SRAM views. Mutants caught were 27 of 30 and 19 of 20 in control logic.

The detailed router ended its last route with no violation, yet the
sign-off trace finds ``net6421`` open at an M1 pin. Setup is 10 ps better
than the signed-off ECO-only database (-36.2 ps), but the open and the
21 slew pins left by the last re-route make trial d worse overall, so
runs/signoff.csv and signoff/pending keep the figures of the ECO-only
database.

5 Limit of the Repair
=====================

Every trial and round stalled on the same endpoints, the result register
of a lane fed from its ``stage3_magnitude`` (the normalize, round and pack
stage of ``fma_lane``). The worst path of trial d runs through 32 cells:
the leading-zero count over the 74-bit window, the shift, the 24-bit round
increment and the pack, all in one cycle. The launching register sits
about 60 um from its first gates, behind two long-wire buffers, and the
capture clock arrives 35 ps before the launch clock. Repair swapped most
of the path to SLVT and sized it up, and its last moves made the worst
slack worse again (-15.0 to -20.5 ps in trial b, -41.9 to -49.8 ps in
trial d, in the row marked final of the repair table). Closing these paths
needs a change to the stage itself (for example the increment formed
beside the shift, or the count taken a stage earlier) or to the placement
of the lanes, neither of which was tried.

6 Kept Wires
============

Routing only the changed nets would remove the re-route's noise. A probe
loaded the ECO database of trial d, destroyed the wires of the 111 driver
nets on the 20 worst paths, kept every other wire, and ran the incremental
global route and the detailed router (at most two iterations, 7 threads).
The incremental global route changed no guide of any other net (0 of
82,463 nets with guides). The detailed router's first iteration reached
20% with no violation, and the run then stopped on a pin of an untouched
net::

    [ERROR DRT-1231] Pin buffer.halves\[1\].entries\[18\].value\[22\]$_DFF_P_/SE
    does not have access point

This is a different stop from the checkConnectivity break of the earlier
attempt (Run: Tile ECO without Weak Repeaters, section 3). Destroying the
wires of the nets that the router names, and routing again, was not
tried.

7 Not Checked
=============

- The make run's 87 ps loss in round 1 was not read, because the stage
  keeps no database between rounds.
- Whether the pin-access crash repeats at the same thread count was not
  tried.
- The open on ``net6421`` was not traced further than the sign-off line.
- The scale of 1.13 was measured on one database; whether it holds on
  the make run's route was not checked.
