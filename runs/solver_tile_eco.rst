.. ---------------------------------------------------------------------------
.. solver_tile_eco.rst  Tile ECO without weak repeaters
.. ---------------------------------------------------------------------------

=================================================
Run: Tile ECO without Weak Repeaters
=================================================

1 Result
========

The ECO stage ran again on the routed database of the tile build of
runs/solver_tile_margins.rst (flow ``01b9838``, RTL ``8aa8018``), with
``flow/eco.tcl`` of commit ``730f88a`` and its default two rounds, at 7
threads. The stage, the final stage and the GDS were run by hand into a
folder of their own, since make would rebuild the tile from the clock tree
on the flow of that commit (section 4). Setup at SS went from -138.5 ps to
-36.2 ps, the clock slew miss at TT is gone, and the slew and capacitance
misses fell from 53 and 3 pins to 6 and 1.

Sign-off was run on that folder with ``signoff run
signoff/solver_tile.toml -D layout=FOLDER -j 7`` (37 minutes). It ended
SIGNOFF FAIL, 25 passed::

    OPEN  electrical   1 of 13 items passed
          fail slew/func/SS: 6 pins over; worst wire533/A 0.3672 ns (at most 0.32)
          fail capacitance/func/SS: 1 pins over; worst _079046_/Y 25.82 fF (at most 23.04)
    OPEN  slack        35 of 36 items passed
          fail setup/func/SS: -0.036159 ns (at least 0), sequencer.invert_lanes$_SDFF_PN0_/QN to
          lanes[0].lane.stage3_magnitude[27]$_DFF_P_/D; 68 of 21037 endpoints miss, by 0.9867 ns in all
    FAIL  clocks       10 of 11 items passed
          fail pending/slew/*: nothing fails under the pending row solver_tile:clocks:slew/*: remove the row
    FAIL  record       17 of 18 items passed
          fail setup_slack_ns: -0.036159, recorded as -0.1385 (within 0.0235)

The clocks check failed only on its pending row, which is removed, and the
record failed on the moved setup figure, which ``--only slack --record``
renewed in runs/signoff.csv. At TT and FF the slew misses are 2 pins each
and the capacitance miss the same pin. Hold, TT and shift setup, routing,
deck, LVS, equiv, rtl, gate simulation (24 of 24), bench (12 runs) and
mutants (27 of 30, and 18 of 20 in control logic) pass. IR drop is 1.29% (8.10 mV) and
power 59.23 mW, both estimates on the typical-only SRAM views.

Mutant 90, which leaves ``DELTA`` at 0, survived that run, because case
``delta`` was in the top's bench list only. Added to the tile's list as a
thirteenth run, it caught the mutant, but the design check allows twelve
runs at most. The case now runs inside run ``curvature``, after that case
and a reset of both domains. ``signoff run signoff/solver_tile.toml -D
layout=FOLDER --only lock,design,bench,coverage,mutants`` then gave
SIGNOFF PARTIAL with these five checks passed: 12 runs, and 27 of 30
mutants and 19 of 20 in control logic caught, mutant 90 by run
``curvature``.

The layout check (``make check-layout-tile TILE_LAYOUT=FOLDER/eco.odb``)
gave the following figures::

    FAIL  clock-layers   69 segments over 1.0 um off M5/M6 on 58 nets, limit 0
    PASS  skew           clk_core 56.5 ps over 10024 flop clock pins (slow corner, extracted), limit 80 ps
    PASS  utilization    64.3% (11169 um2 of cells over 17373 um2 of core less macros, routed), limit at least 56%
    PASS  slvt           13.2% (10689 SLVT, 32207 LVT, 38227 RVT logic cells, taps and fill excluded), limit 32%

2 Cause
=======

The previous build's worst path ran through ``wire5894``, an ``HB1xp67``
repeater that the ECO's ``repair_design`` had put on a long net. Routed,
it drove 27.4 fF at a slew of 0.638 ns and took 288 ps, and it was also
that build's capacitance miss and the cause of its worst slew miss. That
build's final netlist held 85 such repeaters (``wire*``) and 21 load
buffers (``load*``) on ``HB1xp67``, and the routed database before the ECO
held none, so all came from the ECO. The stages freed the hold buffers
(``HB*xp67``) before ``repair_design`` and setup repair rather than only
for hold repair. They are now freed for hold repair alone, in the clock
tree, global route and ECO stages, and the ECO also gives any repeater
left on a hold buffer a ``BUFx2`` (none was found on this database).

The ECO also measures clock pin slew at the typical corner and gives a
leaf driver whose pins come within 10% of the 60 ps limit the next larger
buffer. One driver, ``clkbuf_leaf_133_clk_core_regs``, went from
``BUFx8`` to ``BUFx12f``.

3 Rounds
========

The stage's log lines are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Step
     - Round 1
     - Round 2
   * - routed, setup at SS
     - -112.4 ps (242 endpoints)
     - -30.8 ps (44 endpoints)
   * - after ``repair_design``
     - -103.4 ps
     - -30.8 ps
   * - after setup repair (10 ps margin)
     - +8.7 ps
     - +10.2 ps
   * - after hold repair (5 ps margin)
     - hold +5.0 ps
     - hold +5.0 ps
   * - cells added, moved or resized
     - 812 on 1,927 nets
     - 134 on 396 nets
   * - routed again
     - -30.8 ps
     - -36.2 ps (68 endpoints), hold +4.6 ps

Each full re-route gave back 40 to 46 ps of the repaired slack, against
110 to 140 ps with the weak repeaters. The stage now repairs setup to a
margin of 40 ps (commit ``ae537cd``), which this database did not run.

Routing only the changed nets was tried first: unchanged cells were locked
in legalization and only the wires of the 1,513 changed nets destroyed.
The detailed router, in its new session, took the kept wires in and
reported ``checkConnectivity break`` on 14,991 nets after its first
iteration, and the run stopped, as in the first ECO. The stage keeps the
locking and destroys every signal wire.

4 Rebuild on the Committed Flow
===============================

The tile was built again from the clock tree on the flow of commit
``ae537cd`` by ``make final-tile THREADS=8``. The clock tree stage ended at
+9.3 ps and +3.9 ps. Global route started at -323.0 ps (overflow 7, against
-198.9 ps in the previous build from the same placement), setup repair
reached -101.7 ps, and the stage ended at -344.0 ps after the incremental
route of the repair, which finished with congestion. The detailed route
read -329.3 ps. The ECO's rounds, with the 40 ps margin, are listed in the
following table.

.. list-table::
   :header-rows: 1

   * - Step
     - Round 1
     - Round 2
   * - routed, setup at SS
     - -329.3 ps (281 endpoints)
     - -125.3 ps (112 endpoints)
   * - after setup repair
     - -135.3 ps
     - -33.9 ps
   * - routed again
     - -125.3 ps
     - -73.1 ps (33 endpoints), hold +3.7 ps

Setup repair did not reach its margin in either round, and the second
re-route gave back 39 ps. The stage ended with 24 slew and 1 capacitance
pins. This build is worse than the ECO-only trial and was not signed off.

5 Not Checked
=============

- Commit ``730f88a`` gave the ECO's cell queries a pattern, on the
  reading that a query without one found nothing. A later test on this
  database returned the nine SRAMs either way, so that commit changed
  nothing, and no repeater on a hold buffer was found because the routed
  database held none.
- The ECO-only database is not what make builds at any commit: it pairs
  the route of flow ``01b9838`` with the ECO of commit ``730f88a``. The
  sign-off figures above are of that database.
- The 40 ps setup margin of commit ``ae537cd`` ran only on the rebuild,
  where setup repair did not reach it, so its effect on the give-back is
  not known.
- Why the global route of the rebuild read 124 ps worse than that of the
  previous build, from the same placement and a clock tree within 0.4 ps,
  was not read.
- The 69 trunk segments off M5 and M6 are short runs on M2 to M4 at the
  pins of clock gates and buffers (for example 1.17 to 1.59 um between
  a clock gate's output and the buffer beside it). No way to give the
  detailed router a layer range per net was found.
