.. ---------------------------------------------------------------------------
.. metal_spacing.rst  M1 to M3 spacing over the whole layout of each level
.. ---------------------------------------------------------------------------

=============================================
Run: M1 to M3 Spacing Over the Whole Layout
=============================================

1 Fault
=======

The top's GDS (``build/solver_top/final.gds`` of commit ``6c32048``) has
M1, M2 and M3 shapes closer than the kit's minimum spacing of 18 nm (rules
M1.S.1, M2.S.1 and M3.S.1), for example M1 at (246.736, 171.279) um, M2 at
(176.976, 157.426) um and M3 at (176.934, 146.584) um. Sign-off's ``drc``
check did not report them. All of these places lie in the top's channels:
the spine between the tile rows (y about 169 to 177 um) and the gaps
between tiles.

2 Why Sign-off's Deck Misses Them
=================================

Sign-off's ``drc`` check on ASAP7 runs the flow's KLayout deck
(``platforms/asap7/drc/asap7.lydrc``) on windows of 10 um: 36 of them or a
fifth, whichever is more (490 of the top's 2,450). The deck states the
18 nm rule as::

    m1.space(18.nm).polygons.not_interacting(m1.edges.with_length(0..36.nm))

and the same for M2 and M3. Each marker is dropped when it touches any
edge shorter than 36 nm. The line end of every 18 nm wire is such an edge,
and a marker between two wires touches the end of the shorter one, so
nearly every real gap is dropped. The next rule (25 nm, "one edge over
36 nm") keeps only markers that touch no edge of 36 nm or more, which
drops the gaps between a line end and a side as well.

A drawn layout of the check's self-test (section 3), run through the deck
with ``klayout -b -r asap7.lydrc``, confirms this. It has two shapes on each
of M1, M2 and M3 at gaps of 18, 17 and 12 nm in four patterns. The deck
marked none of the six gaps a layer under 18 nm between long sides,
between a line end and a side, or between two line ends. It marked only the three corner
pairs of each layer, under M1.S.6, M2.S.6 and M3.S.6 (20 nm corner to
corner), the legal 18.4 nm pair among them. Sign-off counts M1.S.6 as a
rule that stock blocks break, and does not judge it.

This is a fault of the sign-off command's deck, which the project does not
edit. The own check of section 3 stands in for the three rules, and
``signoff/pending`` holds the item with a reason that starts with
``tool:``.

Sign-off 1.6d was tried again on the GDS of the top's single detailed-route
iteration of section 4, with ``signoff run signoff/solver_top.toml --only
drc --seed 1 -j 2`` and ``-D layout=`` a scratch folder that held that
database and GDS. Its deck states M1.S.1 to M3.S.1 as above. It cut 490
windows, and the run was stopped after 2 hours with 212 judged. Those 212
reports hold no M1.S.1, M2.S.1 or M3.S.1 marker (M1.S.6 444, M2.S.2 3,
M3.S.2 9 and others), while the own check's places of section 4 inside the
same windows number 14 on M1, 489 on M2 and 1,537 on M3 (each window taken
as the common extent of the layers in its GDS). The fault stands in 1.6d.

3 Own Check
===========

``scripts/metal_spacing.py`` (``make check-spacing-tile``,
``check-spacing-top``) reads a level's ``final.gds`` with KLayout's Python
module, merges the shapes of M1 (19/0), M2 (20/0) and M3 (30/0), and runs
KLayout's space check at 18 nm (Euclidean, the deck's measure before its
filters) on the whole layout, hierarchically. Each place under 18 nm is
counted once, at the centre of its marker. Every place goes to
``build/checks/spacing_LEVEL.txt``. A missing file, layer or shape, or a
GDS without a single top cell, fails the check.

``make check-spacing-selftest`` draws the layout of section 2 and must see
the check fail with exactly the 8 places under 18 nm on each layer and none
at 18 nm. It printed::

    FAIL  M1         8 gaps under 18 nm in spacing_selftest (narrowest 11.0 nm), limit 0
    FAIL  M2         8 gaps under 18 nm in spacing_selftest (narrowest 11.0 nm), limit 0
    FAIL  M3         8 gaps under 18 nm in spacing_selftest (narrowest 11.0 nm), limit 0
    metal_spacing spacing_selftest: 3 failed, 0 passed
    metal_spacing failed the damaged layout on every drawn gap, as it must

Continuous integration runs it. The kit's cell libraries themselves (the
L, R and SL GDS files, every cell on its own) have no M1 or M2 gap under
18 nm. The flow's stock design ``gcd`` for ASAP7, built to GDS by the
flow's own Makefile, has none on M1 to M3.

