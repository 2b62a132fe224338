.. ---------------------------------------------------------------------------
.. solver_top_route.rst  Top clock tree and routing, three passes
.. ---------------------------------------------------------------------------

=================================
Run: Top Clock Tree, First Pass
=================================

1 Result
========

The top of commit ``262158c`` was placed again on the tile abstract written
from the clock-tree database of the tile of commit ``ddb6435``
(``ABSTRACT_SOURCE=cts``), and its stages were run by hand with the
Makefile's settings: ``floorplan_top.tcl``, ``scan.tcl``,
``place_global.tcl``, ``place_detail.tcl``, ``scan_stitch.tcl`` (33 chains,
5,381 scan flops) and ``cts.tcl``. The clock tree was built and balanced
against the tiles, but timing repair after the tree did not finish its first
iteration in 25 minutes, so global route started from the saved tree
(``tree.odb``) and was stopped unfinished when the session's time ran short.
The top is neither routed nor streamed.

2 Balance Against the Tiles
===========================

The tiles' clock pins are held off the tree, fed by a root buffer and one
leaf buffer beside each tile, and the earlier side gets a buffer a round at
its root. The tile abstract gave a mean latency of 167.8 ps inside the tile
at SS. The rounds printed::

    balance round 0: top registers 796.3 ps, block registers 550.9 ps
    balance round 5: top registers 792.8 ps, block registers 693.7 ps
    balance round 9: top registers 793.0 ps, block registers 797.4 ps

The tiles' registers and the top's thus meet within 5 ps on average, but
the top's own tree is about 800 ps deep. The tree builder put the 44 clock
gates on a tree of their own and then added 81 delay buffers (CTS-0037) at
the root of the register tree to match it, and the long, thin channels add
some 14 levels. ``report_clock_skew`` read 368.8 ps between a register of
``u_bcast_launch`` (853.1 ps) and its clock gate (492.6 ps).

3 Diagnosis
===========

With the scan enable timed in the flow, scan inputs and the enable were
repaired as functional paths into both clocks (-2,174 ps at
``u_map_transmit.data_register[51]``), so the top now keeps the functional
SDC as signed off. The remaining failures after the tree (-1,433 ps) were
scan inputs whose nets were stitched after placement repair and left
unbuffered (a slew of 4,391 ps at ``u_output_packer.wr_data[29]/SI``).
``cts.tcl`` now runs ``repair_design`` after the tree, which brought the
worst slack to -473 ps at ``u_scalar_unit.u_fma_lane``, where repair then
stalled.

4 Open
======

The depth of the top's tree, the clock gates' own tree, timing repair,
routing, GDS and every sign-off check of the top are open. The abstract it
used comes from an older tile, before the RTL freeze.

5 Second Pass
=============

The top was built again on the 165 x 161 um tile (die 692 x 346 um) with the
flow of commit ``f933b4b``, on the tile abstract of the clock-tree database.
Global placement with the routability passes inflated the channel cells by
39% and stopped with ``GPL-0305`` (RePlAce diverged), so the top now places
without them (``PLACE_ROUTABILITY=0``). Legalization then failed on six
long-wire buffers over the tiles (``DPL-0036``), which a wider search
(``DPL_MAX_DISPLACEMENT``) cured. The placed top read -168.7 ps. Setup
repair after the tree stalled at its first row (-293.8 ps, 279 endpoints)
for over ten minutes and was skipped (``SKIP_SETUP_REPAIR``). The tree then
balanced the tiles' registers against the top's at 748.2 and 751.0 ps, hold
repair added 2,263 buffers, and the stage ended at -293.8 ps setup and
+2.2 ps hold.

Global route ran 50 extra iterations without clearing the overflow, took
the non-default rules off the clock nets and started again. It was stopped
after about 75 minutes, and a run bounded to five iterations a round
(``GROUTE_ITERATIONS=5``) was still in its congestion rounds after 90
minutes when the session's time ran out. The top has no routed database,
GDS or sign-off run, and the cause of the congestion has not been read.

6 Congestion Read
=================

The clock-tree database of the second pass was routed globally with a
single congestion iteration and the clock non-default rules taken off, by a
script outside the flow, and its congestion report was binned by place
(M2 to M7, adjustments M2 0.45 and M3 to M7 0.25)::

    [INFO GRT-0096] Final congestion report:
    M2              516411        434388           84.12%            28 /  2 / 315257
    M4              681280        385332           56.56%            20 /  1 / 247096
    M6              464286        174456           37.58%            12 /  2 / 102449
    Total          3462273       1510557           43.63%            65 / 41 / 858581

