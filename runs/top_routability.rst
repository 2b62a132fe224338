.. ---------------------------------------------------------------------------
.. top_routability.rst  Top global-route trials on unit regions and capacity
.. ---------------------------------------------------------------------------

=====================================================
Run: Top Routability, Unit Regions and Router Capacity
=====================================================

1 Result
========

The top's global route still overflows on M6 over the tiles in every trial.
A floorplan with 7.8 um tile gaps took the overflow from 449,633 to 419,492
(10 congestion iterations). The unit region plan of section 3, the first
attempt at placing the top's own logic by plan, made every figure worse
against the same flow without regions: wire length after placement +16%,
setup after the tree -1,092 ps against -259 ps, and global-route overflow
1,193,772 against 419,492. It is kept in the flow as an option
(``REGION_UTILIZATION``) and is not in ``TOP_SETTINGS``. Neither way of
giving the global router the true M6 capacity over the tiles worked in this
OpenROAD (section 4). The top's detailed route was not started, since no
global route came near zero overflow.

A second region plan (trial g3, section 7) held the decoder, the scalar
unit, the sequencer with the launch and the output path each in a vertical
channel, so that their own nets would run on vertical layers. It also made
every figure worse: placement wire length +37%, setup after placement
-867.5 ps, and overflow 820,281. ``scripts/cut_units.tcl`` shows why
(section 6): most nets at the worst cuts are nets inside one unit, which
the 8 um channels stretch into a line, along the spine or, in g3, up a
channel, and the buses between units then cross the tiles instead. With the
wider gaps, the spine regions and the channel regions, three placement
plans have missed, and the router models of section 4 did not help. The
best figure stays 419,492 (t1). What is left is outside the layout: fewer
wires across the die, or room for the top's units in one place, which is a
change of the architecture and needs the plan reviewed again.

The same run (t1) shows the scan and port changes of this commit at the
global route: all 163 output ports and ``scan_en`` meet a buffer by their
pin, chains 0 to 31 end on an output FIFO register 0.74 to 8.04 um from
their ``scan_out`` port, and the worst ``scan_out`` setup slack on
global-route parasitics is +841.9 ps (sign-off read -1,000 ps at
``scan_out[1]`` on the previous top). With the scan enable timed on its
shift budget, placement ended at -102.4 ps (the previous top -100.5 ps)
instead of -832 ps, and the tree added 2,687 hold buffers.

Trials r1 and r3 ran on the tile views of the previous tile build, trial t1
on views written from the global route of the tile in Run: Tile Closure on
Global-Route Repair and Two ECO Rounds (latency 278.4 ps at
SS in both). All ran by scripts that repeat the make recipes with the
settings of ``TOP_SETTINGS`` in a separate folder, 3 or 4 threads, on the
flow of commit ``0f795f7`` (t1 with the scan stitch of the next commit).

2 Where the Nets Cross
======================