4 Results
=========

Both levels were built again from an empty build folder with the flow of
commit ``6c32048``: the tile with ``make groute-tile THREADS=8`` and then
``make final-tile THREADS=12``, the top in a clean clone on the tile's
implementation views with ``make groute-top`` and ``make route-top`` at
three threads. The tile's stages matched the signed-off build figure for
figure (placement +12.91 ps, tree +9.34 and +3.87 ps, global route
-344.04 ps at 226 endpoints, ECO round 1 -36.7 ps and round 2 -4.3 ps).
The top's global route ended with 336,586 overflow.

The tile's routed database before the ECO (``route.odb``, which the
router left with no marker after five iterations) was streamed to GDS with the flow's own
``def2stream.py`` and the same layer file as ``make final-tile``, and
checked::

    PASS  M1         0 gaps under 18 nm in solver_tile, whole layout
    PASS  M2         0 gaps under 18 nm in solver_tile, whole layout
    PASS  M3         0 gaps under 18 nm in solver_tile, whole layout
    metal_spacing solver_tile: 0 failed, 3 passed

It took 1 minute 44 seconds at two threads. ECO round 3 then ended as in
the signed-off build (setup +1.4 ps, hold +2.1 ps, no slew or capacitance
pin, final setup +1.43 ps and hold +2.11 ps), and ``make check-spacing-tile``
on the tile's ``final.gds`` printed::

    PASS  M1         0 gaps under 18 nm in solver_tile, whole layout
    PASS  M2         0 gaps under 18 nm in solver_tile, whole layout
    PASS  M3         0 gaps under 18 nm in solver_tile, whole layout
    metal_spacing solver_tile: 0 failed, 3 passed

in 1 minute 39 seconds at four threads. The signed-off tile thus has no M1
to M3 gap under 18 nm. Sign-off's ``drc`` did not report one either, but
for the reason of section 2 its pass could not have shown it.

The top's detailed route is bounded to two iterations (``DROUTE_END_ITER=1``)
because its global route does not converge. At three threads its first
iteration took 1 hour 53 minutes and left 584,099 router markers. Those on
M1 to M3 are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Router marker
     - M1
     - M2
     - M3
   * - Metal Spacing
     - 61
     - 1,341
     - 3,180
   * - EOL (end-of-line spacing)
     - 0
     - 1,751
     - 1,005
   * - eolKeepOut
     - 0
     - 7,267
     - 3,429
   * - Short
     - 0
     - 6,087
     - 3,413

The second iteration could not end within this session, so the run was
stopped. The same global route was then routed once more with only the
first iteration (``DROUTE_END_ITER=0``, 14 threads, ``route.tcl`` run by hand
in a scratch folder, not through make). It took 31 minutes and ended with
the same 584,099 markers and the same table. Its ``route.odb`` was streamed
with the flow's ``def2stream.py``, the tile's ``final.gds`` above and the
tile's LEF, and ``scripts/metal_spacing.py --threads 8`` on that GDS
(262 MB, 7 minutes) printed::

    FAIL  M1         61 gaps under 18 nm in solver_top (narrowest 9.0 nm), limit 0
    FAIL  M2         1889 gaps under 18 nm in solver_top (narrowest 0.0 nm), limit 0
    FAIL  M3         4186 gaps under 18 nm in solver_top (narrowest 1.0 nm), limit 0
    metal_spacing solver_top: 3 failed, 0 passed

The first M1 places include (246.736, 171.351) um, at the x of the M1 place
of section 1. Some places are counted twice, where one gap gives markers
whose centres differ by a grid step. Of these places, 22 on M1, 550 on M2 and
1,640 on M3 lie within 0.05 um of a marker in the router's report of the
same iteration (metal spacing, end-of-line and shorts). That report holds
fewer markers than the router's count; the rest of the places were not
traced. This is one iteration, where ``make route-top`` runs two, so the
figures are not those of the flow's top GDS.

The gaps lie in the top's own wiring, where the route is congested. The
flow's stock design and the tile, both routed to convergence, have none
under the check.

5 The Top's Final GDS From Make
===============================

