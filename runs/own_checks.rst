.. ---------------------------------------------------------------------------
.. own_checks.rst  Layout, flat timing and IR checks outside sign-off
.. ---------------------------------------------------------------------------

==========================================
Run: Own Layout, Timing and IR Checks
==========================================

1 Checks
========

Sign-off judges each level on its own and leaves out the rules that the
Specification adds for this engine: clock trunk layers, reserved tracks,
cell padding, skew inside a tile and across levels, utilization, the top's
channels and outline, the SLVT share, flat timing and the IR drop of both
levels added together. Three scripts cover them. Each prints one ``PASS`` or
``FAIL`` line per item with its figure and limit, and exits non-zero on any
``FAIL``. A missing file, an unreadable report or a database that lacks what
an item needs (wires, a clock tree) gives ``FAIL``, never ``PASS``. The make
targets are in ``flow/checks.mk`` and run with two threads.

The items of ``scripts/check_layout.tcl`` (``make check-layout-tile`` and
``check-layout-top``, on ``route.odb`` of each level unless ``TILE_LAYOUT``
or ``TOP_LAYOUT`` names another database) are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Item
     - What is counted
     - Limit
   * - ``clock-layers``
     - wire segments longer than 1 um off the trunk layers (M5 and M6 in the
       tile, M6 and M7 at the top) on every clock net that drives no flop,
       clock gate or macro directly. Clock nets are those marked ``CLOCK``
       and the nets behind any buffer or inverter that they drive.
     - 0
   * - ``reserved``
     - signal, clock and supply shapes (wires and via metal) whose extent
       contains the centre line of a reserved track, every fifth M6 track in
       the tile and every fourth M7 track at the top, counted from the die
       origin as the floorplan reserves them
     - 0
   * - ``padding``
     - cells of a master with five or more signal pins that lie less than
       one site (0.054 um) from another cell in their row. Fill and decap
       do not count as neighbours, taps do.
     - 0
   * - ``skew``
     - for each clock, latest minus earliest arrival of the active edge at
       the flops' clock pins, at SS with the SDC's derates, propagated
       clocks and extracted parasitics. Clock gates, latches and macros are
       not sinks.
     - 80 ps
   * - ``utilization`` (tile)
     - cell area over the core area less the macro footprints. Taps, ties,
       buffers and the clock tree are cells, fill and decap are not, because
       they take up whatever space routing leaves.
     - at least 56%
   * - ``channels`` (top)
     - widest gap from each tile to the nearest tile or die edge on each side
     - 8 um
   * - ``outline`` (top)
     - die width over height
     - 2:1
   * - ``slvt``
     - cells whose master ends in ``_SL`` over all logic cells whose master
       ends in ``_L``, ``_R`` or ``_SL``. Taps, fill and decap are left out,
       because their flavour is fixed by the floorplan and fill steps.
     - 32%

``scripts/flat_timing.tcl`` (``make flat-timing``) links the top's final
netlist with the tile's, reads the tile's SPEF once for each of
``u_tile_0`` to ``u_tile_7`` and the top's SPEF, and times the ``func``
constraints with propagated clocks, one ``sta`` session for SS and one for
FF. It checks setup and hold WNS (at least 0) at both corners and, for each
clock, the spread of the latest active-edge arrival over every flop of both
levels (at most 100 ps). Without a SPEF it fails unless
``PLACEMENT_ONLY=1`` is given, which times the netlists written from the
placed databases with no wire load.