Nine tenths of the overflow lay within 25 um of the spine (y 144 to 196 um)
and east of x = 360 um, in routing cells over the tiles whose capacity was
0. The placed cells gave the cause: the spine held up to 490 um2 of cells in
each 80 x 8 um bin, 77% of its area, at ``PLACE_DENSITY`` 0.70, while the
gaps between tiles and the north and south strips were nearly empty. The
top's cells (5,341 um2 with the tree and 2,263 hold buffers) fill 20% of the
channels, but the placer had packed them into the spine, whose own cells
then took the M2 and M4 tracks that the buses and the tile pins need, so
the router spilled onto the tiles.

Two other causes were tried on the same database and ruled out as the main
one: with the M6 and M7 adjustment at 0 the overflow fell only from 858,581
to 807,035, and with the tile's M6 obstructions taken out of the abstract
altogether (a trial copy of the LEF, not a layout) it stayed at 429,705.
The 0.25 adjustment still rounds a routing cell over a tile, which holds one
or two of the open M6 tracks, down to none, so the top now sets M6 and M7
to 0 (``GROUTE_ADJUSTMENTS``).

Read from the same abstract: the tile's supply stacks from its M6 straps to
its M8 pins draw full-width horizontal M7 bars in pairs every 10.88 um. The
top cannot cross a tile on M7 upright, so its buses over the tiles run on
the open M6 tracks and change layer in the gaps between tiles.

The top was then placed at ``PLACE_DENSITY`` 0.40: the spine bins now hold
about 200 um2 (31%), and the gaps and strips take the rest.

7 Third Pass
============

Flow of commit ``aeadf67``, tile views read again from the tile's final
database with the SPEF read back (runs/solver_tile_gds.rst, section 5).
Commands, 8 threads unless stated::

    make build/solver_top/cts.odb SKIP_SETUP_REPAIR=1
    make build/solver_top/groute.odb GROUTE_ITERATIONS=3 GROUTE_CLOCK_NDR=0 SKIP_GROUTE_REPAIR=1
    make build/solver_top/route.odb DROUTE_END_ITER=1 THREADS=14

Placement at density 0.40 read -67.5 ps setup (TNS -272 ps). The first clock-tree run showed a fault in
the balance loop: once a buffer stood in front of the tiles' root, the next
buffer for the top's tree went in front of both, so every round added about
26 ps to both sides and 40 rounds ran::

    balance round 0: top registers 679.4 ps, block registers 661.5 ps
    balance round 39: top registers 1755.0 ps, block registers 1767.3 ps

The run was stopped and ``cts.tcl`` now follows the tiles' entry on the
clock net and stops when the order flips. The second run printed::

    latency inside a block: 257.0 ps
    balance round 0: top registers 679.4 ps, block registers 661.5 ps
    balance round 1: top registers 677.3 ps, block registers 701.8 ps
    balance: order flipped, one buffer step from even

so the tiles' registers stand 24.5 ps after the top's on the mean, at SS on
placement parasitics. Hold repair added 2,921 buffers. The stage ended at
-381.9 ps setup (339 endpoints, TNS -19.9 ns; the worst are scan paths from
``scan_in`` and the tiles' ``scan_out``, which the flow times as data) and
+5.0 ps hold.

Global route with unbounded iterations ran 25 extra iterations in about 35
minutes without a report of progress and was stopped. A congestion-only
trial on the new clock-tree database gave 651,917 after one iteration
(807,035 on the placement at density 0.70 with the same settings), with the
overflow still within 25 um of the spine over the tiles. A further trial
with the tile's M7 obstructions taken out of a copy of the abstract gave
654,543, so the M7 bars do not limit the router's view. The nets in the
overflow are the tile interfaces: ``bcast_data`` (2,413 routing cells),
``result_data`` (1,424), ``scan_out`` (1,207) and ``contrib_data``
(1,008). Counted at vertical cuts, up to 1,210 nets cross x = 380 um,
against about 350 horizontal tracks in the 8 um spine.

The bounded global route (three iterations, no clock spacing rule, no
repair) ended at 666,227 overflow, -634.2 ps setup and -134.7 ps hold on its
parasitics. Detailed routing was started on it to carry the top through to
GDS. Its first iteration took 1 hour 48 minutes and ended with 3,579,386
violations; the second stood at 1,885,174 after 60% when it was stopped,
since the session had no time left for fill, GDS and sign-off.

Diagnosis: with 8 um channels, the tile pins all on the spine edge and the
tiles' M6 tracks reachable only through the gaps between tiles, the top's
horizontal demand along the spine is about three times its tracks. A
placement density or a layer adjustment does not change that. What would:
tile pins spread along the edge so that the interface nets do not all run
along the spine, the tiles' M6 to M8 stacks drawn so that M7 can cross a
tile (the top could then drop from the open M6 tracks to the pins), or the
broadcast and result stages placed against each tile's pins. Each needs the
tile or the floorplan built again; none was tried.

The top has no routed database, GDS or layout sign-off run. Its function
checks were run on their own: ``signoff run signoff/solver_top.toml --only
lock,design,bench,coverage,mutants,size`` passed all six (bench 16 of 16,
mutants in 1,329 s, 25,621 synthesized cells).

8 The Global Router's View of a Tile
====================================

The trial of section 7 that took the tile's M7 obstructions out of the
abstract left the router's M7 resource unchanged (502,620, which is the
channels alone), so that trial did not test what it was meant to. Trials on
the third pass's clock-tree database, one congestion iteration each, with
copies of the abstract, gave::

    abstract copy                              M6 resource   M7 resource   overflow
    as written (M6 and M7 obstructions)            685,117       502,620    654,543
    M7 and M8 obstructions taken out               685,117       502,620    654,543
    M6 obstructions taken out                    3,042,201     4,314,346    429,705
    M6 and M7 taken out, M6 drawn at the top       695,521     4,816,115    531,595