``scripts/cut_crossings.tcl`` counts, at vertical cuts every 40 um and at
the centre, the signal nets with pins on both sides (split into nets
between the top's own cells and nets with a tile pin or port), and once the
database holds a global route, the capacity and usage that the router
counts on M2, M4 and M6 in the column of routing cells at the cut. The
router counts obstructions as usage, so capacity less usage is what is
left. On the global route of trial r3 (section 5)::

      x (um)    nets     own    tile   router capacity / usage per layer
       320.0     914     902      12   M2 8870 / 8782  M4 7208 / 7085  M6 5406 / 5667  left    -50
       360.0    1295    1265      30   M2 8870 / 8782  M4 7208 / 7080  M6 5406 / 5946  left   -324
       400.0    1138     949     189   M2 8870 / 8773  M4 7208 / 7102  M6 5406 / 5998  left   -389
       440.0    1125     756     369   M2 8870 / 8762  M4 7208 / 7052  M6 5406 / 5806  left   -136
       480.0    1079     748     331   M2 8870 / 8764  M4 7208 / 7055  M6 5406 / 5762  left    -97
       600.0     558     373     185   M2 8870 / 8708  M4 7208 / 6970  M6 5406 / 5403  left    403

The cuts over the centre tiles (x = 320 to 480 um) are short of 50 to 389
horizontal tracks, and 750 to 1,265 of the nets there join cells of the
top's own logic. The cuts at the gaps (x = 346 and 520 um, not listed) have
room, since the router counts no obstruction there.

3 Unit Regions
==============

Synthesis flattens the top, so only registers keep their unit's name.
``flow/regions_top.tcl`` labels every other cell with the unit that most of
its neighbours belong to (majority votes over nets of fanout 12 or less,
settled in 15 rounds, 25,613 cells), sums the cell area of each unit, and
sizes a region for each group at a stated utilization. With
``REGION_UTILIZATION=0.55`` the plan was:

.. list-table::
   :header-rows: 1

   * - Group
     - Units
     - Place
     - Cells (um2)
     - Region (um2)
   * - west
     - ``packet_decoder``, ``contrib_router``, core reset synchronizer
     - spine from the west edge
     - 412.0
     - 749.1
   * - east
     - ``output_fifo``, ``output_packer``, ``map_transmit``, map reset
       synchronizer
     - spine from the east edge
     - 681.9
     - 1,239.9
   * - scalar
     - ``scalar_unit``
     - centre gap, both rows
     - 1,367.4
     - 2,511.6
   * - centre spine
     - ``result_merge``, ``bcast_launch``, ``bcast_pipe``, ``sequencer``
     - spine around the centre
     - 1,491.9
     - 2,712.5

The regions guide global placement and are removed before legalization,
because the detailed placer crashed on grouped cells with padding (a null
master in ``dpl::PlacementDRC::checkPadding``, called from
``Opendp::placeGroups2``).

The placed units show why the plan lost. Without regions the placer puts
``bcast_launch``, ``bcast_pipe`` and ``sequencer`` east of the centre
(x = 450 to 690 um), next to the output path, ``scalar_unit`` in the centre
gap and ``result_merge`` along the whole spine. The plan pulled the launch,
pipe and sequencer into a 340 um stretch of the spine, which the internal
nets of the cluster then cross, and the west group's bus into it crossed
x = 120 to 320 um (631 to 877 own-logic nets against 59 to 467 without
regions).

4 The Router's M6 Capacity
==========================

Over a tile the top may use one M6 track in five. The router's routing cell
is 0.57 um (15 M3 pitches), and it counted an M6 resource of 680,437 where
one track in five would give about 936,000. Three models were tried on the
same tree database, each with no congestion iteration:

.. list-table::
   :header-rows: 1

   * - Model of the tiles' M6
     - M6 resource
     - Overflow
   * - obstructions drawn by the top, one per reserved period (flow)
     - 680,437
     - 419,607 after 10 iterations
   * - one obstruction per blocked track (16,104 in all)
     - 680,437
     - 459,320
   * - no obstruction, region adjustment 0.8 over each tile
     - 1,344,669
     - 406,578
   * - no obstruction, region adjustment 0.85
     - 1,344,669
     - 406,578
   * - no obstruction, region adjustment 0.9
     - 1,349,237
     - 406,434

Drawn obstructions leave the router about half of the tracks that stay open,
however they are drawn. A region adjustment gives it about half again more
than there are, and barely changes with its value. The routing cell size is
15 pitches of the guide layer in this OpenROAD, with no command to set it,
so a cell of two reserved periods (0.64 um) could not be tried. The flow
keeps the drawn obstructions, which err on the safe side. The detailed
router now gets the tile's obstructions in the master instead
(``flow/tile_view.tcl``), so the final database carries the tile's own view
and the macros check can pass.

5 Trials
========

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Placement HPWL (um)
     - Setup after placement, tree (ps)
     - Overflow (M6)
     - Wire length (um)
   * - r0
     - previous top (flow ``f464705``), 6 um tile gaps, scan enable held
     - 665,650
     - -100.5, -385.7
     - 449,633 (420,500)
     - 1,329,646
   * - r3
     - 7.8 um tile gaps, 4.3 um side strips, scan enable at the core period
     - 644,055
     - -832.0, -1,408
     - 419,607 (391,561)
     - 1,303,308
   * - t1
     - as r3, scan enable on its shift budget, chain ends and port buffers,
       new tile views
     - 644,055
     - -102.4, -259.0
     - 419,492 (391,678)
     - 1,303,260
   * - r1
     - as t1 without the new stitch, unit regions of section 3
     - 749,306
     - -422.6, -1,092
     - 1,193,772 (957,637)
     - 2,034,336

A run of 30 congestion iterations on r3's tree was stopped at iteration 12
to free cores for the tile; the router prints its overflow only at the end,
so it gave no figure. On t1's global-route parasitics setup is -2,091 ps
and hold -791 ps (1,407 and 3,688 endpoints), on routes that detour round
the overflow.

6 Units at the Cuts
===================

``scripts/cut_units.tcl`` labels every cell of the top with its unit, as
``flow/regions_top.tcl`` does, and lists the own-logic nets at each
vertical cut by driving and receiving unit. On t1's placed database
(CUTS 200 280 360 440 520, nets of 15 or more listed)::

    cut 360.0 um: 1226 own-logic nets
        411  u_scalar_unit > u_scalar_unit
        232  u_result_merge > u_result_merge
        208  u_bcast_pipe > u_bcast_pipe
        114  u_contrib_router > u_contrib_router
         56  u_packet_decoder > u_packet_decoder
         52  u_result_merge > u_scalar_unit
         34  u_scalar_unit > u_scalar_unit, u_sequencer
    cut 520.0 um: 1361 own-logic nets
        549  u_result_merge > u_result_merge
        311  u_scalar_unit > u_scalar_unit
        125  u_sequencer > u_sequencer
         76  u_bcast_launch > u_bcast_launch
         69  u_bcast_pipe > u_bcast_pipe

At x = 360 um, 1,021 of the 1,226 nets join cells of one unit, and only
about 160 run between units. The scalar unit alone (1,367 um2 of cells)
needs about 3,400 um2 at the placement density of 0.40, which in an 8 um
spine is about 420 um of length, so its own nets cross every cut over the
centre tiles. The plan's estimate of about 420 nets along the die counted
the buses between units (broadcast, contributions, result chain) and not
the units' own nets.

7 Trial g3: Units in the Vertical Channels
==========================================

``REGION_PLAN=channels`` (``flow/regions_top.tcl``) puts each group in one
vertical channel, in a box centred on the spine whose height follows from
the group's cell area at ``REGION_UTILIZATION=0.55``, and labels cells over
all twelve units, so that the result merge, the broadcast pipe and the
contribution router keep their own cells and stay free::

    group          place        cells um2  room um2   util  units
    west           channel_0        342.0     621.7   0.55  u_packet_decoder u_reset_sync_core
    scalar         channel_2       1367.4    2486.2   0.55  u_scalar_unit
    control        channel_3        360.4     655.3   0.55  u_sequencer u_bcast_launch
    east           channel_4        681.9    1239.9   0.55  u_output_fifo u_output_packer u_map_transmit u_reset_sync_map
    cells in no region: 6691

The trial started from t1's scan database and ran the working flow of this
commit with 3 threads (``scripts`` as in section 1). Figures against t1:

.. list-table::
   :header-rows: 1

   * - Figure
     - t1 (no regions)
     - g3 (channel regions)
   * - HPWL after global placement (um)
     - 644,055
     - 880,148
   * - HPWL after placement repair (um)
     - 670,117
     - 986,364
   * - setup after placement, after the tree (ps)
     - -102.4, -259.0
     - -867.5, -968.8
   * - hold buffers of the tree stage
     - 2,687
     - 2,339
   * - overflow (M6)
     - 419,492 (391,678)
     - 820,281 (755,961)
   * - global-route wire length (um)
     - 1,303,260
     - 1,845,635
   * - setup, hold on global-route parasitics (ps)
     - -2,091, -791
     - -2,345, -771

The own-logic nets at the cuts on g3's placed database::

    cut 200.0 um: 785 own-logic nets    (t1 199)
    cut 280.0 um: 1075 own-logic nets   (t1 517)
    cut 360.0 um: 1243 own-logic nets   (t1 1226)
    cut 440.0 um: 851 own-logic nets    (t1 727)
    cut 520.0 um: 993 own-logic nets    (t1 1361)

The scalar unit's own nets at x = 360 um fell from 411 to 136, but the
decoder in the west strip (4.3 um wide) reached x = 200 to 440 um with 98
to 377 of its own nets, and the launch's with 102 to 157. The boxes guide
global placement only and are removed before the placement stage, whose
repair and legalization then spread the groups: on the global placement
database no unit had 100 own nets at x = 200 um (647 nets in all), and
after the placement stage the decoder alone had 377 there. The buses between the channels, from the decoder to the scalar unit
and the sequencer, now run the width of two tiles. The plan is kept as an
option and is not in ``TOP_SETTINGS``.

8 Open
======

The top's own logic crosses the centre tiles on 750 to 1,265 nets, most of
them inside one unit, and the router finds no room for them on M6 near the
spine. Three placement plans (wider gaps, spine regions, channel regions)
and three router capacity models have not brought the overflow under
419,492. Not tried: a router model of the true M6 capacity (the routing
cell size cannot be set in this OpenROAD), and, beyond the layout, fewer
wires across the die or room for the top's units in one place. The last
two change the architecture (for instance a result merge and broadcast
stage beside each tile, or a wider spine than the 8 um channel rule
allows), so they need the plan reviewed again before any RTL or floorplan
change.

9 Pictures
==========

``runs/solver_top_congestion.png`` (trial t1) and
``runs/solver_top_congestion_regions.png`` (trial r1) are drawn by
``scripts/congestion_image.tcl`` from the global-route databases. Each 4 um
bin is shaded by the highest M6 usage over capacity of its routing cells,
obstructions counted as usage: the lightest shade up to 1.0, the darkest
from 1.3. Over capacity were 7,972 bins in t1 and 8,444 in r1, in a band of
about 80 um on each side of the spine. With regions the band reaches the
west tiles and is denser over the centre.