``make signoff`` runs ``check-spacing-tile`` and ``check-spacing-top``
after the sign-off runs, from commit ``7095b31``. The top was then laid out
through make on the build of section 4: its build folder up to the global
route (flow ``6c32048``, 336,586 overflow) was taken into the main build
folder beside the tile of section 4, and ``make final-top THREADS=12`` ran
the detailed route, the final stage and the GDS. The flow's files are
those of commit ``6c32048``. The detailed route took 1 hour 18 minutes.
Its first iteration ended with the same 584,099 markers as in section 4,
and its second with 197,791. Those on M1 to M3 are listed in the following
table.

.. list-table::
   :header-rows: 1

   * - Router marker after two iterations
     - M1
     - M2
     - M3
   * - Metal Spacing
     - 38
     - 1,310
     - 2,703
   * - EOL (end-of-line spacing)
     - 0
     - 1,557
     - 885
   * - eolKeepOut
     - 0
     - 5,747
     - 3,240
   * - Short
     - 0
     - 6,791
     - 1,994

M6 holds most of the rest (117,777 metal spacing markers). The flow's own
final report gave setup -1,044.28 ps (614 endpoints) and hold -489.24 ps
(5,044 endpoints) on the extracted route; sign-off was not run on this
layout. ``make check-spacing-top SPACING_THREADS=8`` on
``build/solver_top/final.gds`` (292 MB, 6 minutes 54 seconds) printed::

    FAIL  M1         38 gaps under 18 nm in solver_top (narrowest 9.0 nm), limit 0
    FAIL  M2         1282 gaps under 18 nm in solver_top (narrowest 1.0 nm), limit 0
    FAIL  M3         3665 gaps under 18 nm in solver_top (narrowest 1.0 nm), limit 0
    metal_spacing solver_top: 3 failed, 0 passed

and ``make check-spacing-tile`` on the tile's ``final.gds`` passed again
with 0 on each layer. Every place lies in the top's channels, outside the
tiles' outlines. Of them, 17 on M1, 1,231 on M2 and 3,008 on M3 lie in the
spine between the tile rows (y 168.9 to 177.0 um). On the GDS of the
single iteration of section 4, 585 M2 and 19 M3 places lay inside tiles 2,
3 and 5, where top nets left a reserved M6 track and stepped down to M2
through the tile's obstructions (``net4473`` at (227.4, 34.2) um); the
second iteration removed them.

Of the fifteen places that the fault's report gives (two on M1, four on M2
and nine on M3), five match a place of this run within 0.01 um: M1
(246.736, 171.279), M2 (176.976, 157.426) and (343.382, 177.645), M3
(176.934, 146.584) and (343.334, 286.449). Two more lie 0.14 and 0.34 um
from one, and eight lie 0.7 to 41 um from the nearest. At M2 (74.691,
174.465) this GDS has gaps of 27 and 18 nm only. The two routes therefore
differ after the first iteration. This run used 12 threads; whether the
second iteration depends on the thread count was not tested.

The whole ``make signoff`` target was run with ``SIGNOFF=true`` in place
of the sign-off command, so that its own checks ran on this layout without
sign-off's runs. It ran ``check-layout-tile`` (clock-layers fails),
``check-layout-top`` (clock-layers, 234 segments on 145 nets; reserved, 6
signal shapes; clk_core skew 405.4 ps fail; reserved-macros, channels,
outline and SLVT 10.2% pass), ``check-spacing-tile`` (pass),
``check-spacing-top`` (the failure above), and then ``flat-timing`` and
``ir-sum``, which failed for want of sign-off's netlists, SPEF and IR
files, and the shift simulation of the routed netlists, which passed (the
tile's 4 chains, the top's 33). The target failed, as it must, after 58
minutes. A full ``make signoff`` with the sign-off command was not run on
this layout.

6 Open
======

- The top's M1 to M3 gaps come from its unconverged detailed route, which
  is the open routability item of the top. They stay a miss in
  ``signoff/pending`` (``top_metal_spacing``) with the figures of section 5
  until the top routes without markers.
- Sign-off's deck keeps its fault; the own check stands in for rules
  M1.S.1, M2.S.1 and M3.S.1 at both levels (``tile_metal_spacing``,
  ``top_metal_spacing``, reasons starting with ``tool:``).
- The check reads datatype 0, as the deck does. It measures the 18 nm
  minimum only, not the wider spacing rules that depend on edge length
  (M1.S.2 to M1.S.6 and their M2 and M3 twins).