The router merges a block's obstructions layer by layer, and with M6
obstructed it counts no M7 capacity over any tile, whatever the M7 shapes.
Drawn as obstructions of the top, the same M6 shapes keep M6 as before and
leave M7 open. Since commit ``456194f`` the abstract writes
``solver_tile_top.lef`` without the M6 obstructions for the top's flow, and
``floorplan_top.tcl`` draws them over each tile (4,032 obstructions). The
detailed router was always given the tile's real M6 shapes; only the global
router's model changes.

The same trials show that the global router counts about two thirds of the
reserved M6 tracks over a tile (an M6 resource of 695,521, where one track
in five would give about 875,000). Shrinking each obstruction by 2 or 8 nm
on each side changed nothing (695,521 both), so the loss is the router's
rounding per routing cell of 0.57 um, not the spacing at the edges.

Crossing counts on the clock-tree database, nets followed through buffers
to their first logic cell or tile pin, at x = 380 um (1,196 nets in all):
``result_data`` 140, ``bcast_data`` about 190, ``contrib_data`` 123,
``scan_out`` 16, and about 650 between cells of the top's own logic
(scalar unit, result merge, sequencer, packet decoder) that the placer
spread along the channels.

9 Fourth Pass, on the Rebuilt Tile's Floorplan View
===================================================

The tile was built again from its floorplan with the supply stacks of
commit ``456194f`` (runs/solver_tile_gds.rst, section 7). Its LEF was
written from the tile's floorplan database, which already holds the pins,
the grid and the rule-drawn obstructions of the final view; the timing
views and latency were the previous tile's (257.0 ps). The top was run
through placement, tree and a bounded global route on them by a script
outside the make chain (to a separate build folder), with the settings of
``TOP_SETTINGS`` and ``SKIP_SETUP_REPAIR=1``, then ``GROUTE_ITERATIONS=10
GROUTE_CLOCK_NDR=0 SKIP_GROUTE_REPAIR=1``, 6 threads. It printed::

    tile M6 obstructions drawn at the top: 4032
    balance round 1: top registers 676.3 ps, block registers 701.9 ps
    Inserted 2868 hold buffers.
    worst slack max -385.33  (after the tree, placement parasitics)
    worst slack min 3.81
    M6   695521   605083   87.00%   11 / 1 / 434083
    M7  4738309   489972   10.34%    2 / 6 /   2403
    Total                              34 / 12 / 465266
    worst slack max -1325.30  (global-route parasitics)

With M7 open, the routes now use the reserved M6 tracks over the whole
height of the tiles (overflow from y = 96 to 250 um, against 144 to 196 um
in section 6) and M6 becomes the limit: 87% of the resource the router
counts, 434,083 of the 465,266 overflow, nearly all in routing cells where
the rounding above leaves no M6 track. The wire length grew from 954,157
to 1,310,582 um and setup on these parasitics fell to -1,325 ps.

A second model was tried on the same tree database: no M6 obstructions for
the global router, and a region adjustment of 0.72 on M6 over each tile,
which the router turned into about a third of the M6 tracks (resource
1,336,681, more than the one in five the tile leaves). One iteration gave
354,057 overflow (M6 346,838); ten gave about 210,000 (M6 192,028). Even
with that optimistic capacity the overflow does not clear in ten
iterations. A run of forty was stopped after fourteen to give the tile's
detailed route the cores. The other global router (``global_route
-use_cugr``) on the obstruction model ended with 28,501 nets in overflow,
a wire overflow of 321,775 and 2,098,202 um of wire.

Diagnosis: over the tiles only one M6 track in five is open to the top,
M6 is the top's only horizontal layer there, and the top's horizontal
demand (1,196 nets at the worst cut, over half of them the top's own logic
spread along 8 um channels) is about what the spine and the reserved
tracks hold together. Detailed routing was not started. What is left to
try: keep the top's own modules compact (placement regions for the scalar
unit, sequencer and result merge at the centre of the spine) so that their
nets stop running along the die; a global-route cell a whole number of
reserved periods high (1.6 um), so that the router counts the reserved
tracks as the detailed router sees them; and then a detailed-route trial
on the region model.