``scripts/ir_sum.py`` (``make ir-sum``) reads ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` of each level's sign-off run, takes the largest
drop of any row from the rail's voltage (0.63 V at SS, 0 V for the ground)
and adds the two levels for each rail. The sum must be at most 3% of the
supply. Every row counts, taps included, so a level's figure can exceed
the one that sign-off reports for its loads, never fall below it.

``scripts/metal_spacing.py`` (``make check-spacing-tile`` and
``check-spacing-top``, on ``final.gds`` of each level) measures every gap
between shapes of M1, M2 and M3 (datatype 0, merged) over the whole
layout with KLayout's Euclidean space check, and counts each place closer
than the kit's minimum of 18 nm (rules M1.S.1, M2.S.1 and M3.S.1), at edges
of any length. The top's GDS holds the tiles' GDS, so its run covers both
levels. It exists because sign-off's deck drops every gap whose marker
touches an edge of 36 nm or less from those rules, which takes in the line
ends of every 18 nm wire, and because sign-off runs the deck on some
windows of a large die only (runs/metal_spacing.rst). Every place goes to
``build/checks/spacing_LEVEL.txt``; the first ten are printed. ``make
signoff`` runs both after the sign-off runs, and fails when either finds a
gap.

2 Results
=========

No routed database, no sign-off netlist or SPEF and no sign-off IR output
existed when the checks were run. The layout checks therefore ran on the
placed databases of both levels and on the tile's database after clock tree
synthesis (``cts.odb``), and flat timing on the placed netlists with
``PLACEMENT_ONLY=1``. The results of the RTL of commit ``ddb6435`` are
listed in the following table.

.. list-table::
   :header-rows: 1

   * - Item
     - Tile, placed
     - Tile, clock tree
     - Top, placed
   * - ``clock-layers``
     - FAIL, no clock tree
     - FAIL, not routed (205 trunk nets of 835 clock nets)
     - FAIL, no clock tree
   * - ``reserved``
     - FAIL, not routed (490 M6 tracks)
     - FAIL, not routed
     - FAIL, not routed (2,640 M7 tracks)
   * - ``padding``
     - PASS, 0 of 20,555 padded cells
     - PASS, 0 of 20,555 padded cells
     - PASS, 0 of 8,966 padded cells
   * - ``skew``
     - FAIL, no clock tree (6,320.7 ps)
     - FAIL, not routed (56.7 ps, placement estimate)
     - FAIL, no clock tree (``clk_core`` 295,824.5 ps, ``clk_map`` 150.8 ps)
   * - ``utilization``
     - PASS, 61.4% (9,906 of 16,123 um2)
     - PASS, 64.1% (10,340 of 16,123 um2)
     - not a limit at the top
   * - ``channels``
     -
     -
     - PASS, widest 8.000 um (north of ``u_tile_0``)
   * - ``outline``
     -
     -
     - PASS, 675.856 x 337.928 um, 2.0000:1
   * - ``slvt``
     - PASS, 12.0% (8,606 of 71,697)
     - PASS, 11.7% (8,786 of 75,066)
     - PASS, 7.2% (2,176 of 30,267)

The skew figures of the placed databases only show that the clock nets are
still unbuffered. On the tile's clock tree the flops' arrival spreads from
288.7 to 345.4 ps, within the limit on estimated wires, but the item fails
until the tile is routed and extracted.

Flat timing of the placed netlists linked all eight tiles into 651,584
instances and ran to the end at both corners. With unbuffered clocks and no
wire load its figures show only that the script works end to end, and the
verdict line says ``placement only``. The figures are listed in the
following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - setup WNS
     - -48,506.7 ps
     - -20,976.5 ps
   * - hold WNS
     - -49,826.6 ps
     - -21,805.8 ps
   * - ``clk_core`` skew over 80,286 flops (75,048 in tiles)
     - 7,637.8 ps
     - 934.6 ps
   * - ``clk_map`` skew over 147 flops
     - 0.0 ps
     - 0.0 ps

Without ``PLACEMENT_ONLY=1``, ``make flat-timing`` stops at each corner on
the missing sign-off files::

    FAIL  netlist        no file build/signoff/solver_top/layout/final.v
    FAIL  parasitics     no file build/signoff/solver_tile/parasitics/SS.spef
    flat_timing SS: not run, 4 inputs missing

``make ir-sum`` fails on both rails, since neither level has an IR output
yet::

    FAIL  ir/VDD         no file build/signoff/solver_tile/ir/VDD.voltage.csv; no file build/signoff/solver_top/ir/VDD.voltage.csv
    FAIL  ir/VSS         no file build/signoff/solver_tile/ir/VSS.voltage.csv; no file build/signoff/solver_top/ir/VSS.voltage.csv

3 Self-Tests
============

Each check has a target that must see it fail. The results are listed in
the following table.

.. list-table::
   :header-rows: 1

   * - Target
     - Damage or tightened limit
     - Seen
   * - ``check-layout-selftest``
     - copy of the tile with a padded flop moved against its neighbour and
       every RVT cell swapped to SLVT, skew limit tightened to 1 ps. A routed
       copy also gets a wire along a reserved M6 track and 5 um of M2 on the
       clock root net.
     - ``FAIL padding`` 1 of 20,555, ``FAIL slvt`` 57.6%, ``FAIL skew``
       (placed copy)
   * - ``flat-timing-selftest``
     - tile SPEF missing, then a setup limit of one period and a skew limit
       of 0 ps
     - ``FAIL parasitics`` no file, then ``FAIL setup`` (WNS -48,506.7 ps
       against 1,176 ps) and ``FAIL skew`` (7,637.8 ps against 0 ps) on the
       placed netlists
   * - ``check-spacing-selftest``
     - a drawn layout with two shapes on each of M1, M2 and M3 at 18, 17
       and 12 nm in four patterns: long sides, a line end facing a side,
       two line ends, and two corners (13, 12 and 8 nm each way)
     - ``FAIL`` on M1, M2 and M3 with exactly the 8 places under 18 nm of
       each layer, none at 18 nm (continuous integration runs it)
   * - ``ir-sum-selftest``
     - copy with every tile VDD voltage lowered by 2% of the supply and the
       top's VSS file removed
     - fails before the damage, as no IR output exists to copy. On made-up
       files of both levels the copy gave ``FAIL ir/VDD`` 3.59% and
       ``FAIL ir/VSS`` no file

The tile of commit ``8aa8018`` (p formed ahead) was checked again after
its clock tree with ``make check-layout-tile
TILE_LAYOUT=build/solver_tile/cts.odb``. It printed::

    PASS  padding        0 of 21692 cells of 273 padded masters closer than one site (0.054 um) to a neighbour, limit 0
    FAIL  skew           clk_core 68.9 ps over 10047 flop clock pins (slow corner, placement estimate), limit 80 ps, database not routed
    PASS  utilization    67.3% (10850 um2 of cells over 16123 um2 of core less macros, not routed), limit at least 56%
    PASS  slvt           11.6% (9167 SLVT, 33188 LVT, 36474 RVT logic cells, taps and fill excluded), limit 32%

The clock-layer and reserved-track items failed as unrouted.

4 Not Yet Checked
=================

The clock trunk layers, the reserved tracks and the skew inside a level
wait for ``route.odb`` of each level. Flat timing with parasitics, the skew
across levels and the IR sum wait for the sign-off runs of both levels. The
wire rules of the layout self-test were exercised only on a placed copy
with two hand-made wires, because no routed tile existed.
