.. ---------------------------------------------------------------------------
.. top_change.rst  Proposed change for a routable top
.. ---------------------------------------------------------------------------

=================================================
Pose-Graph Solver Engine: Top Routability Change
=================================================

1 Measured Cause
================

The top's global route overflows on M6 over the tiles in every trial, by
419,492 at best, and three placement plans and three router capacity models
did not bring it down (Run: Top Routability, Unit Regions and Router
Capacity, sections 3, 4, 5 and 7). Its detailed route stopped at 286,214
violations (Run: Tile Timing ECO and the Top Routed to GDS, section 5). The
overflow lies within about 80 um of the spine, while M6 over the far halves
of the tiles stays free (same run, section 7). The cuts over the centre
tiles carry 914 to 1,295 nets against 749 to 989 tracks, counted as the nets
plus the router's remaining tracks (Run: Top Routability, section 2). At the
worst cut of trial t1 (x = 360 um), 1,021 of the 1,226 nets of the top's own
logic join cells of one unit (same run, section 6), because each unit
stretches into a line in the 8 um channels.

2 The Top's Units
=================

The units are listed in the following table with their flip-flops in the
synthesized top of Run: Tile Timing ECO and the Top Routed to GDS (5,385 in
all), their cell area when each module is synthesized alone at the slow
corner without scan (an estimate, 3,137 um2 in all against 3,561 um2 for the
flat top), and their own nets at x = 360 um in trial t1 (Run: Top
Routability, section 6, which lists groups of 15 nets or more).

=========================  ==========  ===========  ==========
Unit                       Flip-flops  Alone (um2)  Nets x=360
=========================  ==========  ===========  ==========
``scalar_unit``                   887        1,066         411
``result_merge``                1,661          662         232
``output_fifo``                 1,026          458           -
``packet_decoder``                521          254          56
``sequencer``                     230          230           -
``bcast_pipe``                    430          146         208
``bcast_launch``                  235          116           -
``output_packer``                 125           82           -
``map_transmit``                  124           70           -
``contrib_router``                137           50         114
reset and link registers            9            2           -
=========================  ==========  ===========  ==========

Only two parts belong to one tile: the merge chain of ``result_merge`` (617
flip-flops, eight stages of 78 bits) and the valid and ready bits of
``contrib_router``. The nets of ``bcast_pipe`` and ``contrib_router`` at the
cut are their buses, 203 and 129 bits wide, which cross a cut once whatever
drives them. The merge chain runs east along tiles 0 to 3, back to tile 4 and
east again, so it crosses a cut three times, and ``result_merge`` has 549
own nets at x = 520 um. ``scalar_unit`` is the largest line, and its 696
port wires tie it to the sequencer, the result merge and the decoder. Moving
the per-tile parts alone would leave its 411 nets at the worst cut, so the
change also gathers the shared logic into one control column with narrow
links.

3 Change
========

3.1 Tile
--------

Each tile gets its own result merge stage. The stage takes the upstream
tile's beat on ``result_in`` when one is valid and otherwise the tile's own
beat, and drives the tile's ``result_`` outputs from its register, so a tile
waits only while an upstream beat passes, as with the top's stages now. The
tile stamps its ``tile_id`` on its own beats, and ``result_ready`` becomes
internal.

3.2 Chains and Broadcast
------------------------

The results run in two half-chains into the top's sink at the centre, tile 0
to 4 to 5 to 1 in the west and tile 3 to 7 to 6 to 2 in the east, so one
78-bit chain crosses each cut. The sink takes a beat from each half-chain in
a cycle. Two beats never meet in one reorder slot, because requests run at
most four poses ahead of the drain and slots are chosen by pose modulo 4.

``bcast_pipe`` is removed. The launch register stands at the centre and
drives all eight tiles, at most about 300 um away, where the last spine stage
drove the bus over about 700 um (Run: Top Placement, section 3). Each tile's
``bcast_credit`` returns through one register stage at the launch.

3.3 Top
-------

The shared units stand in three groups, each held inside its place. The west
group (``packet_decoder``, ``contrib_router``, the core reset synchronizer
and the tile reset tree) lies in the west strip by the ``lin_`` pins, and
the east group (``output_fifo``, ``map_transmit``, the map reset
synchronizer) in the east strip by the ``map_`` pins. The control column
holds ``scalar_unit`` in the north half of the centre gap and a cap in the
north strip, and the hub (``sequencer``, ``bcast_launch``, ``result_merge``
with its reorder buffer and sink, ``output_packer``) in the south half of
the gap, from the spine crossing down to a short cap in the south strip.

The scalar unit takes over the eight partials and the configuration and cost
registers, and its 696 port wires become a write port, a read port and a
partial port of about 124 wires. The decoder then reaches the control column
over about 66 wires instead of 287. The lane stages of the scalar unit are
placed in pipeline order along the cap, so a cut through the cap crosses one
stage register set (90 to 120 bits) with the operand, addend and result
buses, about 140 to 190 nets.

The contribution bus stays as it is, because its nets at a cut are the bus
itself, and a chain through the tiles would add 133 pins and a credit loop
to every tile. Broadcast forwarding through the tiles was not taken either,
because it crosses a cut with the same 203 nets as a centre launch, costs
203 pins a tile and gives the tiles different arrival cycles. The scalar unit
stays in the top, where the Requirements (Function) place it, so partials are
not summed along the chain. Channels, tile numbering, top ports and the tile
outline do not change.

4 Areas
=======

The moved and removed parts are listed in the following table, with cells
and placed areas shared out by flip-flops from section 2 and from the unit
labels of Run: Top Routability, sections 3 and 7 (estimates).

======================  ==========  =====  ==========  ================
Part                    Flip-flops  Cells  Placed um2  Goes to
======================  ==========  =====  ==========  ================
``bcast_pipe``                 430    886         205  removed
merge chain                    617  1,320         343  one stage a tile
answer registers               264    570         147  ``scalar_unit``
configuration and cost         224    450          90  ``scalar_unit``
======================  ==========  =====  ==========  ================

The tile gains 78 flip-flops and 78 two-input selects, about 170 cells and
33 um2 synthesized, or about 39 um2 routed at the tile's ratio of routed to
synthesized area (estimate). Its routed cells go from 10,949 um2 (Run: Tile
Timing ECO and the Top Routed to GDS, section 3) to about 10,990 um2, which
is 63.2% of the core less macros at 165 x 161 um and 56.2% at the die-area
goal of 28,750 um2, so the outline can stay or grow to the goal above 56%.
Its synthesized cells rise from 74,023 to about 74,200. The top's own cells
at global placement fall from 3,953 um2 (Run: Top Routability, section 3) to
about 3,460 um2, and its synthesized cells from 25,621 to about 23,500.

5 Tile Pins
===========

The tile's signal ports change as listed in the following table. All stay on
the spine edge within the centre span.

===================  ===  =====  ======================================
Port                 Dir  Width  Change
===================  ===  =====  ======================================
``result_in_valid``  in   1      new
``result_in_tile``   in   3      new
``result_in_kind``   in   2      new
``result_in_index``  in   8      new
``result_in_data``   in   64     new
``result_tile``      out  3      new, stamped on the tile's own beats
``result_ready``     in   1      removed
===================  ===  =====  ======================================

The tile goes from 425 to 505 signal pins, a pitch of about 0.16 um in the
centre span. Each ``result_in`` pin stands beside the output pin of the same
bit, so at any point of the span only one wire of the bit runs along the
spine. Tiles 0 and 3 start their half-chains, with ``result_in_valid`` tied
low at the top.

6 Top Floorplan
===============

The die stays 691.92 x 345.96 um with the same channels. The groups are
listed in the following table with their places and densities (estimates).

===========  ==========  ========================================  =======
Group        Placed um2  Place (um2)                               Density
===========  ==========  ========================================  =======
west                322  west strip, 140 um at the spine (602)        0.53
scalar unit       1,644  gap north half, cap x 146 to 346 (2,949)     0.56
hub                 910  gap south half, cap x 346 to 396 (1,749)     0.52
east                587  east strip, 250 um at the spine (1,075)      0.55
===========  ==========  ========================================  =======

Only repeaters of the broadcast and contribution buses stand in the spine
over the tiles. The groups must hold through repair and legalization, where
today's regions are removed because the detailed placer crashed on grouped
cells with padding (Run: Top Routability, section 3). The M5 straps of the
centre gap must be strengthened, because the top's worst static drop already
lies in a vertical channel fed only by them (Run: Tile Timing ECO and the
Top Routed to GDS, section 6). The 33 chains are stitched through the group
nearest each tile.

7 Nets at the Cuts
==================

The nets at the cuts of Run: Top Routability, section 2, are listed in the
following table. After the change only the caps' own nets (190 in the scalar
cap, about 60 in the hub cap) cross a cut over a tile, so the other figures
are RTL widths: broadcast 203, contribution bus 129 with up to 8 valid and
ready bits, one half-chain 78, credits 4, scan 32, the decoder link 66 west
of the centre and the output link 131 east of it (estimates).

========  ===========  ==========  ==============  ==========
Cut (um)  Nets before  Nets after  Tracks offered  Use after
========  ===========  ==========  ==============  ==========
320               914         710             864         82%
360             1,295         645             971         66%
400             1,138         585             749         78%
440             1,125         585             989         59%
480             1,079         585             982         60%
600               558         579             961         60%
========  ===========  ==========  ==============  ==========

The worst cut falls from 1,295 nets (133% of the tracks offered) to about
710 (82%) at the west end of the scalar cap, and the cuts over tile 1 carry
about 720. The tracks offered were counted with the top's cells along the
spine, whose own wiring used some of them, so they understate what is left.

8 Latency
=========

Every latency that the Requirements (Function, Targets) or the Interface
state, and every path that the change touches, is listed in the following
table in ``clk_core`` cycles, with estimates after the change.

=============================  ========  ===========  =========================
Path                           Before    After        Bound or plan
=============================  ========  ===========  =========================
launch to tile input register  4         2            4 (Requirements)
diagonal read-modify-write     4         4            7 (Requirements)
credit loop at the launch      10        6            8 credits (Interface 8.2)
tile result to the sink        up to 8   up to 4      none
reduction, alpha, broadcast    about 45  about 40     plan (Specification 3)
reduction, beta, broadcast     about 30  about 25     plan (Specification 3)
PCG iteration                  3,165     about 3,155  3,360 (Specification 3)
block time                     17        17           18 (Requirements)
tile reset tree                3         3            32 cycles (Interface 9.1)
=============================  ========  ===========  =========================

The figures before are from Pose-Graph Solver Engine: Timing Bounds, section
2, and Run: Throughput of the Workload, section 1. Every tile still takes a
broadcast word in the same cycle, and a register in each half would give 3
cycles should the 300 um hop miss timing. Each reduction loses four merge
stages and two spine stages and gains a cycle for each value read through
the scalar unit's read port. The credit loop falls under the 8 credits.

9 Work to Redo
==============

The work is listed in the following table in the order in which it runs.

=============  ============================================  ================
Item           Work                                          Run time
=============  ============================================  ================
specification  Interface 8, 8.2 and 8.3, Specification 2.1,  none
               3, 5 and 6, review of this change
tile RTL       ``solver_tile`` ports, new ``result_stage``   none
top RTL        ``solver_top``, ``bcast_launch``,             none
               ``result_merge``, ``scalar_unit``,
               ``sequencer``, ``packet_decoder``
testbench      tile bench, tile double of the top smoke      none
               test, bounds monitor binding, X-check list
tests          all bench runs and tile traces, bounds,       1.5 min (bounds)
               mutants and coverage at both levels
constraints    tile budgets of the result ports, launch to   none
               tile budget at the top
flow           tile pin order, groups held through           none
               legalization, lane stage order, gap straps,
               scan stitch, CI floorplan checks
go or no go    tile placement and views, top placement and   30 min and the
               global route with zero overflow               global route
tile rebuild   synthesis to GDS with the ECO                 about 3 h
top rebuild    synthesis to GDS                              45 min a pass
sign-off       both levels and the project's own checks      37 and 76 min
=============  ============================================  ================

Placement takes 19 and 9 minutes (Run: Tile Placement and Run: Top
Placement, section 1). The tile's rebuild adds up the stages of Run: Tile
Rebuild with Repair Margins, section 2 (an estimate). The other times are
from Run: Tile Timing ECO and the Top Routed to GDS, sections 2, 6 and 7,
and Run: Tile ECO without Weak Repeaters.

The locked sign-off limits that the change can move are listed in the
following table, with estimates after the change. None is relaxed.

===========================  ============  ============  ==============
Limit                        Bound         Now           After
===========================  ============  ============  ==============
tile die area (um2)          28,750        26,565        26,565
tile cells at synthesis      1.5 x 56,000  74,023        about 74,200
tile static drop (%)         1.5           1.28          about 1.3
top cells at synthesis       1.5 x 36,000  25,621        about 23,500
top static drop (%)          1.5           7.06 (open)   needs straps
PCG iteration (cycles)       3,360         3,165         about 3,155
block time x lanes (cycles)  36            34            34
===========================  ============  ============  ==============

10 Open Questions and Risks
===========================

1. The cut figures are widths, not a route, and the router counts about
   half of the open M6 over a tile (Run: Top Routability, section 4). The
   first global route decides, with zero overflow as the criterion (design
   review finding R25).
2. The scalar unit is still one unit in an 8 um channel. Its cap stays at
   82% of the tracks only with the lane stages in order. If it overflows, a
   lane that forms the product in two passes would shorten it, at about one
   cycle more an operation.
3. The groups must survive repair and legalization, which today's regions
   do not. Placement blockages outside the groups have not been tried.
4. The control column puts 2,554 um2 of cells into the centre gap and its
   caps, and the top's drop already reaches 7.06% against 1.5%.
5. Result hops run from a register in one tile to one in the next, so their
   hold depends on the skew across levels (limit 100 ps, now 409.6 ps on a
   detoured tree).
6. The tile is not signed off (setup -36.2 ps pending), and its rebuild
   starts its closure again.
7. The narrow scalar ports change the sequencer's order of reads, which the
   bench must show bit-exact.

11 Review
=========

The change was reviewed against the Requirements, the Specification, the
Interface, the RTL and the run records, with the cases listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 47 8 40

   * - Id
     - Case
     - Severity
     - Resolution
   * - C1
     - The cut table of section 7 does not show that the top will route.
       Its tracks offered include M2 and M4 that the router left unused
       while M6 overflowed. At x = 600 um the run counted 558 nets with 403
       tracks left, of which 400 were on M2 and M4 and 3 on M6, and the
       congestion picture of trial t1 (same placement) shows M6 at 1.1 or
       more of capacity over about 226 um of that column at 58% use.
       Counting only the nets and the M6 left, the router carried 653, 755,
       546, 725, 723 and 561 nets at the six cuts. After the change the
       nets near the spine (caps left out) are 520, 585, 585, 585, 585 and
       579, which is more than the router carried at x = 400 um and
       x = 600 um (Run: Top Routability, Unit Regions and Router Capacity,
       sections 2 and 9).
     - high
     - Restate section 7 per layer, against the capacity near the spine
       that the router actually used, with x = 600 um as the calibration.
       Settle routability by the trial of C2, with zero overflow as in
       Design Review, finding R25, before any RTL is written.
   * - C2
     - Four groups must hold in strips of 4.3 um and a gap of 7.8 um, and
       no group has yet held through repair and legalization. The regions
       are removed before legalization because the detailed placer crashes
       on grouped cells with padding. Trial g3 already put the scalar unit
       in the centre gap, and after the placement stage its decoder had
       left the west strip with 377 own nets at x = 200 um.
     - high
     - On the present netlist, hold the groups through the placement stage
       (placement blockages outside them, or a fix of the padding crash),
       with the scalar unit in the gap and the north cap. Report own nets
       at each cut and the global-route overflow.
   * - C3
     - The control column puts 2,554 um2 of the top's about 3,460 um2 of
       cells (74%) into the centre gap and its caps. The top's drop is
       already 7.06% against its 1.5% share, at a vertical gap fed only by
       0.12 um M5 straps at a 2.56 um pitch. Widening M5 in a 7.8 um gap
       also takes vertical tracks from the column's own nets.
     - high
     - Design the grid of the gap and its caps and give its static drop
       with the column's current, inside the top's 1.5%, before the
       floorplan changes. Count the strap tracks in the column's routing.
   * - C4
     - Result hops run from a register in one tile to a register in the
       next, with no top register between. With both tiles held to the
       present port budgets (553 ps inside each), the wire gets
       1,176 - 35 - 2 x 553 = 35 ps, while the hops 4 to 5 and 7 to 6 span
       a tile pitch of about 173 um. Hold depends on the skew between tile
       clock pins, which the top's tree does not bound (940.7 ps across
       levels at SS in flat timing, limit 100 ps), and an identical tile
       cannot carry a hold margin for one hop alone.
     - high
     - Derive max and min budgets for the ``result_`` ports from the
       longest hop and a designed skew between tile clock pins (a trunk
       with one tap per tile) before the tile ports are frozen. Hold
       buffers of the hops stand in the spine band and count in C1.
   * - C5
     - A smaller change gives the same cuts. Two half-chains of top stage
       registers, one by each tile's pins, cross each cut with the same 78
       nets and keep the tile as it is. Moving the stage into the tile
       reopens the partition closest to sign-off (setup -36.2 ps pending),
       costs a tile rebuild of about 3 hours and a new closure, adds 80
       pins a tile (640 in all) at a 0.16 um pitch in the spine band, and
       brings C4, C9 and C12 with it.
     - high
     - Make the first step top-only: centre launch, half-chains in the top,
       control column, tile ports unchanged. Move the stage into the tile
       only if the trial shows that the top's stage cells crowd the spine.
   * - C6
     - The two half-chains can deliver two answers in one cycle, but the
       narrowed scalar unit has one partial port and the chain has no
       back-pressure. The count of about 124 wires also leaves out the
       present bits and completion of the eight answers, the sum of fixed
       poses that the sequencer forms from all eight ``INVERT`` answers at
       once, the ten test flags, program control, and the answer clear and
       command.
     - medium
     - Give the scalar unit's new ports in a table with widths. Give the
       sink two partial ports or a small buffer for each half-chain, and
       recount the wires.
   * - C7
     - Narrowing the scalar unit's ports to the sequencer gains no track at
       a vertical cut. Both units stand in the control column, so their
       link runs vertically across the spine, where the gap's M3 and M5 and
       the M7 over the tiles (11% used at the global route) have room. Only
       the decoder link crosses the vertical cuts, and moving the
       configuration and cost registers alone takes it from 287 to about
       66 wires. The narrowed read port changes the sequencer's order of
       reads (open question 7).
     - medium
     - Keep the scalar unit's result ports wide and move only the
       configuration and cost registers, unless a cut is shown that the
       wide ports cross.
   * - C8
     - The cap's 140 to 190 nets assume that every cut falls at a stage
       register. A cut through the 24x24 product or the alignment crosses
       more, and the operand select and the result fed back to stage 3
       span the cap. That loop was the top's worst path at placement
       before its RTL fix (-192.4 ps, Run: Top Placement, section 4).
     - medium
     - Place the scalar unit alone in the cap in the trial of C2 and report
       its own nets at each cut and its setup slack. Cost the two-pass
       fallback in cycles against the 3,360-cycle goal.
   * - C9
     - The tile's sign-off bench judges mutants and coverage in
       ``dut.u_tile_0``, which becomes a chain head with
       ``result_in_valid`` tied low. The stage's pass path is never
       exercised there, so its mutants survive and its branches stay
       uncovered. The tile bench drives ``result_ready``, which disappears.
     - medium
     - If the stage moves into the tile, judge a tile with upstream tiles
       (``u_tile_1`` or ``u_tile_2``), add tile-bench runs with upstream
       bursts during the tile's own answers, and list in section 9 the
       changes to the reset X-check ports, the smoke-test double, the
       bounds limit, the tile pin order and the CI floorplan check.
   * - C10
     - Two beats from the half-chains never meet in one reorder slot
       because the slot is the tile number mod 4, so the west tiles own
       slots 0 and 1 and the east tiles slots 2 and 3. The stated reason,
       that requests run at most four poses ahead, only keeps a live slot
       from being reused. The property holds for 4 and 8 slots and fails
       for 2.
     - low
     - State the correct reason in the Interface and add an assertion that
       the two sink writes never share a slot.
   * - C11
     - A register in each half, the fallback of section 8, is merged by
       synthesis unless kept. The present pipe's two row copies are
       already one in the synthesized top (430 flip-flops, 203 + 203 + 24),
       which matches the single inverter that drove 700 um in Run: Top
       Placement, section 3.
     - low
     - Keep such copies by attribute and check their count in the
       synthesized netlist.
   * - C12
     - Only ``result_in_valid`` is tied low at tiles 0 and 3, which would
       leave their other 77 ``result_in`` pins floating.
     - low
     - Tie every ``result_in`` pin of the two chain heads.
   * - C13
     - The west group holds the core reset synchronizer and the whole tile
       reset tree, so the per-tile reset flops, the synchronous reset of the
       column and the east group, and the inputs of ``link_open``
       (``tiles_released``, ``clear_done``, ``core_side_ready``) cross the
       die in one cycle. The clock crossing stays inside the east group,
       and the packer to FIFO link (131 wires, about 340 um) is a plain
       ``clk_core`` path.
     - low
     - Place the reset tree's row and tile flops by their tiles and check
       the long single-bit paths at placement. The crossing constraints do
       not change.
   * - C14
     - The latencies were checked against the RTL. Launch to tile input
       register falls from 4 to 2 cycles as the bounds monitor counts them,
       and every tile still takes a word in the same cycle. The credit loop
       falls from 10 to 6 cycles, under the 8 credits. The diagonal
       read-modify-write stays at 4 of 7 cycles, and about 3,155 cycles an
       iteration is plausible. Interface 8.2 still gives cycle 4 after two
       spine stages.
     - low
     - Update Interface 8, 8.2 and 8.3 and Specification 2.1 and 5. No
       requirement moves.
   * - C15
     - The tile's figures hold. 78 flip-flops and 78 selects are about
       33 um2, and the routed tile stays at about 63.2% at 165 x 161 um and
       about 56.2% at the 28,750 um2 goal, with synthesized cells under the
       size limit. The hold buffers of the 78 new inputs are not counted.
     - low
     - Add the input hold buffers to the estimate.
   * - C16
     - Channels, outline and the rule that the top crosses a tile only on
       its reserved M6 tracks and on M7 do not change. The 6 shapes on
       reserved M7 in the routed top come from the dirty route, not from
       this change.
     - low
     - None beyond the layout check of the rebuilt top.
   * - C17
     - The merge chain and pipe leave the top's chains (1,047 flip-flops),
       and most other top flops gather in the column, so the chains of
       tiles 1, 2, 5 and 6 carry most of them. The longest chain stays near
       today's 2,676 (about 2,700, estimate).
     - low
     - Stitch by location as planned and let the CI scan check count the
       chains.

The verdict is accept with changes. The direction answers the cause
measured in the run records and meets every latency and throughput bound,
but the evidence that it will route is not yet there (C1), it rests on
groups that have never held through legalization (C2) and on a grid that
already fails (C3), and it reopens the tile for a gain that a top-only
version gives (C5). Before any RTL or floorplan change, a placement and
global-route trial on the present netlist must show the groups holding,
the cut figures per layer near the spine and the column's static drop,
and the top's clock plan must bound the skew between tile clock pins.
The scope (C5) and the scalar unit's port table (C6, C7) must also be
decided, and section 9 must run these trials ahead of the RTL items. The
top's result, broadcast, credit, router, scalar and sequencer RTL, the top
and tile floorplan scripts, the tile constraints and every figure of
sections 2, 4, 5, 7 and 8 were checked in full. The tile's sequencer and
contribution path were read only where they meet the broadcast and result
ports, and the congestion picture was read by pixel, so its heights are
estimates.

12 Trials After the Review
==========================

Two of the trials that section 11 asks for have been run, each on a copy
of the present top. Their results are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Case
     - Trial
     - Result
   * - C2, C8
     - Unit groups held through placement on the present netlist, the
       scalar unit in the centre gap and the north cap (Run: Top Unit
       Groups Held Through Placement)
     - Snapped single boxes hold 100% of their cells through the global
       route. Overflow rose from 418,909 to 1,050,999 and the worst cut
       from 1,297 to 2,718 nets, and the scalar unit's own paths fail in
       the cap (-502.7 ps at global route). The trial gives no evidence for
       case C1, which depends on the RTL change itself.
   * - C3
     - Channel grid fed from M8 bridges at every tile pin (Run: Top Channel
       Grid with M8 Bridges)
     - 0.375% (VDD) and 0.420% (VSS) against 1.5% on a copy of the routed
       top with the grid replaced. The stacks block 90 of 503 M6 lines of
       a tile row in each channel. The column's own current was not judged
       by sign-off.

13 First Step, Top Only
=======================

The first step follows case C5: the broadcast pipe is removed, the launch
register drives every tile, and the results run on two half-chains of top
stage registers, west 0, 4, 5, 1 and east 3, 7, 6, 2, into a sink that
takes a beat from each in a cycle. Tile ports and RTL are unchanged, so
cases C4, C9 and C12 do not arise. The scalar unit keeps its ports (C7),
and the sink keeps both beats of a cycle, vector beats in their own slots
and answers in per-tile registers (C6). The reason that two sink writes
never share a slot is that pose j belongs to tile j mod 8, so with four
slots the west tiles fill slots 0 and 1 and the east tiles slots 2 and 3,
and an assertion in ``result_merge`` checks it (C10).

On the same tile views, the step took the global-route overflow from
403,365 to 337,574 and the worst own-logic cut from 1,390 to 975 nets, and
setup at global route from -1,047.0 to -1,227.5 ps (Run: Top with Direct
Broadcast and Result Half-Chains). The reorder buffer and the launch
register still stretch along the spine.

The control column of section 3.3 was then placed on this netlist with
every group held in its box up to global route (Run: Top Control Column
Held Through Placement). The groups held, but overflow rose to 667,580 and
setup at global route to -2,798.2 ps, because the scalar unit's 696 port
wires, the decoder link and the output link joined the separated groups
along the spine. The column therefore waits for the narrow scalar ports
and the move of the configuration and cost registers, which are RTL
changes, and the top clock plan follows them.

14 Second Step, Narrow Scalar Ports
===================================

The control column trial of section 13 found the scalar unit's port wires,
the decoder link and the output link running along the spine between the
separated groups (Run: Top Control Column Held Through Placement, section
4), which is the evidence that case C7 asked for. The second step therefore
narrows the scalar unit's ports so that the unit can stand in a vertical
channel of its own, apart from the hub (``sequencer``, the sink of
``result_merge``, ``bcast_launch``, ``output_packer``). Only the top's RTL
changed. The tile and every file that it uses are as before, and so are the
top's ports and packets.

Three groups of registers moved into ``scalar_unit``:

1. The configuration and cost registers ``lambda``, ``delta``,
   ``tolerance``, ``lambda_up``, ``lambda_down``, ``solve_cost`` and
   ``trial_cost`` left ``packet_decoder`` with their reset values. The
   decoder keeps ``iteration_limit``, which only the sequencer reads, and
   sends every ``CONFIG``, ``SOLVE`` and ``COST`` value through one
   registered write port. The sequencer's lambda update became the single
   wire ``lambda_write``, on which the scalar unit loads its own
   ``lambda_next``.
2. The eight answer registers (``answer[t].value``) and their present bits
   (``answer_present``) left the sink of ``result_merge``. The sink passes
   answers on two write ports, one for each half-chain, because both
   half-chains can deliver an answer in the same cycle (case C6). The scalar
   unit forms ``answers_complete`` and the 9-bit ``fixed_sum`` of the
   ``INVERT`` answers for the sequencer. ``answer_clear`` goes to the scalar
   unit and ``answer_command`` stays with the sink, which filters on it.
3. The seven lane results and the two configuration values that the
   sequencer reads leave the unit through two combinational read ports,
   whose selects the sequencer drives from its state, so no cycle is added.

14.1 Ports
----------

The scalar unit's ports after the change are listed in the following table.
Clock, reset and ``scan_en`` are not counted.

====================  ===  =====  ========================================
Port                  Dir  Width  From or to
====================  ===  =====  ========================================
``program_start``     in       1  sequencer
``program_select``    in       3  sequencer
``busy``              out      1  sequencer (``scalar_busy``)
``beta_ready``        out      1  sequencer
``config_valid``      in       1  decoder write stage
``config_address``    in       3  decoder write stage
``config_value``      in      32  decoder write stage
``lambda_write``      in       1  sequencer
``answer_clear``      in       1  sequencer
``answer_valid``      in       2  result merge sink, one for each half
``answer_tile``       in       6  result merge sink
``answer_data``       in      64  result merge sink
``answers_complete``  out      1  sequencer
``fixed_sum``         out      9  sequencer
``read_select``       in       3  sequencer
``read_value``        out     32  sequencer
``lambda_select``     in       1  sequencer
``lambda_value``      out     32  sequencer
ten test flags        out     10  sequencer
total                        204
====================  ===  =====  ========================================

The write port uses the ``CONFIG`` addresses for the configuration
registers and the two addresses that ``CONFIG`` leaves free for the costs,
as listed in the following table.

=======  ===============  ===========================================
Address  Register         Written by
=======  ===============  ===========================================
0        ``solve_cost``   ``SOLVE`` header
1        ``lambda``       ``CONFIG`` address 1, or ``lambda_write``
2        ``delta``        ``CONFIG`` address 2
3        ``tolerance``    ``CONFIG`` address 3
4        none             ``CONFIG`` address 4, held in the decoder
5        ``lambda_up``    ``CONFIG`` address 5
6        ``lambda_down``  ``CONFIG`` address 6
7        ``trial_cost``   ``COST`` header
=======  ===============  ===========================================

The values of the read port and the sequencer states that read them are
listed in the following table. The lambda port gives ``lambda``, and in
``DECIDE_WAIT`` (``lambda_select`` high) it gives ``lambda_next`` when
``lambda_decrease`` or ``lambda_increase`` is set. It is read in ``SOLVED``
and ``DECIDE_WAIT``, the two states that load the decision's lambda.

======  ======================  =================================
Select  Value                   Read in
======  ======================  =================================
0       ``total``               ``START_CHECK``, ``RZ_CHECK``
1       ``rz``                  ``PQ_CHECK``
2       ``alpha``               ``ALPHA``
3       ``beta``                ``BETA``
4       ``predicted_decrease``  ``SOLVED``
5       ``actual_decrease``     ``DECIDE_WAIT``
6       ``lambda``              ``LAMBDA``
7       ``delta``               ``DELTA``
======  ======================  =================================

The decoder's link to the rest of the top is listed in the following table,
without the ``lin_`` and ``route_`` ports, which stay in the west group.

======================  ===  =====  ===========================
Port                    Dir  Width  From or to
======================  ===  =====  ===========================
``link_open``           in       1  link register
``solve_request``       out      1  sequencer
``cost_request``        out      1  sequencer
``enter_accumulate``    in       1  sequencer
``enter_wait_cost``     in       1  sequencer
``drop_count_clear``    in       1  sequencer
``drop_count``          out     16  sequencer
``iteration_limit``     out      8  sequencer
``config_valid``        out      1  scalar unit
``config_address``      out      3  scalar unit
``config_value``        out     32  scalar unit
total                           66
======================  ===  =====  ===========================

14.2 Wire Counts
----------------

The port wires of the units that the change touches are listed in the
following table, counted from the RTL without clock, reset and ``scan_en``.

=================================  ======  =====
Link                               Before  After
=================================  ======  =====
``scalar_unit``, all ports            696    204
decoder to the rest of the top        287     66
``sequencer``, all ports            1,107    601
``result_merge``, all ports         1,072    879
=================================  ======  =====

The scalar unit's ports fell from 696 to 515 wires with the answers, to 424
with the configuration and cost registers, and to 204 with the read ports.
Of the 204, 96 run to and from the sequencer, 72 come from the sink and 36
from the decoder's write stage.

14.3 Timing
-----------

A configuration or cost write now reaches its register one cycle later than
before, because it passes the decoder's write stage. No reader sees the
difference, for the following reasons.

* ``CONFIG`` and ``SOLVE`` are taken only in the accumulate phase, which
  ``SOLVE`` ends. A ``SOLVE`` taken in the cycle after the last ``CONFIG``
  raises ``solve_request`` a cycle later, and the sequencer reaches
  ``LAMBDA`` at least two cycles after that, through ``IDLE`` and
  ``ROUTER_WAIT``. The first read of a written ``lambda`` or ``delta``
  therefore comes at least two cycles after the register shows it, and
  ``tolerance``, ``lambda_up``, ``lambda_down`` and ``solve_cost`` are read
  only by the programs of the solve that follows.
* ``COST`` is taken in the wait for the cost, when the sequencer stands in
  ``COST_WAIT``. ``cost_request`` rises one cycle after the header, starts
  ``PROGRAM_DECIDE`` in that cycle, and step 0 loads ``trial_cost`` as its
  first operand in the next cycle. That is the first cycle in which the
  register shows the new cost, where before it was the second.
* ``lambda_write`` loads ``lambda`` at the same edge as before, and a
  ``CONFIG`` write of ``lambda`` cannot meet it, because the step decision
  comes after the ``SOLVE`` that ended the accumulate phase.

The decision's lambda was ``lambda_write ? lambda_next : lambda`` in
``DECIDE_WAIT`` and ``lambda`` in ``SOLVED``. The sequencer loads it in
``DECIDE_WAIT`` only while the scalar unit is idle, where ``lambda_write``
equals ``lambda_decrease || lambda_increase``, so the lambda port gives the
same value. In ``SOLVED`` the test flags can be left from an earlier
decision or unknown after reset, so the port gives ``lambda`` there.

The read ports add a select of eight values behind the state register on
the path to the broadcast word and to the output packet words. No register
was added or removed on any path that the bench times.

14.4 Results
------------

The cycle counts of the bench before and after the change are listed in the
following table, from the fourteen runs of Testbench, section 3, built with
Verilator 5.046 (``--binary -O2``) on commit ``f19ff08`` and on the change.

=================================  ========  ========
Figure                               Before     After
=================================  ========  ========
workload solve 1, PCG cycles          6,276     6,276
workload solve 2, PCG cycles         18,888    18,888
``cg_iteration_cycles``               3,153     3,153
bunched solve 1, PCG cycles          15,104    15,104
bunched, SOLVE to first INCREMENT  31,929.2  31,929.2
=================================  ========  ========

Every run passes, and the final ``clk_core`` cycle count of each run is
unchanged. A probe bound into ``solver_top`` in a scratch build recorded
``lin_ready`` in every ``clk_core`` cycle, every broadcast launch and every
``map_`` beat with its cycle, and its records of all fourteen runs match
those of the RTL before the change line for line. This answers open
question 7 of section 10.

The checks run on the change are listed in the following table.

======================  ==============================================
Check                   Result
======================  ==============================================
bench, fourteen runs    every run passes, cycle counts as above
sign-off bench          design, bench and coverage pass (``signoff run
                        signoff/solver_top.toml --only
                        lock,design,bench,coverage -j 3``), lock not
                        applicable without a lock file in the clone
coverage                lines 99.4% (3,123 of 3,142, before 3,081 of
                        3,100), branches 97.2% (1,289 of 1,326, before
                        1,266 of 1,303), the same 19 lines and 37
                        branches unreached
mutants                 pass (``--only mutants -j 3``), 26 of 30 and 15
                        of 20 in control logic caught, survivors 4, 6,
                        11, 16, 90, 96, 97, 105 and 106, the same as in
                        Testbench, section 10
tile sign-off           the tile's bench wraps it in this top: design,
                        bench and coverage pass (lines 99.4%, branches
                        98.1%), mutants pass with 27 of 30 and 18 of 20
                        caught and survivors 5, 18, 19 and 95, the same
                        as in Testbench, section 10
bounds                  read-modify-write at most 4 of 7 cycles,
                        broadcast at most 2 of 4, self-test fails both
                        monitors at one cycle as it must
crossing                32 passed, 0 failed
top smoke test          the eight cases of the tile double pass with the
                        core cycles of the RTL before the change
reset X-check           ``make reset-xcheck-top`` passes
top synthesis           ``make build/solver_top/synth.v``, see below
======================  ==============================================

The coverage and synthesis figures before the change come from the same
commands on commit ``f19ff08``. The branches left unreached are those of
Testbench, section 11, whose line numbers follow the moved lines. The
flip-flops of the synthesized top are listed in the following table, by
unit, with the tile as a black box.

====================  ======  =====
Unit                  Before  After
====================  ======  =====
``packet_decoder``       521    333
``scalar_unit``          876  1,364
``result_merge``       1,654  1,390
``sequencer``            230    230
top, all               4,945  4,981
====================  ======  =====

The 224 configuration and cost flip-flops and the 264 answer flip-flops
moved, and the decoder's write stage added 36. The top's synthesized cells
fell from 26,483 to 26,320 and their area from 3,567.9 to 3,567.3 um2, with
44 clock gates before and after. The placement and global route of the
control column on this netlist have not been run, nor gate-level simulation
or timing.

15 Review of the Second Step
============================

The second step was reviewed against the Requirements, the Architecture,
the RTL and the run records before its trials, with the cases listed in
the following table. The review read the change as first drafted, with
two 32-bit read ports. The change as built meets cases R4 to R7: a read
port and a lambda port serve ``SOLVED`` and ``DECIDE_WAIT`` (R4), the
lambda port gives the decided lambda in ``DECIDE_WAIT`` only (R5), the
decoder's write stage loads from the header on the edge of the former
register (R6), and the answer clear and write ports are not registered
(R7). The directed top runs ``lambda_config`` and ``config_solve`` and
five assertions on the new ports, each seen to fire on a broken copy,
cover cases R5 to R7 (Testbench, sections 2.1 and 3). Both runs pass, and
the sign-off mutant and coverage checks read as in section 14.4.

.. list-table::
   :header-rows: 1
   :widths: 5 47 8 40

   * - Id
     - Case
     - Severity
     - Resolution
   * - R1
     - The floorplan runs the scalar unit's link to the hub across tile
       column 1, where the other buses already cross. Counted as in Top
       Routability Change, section 7 (bus widths, resets left out), a cut
       over column 1 carries about 652 nets. They are the broadcast (203),
       the contribution bus (129), valid and ready bits (8 to 12), credits
       (2 to 4), one half-chain (78), scan (32), the decoder link to the hub
       (30) and the scalar link (168). This is the worst cut of the die.
       The plan that section 7 counted had 520 at x = 320 um, and the cuts
       over column 2 carry 585. Case C1 takes the 561 nets that the router
       carried at x = 600 um as the calibration, and 652 is 116% of it. At
       x = 320 um it equals the 653 that the router carried in the same
       column in trial r3, which overflowed there. The cuts over column 0
       carry about 522 nets.
     - high
     - Restate the cut table for this floorplan per layer, with x = 600 um
       as the calibration. Narrow the link until column 1 carries no more
       than the other cuts (R9 reaches about 573), or show by the trial that
       the router carries the link on the reserved M6 away from the spine.
       Zero overflow at global route stays the criterion. Note that the cuts
       over column 2 stay above the calibration in any case, as C1 found.
   * - R2
     - The scalar unit is to run the full height of a 7.8 um channel, about
       340 um. The only placement of the unit in a 7.8 um strip so far, its
       lane along a 160 um cap (Run: Top Unit Groups Held Through
       Placement), failed its own paths by -193.1 ps at placement and
       -502.7 ps at global route, where free placement gave +8.9 ps. Its own
       nets there were 180 to 205 at stage boundaries and 315 to 455 through
       the product, alignment and normalize logic. A 7.8 um channel offers
       about 433 vertical tracks (M3 216 less 16 under the stack pads, M5
       162 less 16 of straps, M7 121 less 30 reserved and 4 pads), and M3
       also serves pin access. With the kit's signal wire figures (32.3 ohm
       and 0.173 fF per um), an unbuffered 340 um wire has an Elmore delay
       of about 324 ps, so a path that spans the channel loses over a
       quarter of the period to wire. The narrowed ports change none of
       this, because the unit's internals stay as they are.
     - high
     - Before the RTL is written, hold the present scalar unit alone in the
       gap between columns 0 and 1 on the present netlist, with the lane
       stages together in pipeline order. Report its own worst path at
       placement and after the tree, and its own nets at horizontal cuts.
       If it fails, cost the two-pass lane of section 10, item 2. By the
       microcode gaps it adds about 20 cycles an iteration (7 to each of the
       two sums, 5 to alpha, 1 to beta), about 3,173 cycles against 3,360
       (estimate). It must be a new module, because ``fma_lane.sv`` is a
       tile file and must not change.
   * - R3
     - With the moved registers, the unit is about 1,644 um2 placed (Top
       Routability Change, section 6). The labelled areas of the column
       trial's scalar boxes (827 and 689 um2) plus the 237 um2 of moved
       registers give about 1,753 um2. The channel holds 7.80 x 345.69 =
       2,696 um2, so the density is 61% to 65% before padding, against the
       0.55 that sized every other group. Boxes at 0.63 to 0.66 held
       through legalization in the column trial, so the unit can be placed,
       but there is no room left for the repair buffers that a stretched
       unit draws (3,411 rose to 10,190 in that trial). The channel also
       crosses the spine, where about 486 passing nets must get through the
       gap, and the bridge stacks block 90 of the 503 M6 lines of a tile
       row there, so these nets drop to M2 and M4 among the unit's cells.
     - medium
     - Report the density with padding and repair buffers in the trial of
       R2. Keep the unit's cells out of the spine square of the gap by a
       placement blockage, and size the north and south parts of the
       channel from the unit's area.
   * - R4
     - The sequencer reads one value in each of the states LAMBDA, DELTA,
       BETA, ALPHA, START_CHECK, PQ_CHECK and RZ_CHECK (lambda, delta,
       beta, alpha, total, rz and total). It reads two values in
       DECIDE_WAIT, and also two in SOLVED. In SOLVED the first beat of the
       packet carries ``predicted_decrease``, and at ``packet_done`` of the
       second beat a solve without a cost loads ``decision_lambda`` from
       lambda. A select that is driven from the state alone cannot tell the
       two beats apart, so SOLVED needs both ports.
     - medium
     - Give port A ``predicted_decrease`` and port B lambda in SOLVED, and
       list the select of every state in the port table. A port map that
       serves two values only in DECIDE_WAIT would send a wrong damping
       factor in every no-cost ``DECISION``.
   * - R5
     - The decided lambda, (``lambda_decrease`` or ``lambda_increase``) ?
       ``lambda_next`` : lambda, equals the present ``decision_lambda`` in
       DECIDE_WAIT. It is captured only while ``scalar_busy`` is low, where
       ``lambda_write`` reduces to the same two flags, and the lambda
       register changes only at that edge. In other states the flags and
       ``lambda_next`` are left from the last DECIDE program, or unknown
       after reset because the result registers have no reset. After a step
       that changed lambda, a ``CONFIG`` write of ``LAMBDA`` makes the
       decided lambda differ from lambda, so using it in SOLVED or for the
       lambda broadcast would send the old ``lambda_next``.
     - medium
     - Select the decided lambda in DECIDE_WAIT only, and plain lambda in
       LAMBDA and SOLVED. Add an assertion on the select and a directed run
       with an accepted step that changes lambda, a ``CONFIG`` write of
       ``LAMBDA`` and then a solve that ends without a cost. The bench runs
       two-state, so it would not show the case after reset.
   * - R6
     - A ``CONFIG`` header taken in cycle N loaded the decoder's register at
       the end of N. Through the registered port, the scalar unit's
       register loads at the end of N+1. The first read of lambda or delta
       is in state LAMBDA, no earlier than N+4 (``SOLVE`` taken in N+1,
       IDLE in N+2, ROUTER_WAIT in N+3), so 2 cycles remain. Tolerance,
       ``lambda_up``, ``lambda_down`` and ``solve_cost`` are read much
       later. ``trial_cost`` has no cycle to spare. A ``COST`` header in N
       raises ``cost_request`` in N+1, the DECIDE program starts at the end
       of N+1, and step 0 reads ``trial_cost`` in N+2, the first cycle of
       the new value. The port and ``lambda_write`` never meet, because
       ``CONFIG`` is taken only in the accumulate phase and ``lambda_write``
       fires only in DECIDE_WAIT.
     - medium
     - Load the port register from ``header_taken`` on the edge that loads
       the decoder's register today, never from the decoder's registered
       outputs. Reset its valid, keep the priority of ``lambda_write`` and
       assert that the two never coincide. The runs with a ``COST`` packet
       catch a port that is one cycle late. A directed case should send
       ``CONFIG`` of ``LAMBDA`` and ``DELTA`` as the last beats before
       ``SOLVE``.
   * - R7
     - Today an answer is written at the edge after it leaves the tail
       stage, and ``answer_clear`` (the launch of an awaited command) clears
       the present bits at the edge of the state change. INVERT_WAIT and
       CLEAR_WAIT test ``answers_complete`` in the next cycle. A registered
       clear would let INVERT_WAIT leave at once on the previous command's
       eight answers (``CLEAR`` after reset or an accepted step, ``DOT_XG``
       before a re-solve) and record their sum as the fixed poses. A
       registered write port keeps the function, because the sequencer
       waits for all eight answers before the next awaited command. It
       adds a cycle to every reduction, about 2 an iteration (3,153 to
       about 3,155), and changes the PCG and product counters of
       ``SOLVED``.
     - medium
     - Keep ``answer_clear`` and both write ports unregistered, keep the
       compare against ``answer_command`` in ``result_merge``, and keep
       clear over write. Time the path from the east tail stage at tile 2's
       pins, about 300 um away, through the compare into the answer clock
       gate enables. If it must be registered, state the cycle in
       Interface, section 8.3, and in the Specification, section 3.
   * - R8
     - The read port select, the multiplexer and the value cross column 1
       twice, about 340 um, on their way into the launch register or the
       packer. ``lambda_write`` runs from the scalar flags to the sequencer
       and back to the lambda register. At about 81 ps for an unbuffered
       170 um wire each way plus a few multiplexer levels, these paths fit
       in the 1,141 ps left after uncertainty, but they are new paths
       across the die.
     - low
     - Decode the select into a register from the next state. Let
       ``lambda_write`` be the commit strobe (DECIDE_WAIT with
       ``scalar_busy`` low) and let the scalar unit apply its own flags.
       Both keep the function and the cycle.
   * - R9
     - The ports come to 82 wires into the unit from the hub (program 4,
       selects 4, ``lambda_write`` 1, answer ports 72, ``answer_clear`` 1),
       86 out of it (``busy`` and ``beta_ready`` 2, read ports 64, flags 10,
       ``answers_complete`` 1, ``fixed_sum`` 9) and 36 from the decoder.
       That is 204 in all against 696 today, and the 168 to the hub cross
       column 1. Case C7 kept the ports wide unless a cut was shown that
       they cross, and this floorplan shows one. Port B can be dropped
       without a cycle, because ``actual_decrease`` and lambda do not change
       between DECIDE_WAIT or SOLVED and ``DECISION``, so ``DECISION`` can
       read either from port A by ``decision_no_cost`` (33 wires fewer).
       Keeping the answers in ``result_merge`` behind one partial read port
       (index out, value and two present bits in) saves 46 more and keeps
       ``answers_complete`` and ``fixed_sum`` beside the sequencer, at the
       cost of a round trip in the unit's operand path.
     - medium
     - Write the port table with widths and per-state selects, as case C6
       asked. Weigh the two narrowings against R1. With both, the link is
       about 89 wires and column 1 carries about 573 nets.
   * - R10
     - The committed grid feeds the gap from M8 bridges every 10.88 um.
       Two 0.12 um M5 straps of each net are taken in the gap. If the unit
       draws half of the top's 8.0 mW (an upper bound), it takes about
       6.4 mA.
       Each strap segment then carries about 0.1 mA, and the M5 segment,
       the stack and the rails add about 1.0 mV (0.16%) to the 0.42%
       measured on the copy of the routed top. The total is about 0.6%
       against the top's 1.5% (estimate).
     - low
     - Run the ir check of sign-off on the trial database with the
       workload activity. The grid is committed, but no top has yet been
       built on it.
   * - R11
     - If R4 to R7 hold, the sequencer sees every value, flag and answer in
       the same cycle as today. The ``map_`` beats and ``lin_ready`` are
       then unchanged to the cycle, with the ``SOLVED`` counters. The bench
       compares beats bit for bit but not their cycles, and only bounds the
       counters, so a change that adds cycles would still pass it.
     - low
     - Require the top bench figures to repeat exactly
       (``cg_iteration_cycles`` 3,153, workload PCG cycles 6,276 and
       18,888, bunched 15,104), and compare a log of the arrival cycle of
       every ``map_`` beat in every run against the present RTL.
   * - R12
     - The test plan names only the bench. The moved code changes the
       top's mutants and coverage, and the reset X-check must cover the
       valid bits of the new ports. The tile's sign-off bench compiles the
       top's RTL (``designs/solver_tile.json``), so the tile's recorded pass
       predates the new top, although the tile itself does not change.
     - medium
     - Add the directed runs of R5 and R6 and the assertions of R5, R6 and
       R7 (the two answer ports never name one tile, and each port writes
       only its own half-chain's tiles). Add the compare of R11, top
       mutants and coverage and the reset X-check. Run the tile's bench,
       coverage and mutant items again on the new top RTL.
   * - R13
     - No requirement moves. The Requirements list the decoder and the
       scalar unit by function only, and the ports, channels and outline
       stay. The Architecture places the scalar unit in the spine (section
       8), and the Specification gives the configuration registers to the
       decoder and the partials to ``result_merge`` (section 2.1) and
       places the unit in the spine (section 6.2). Top Routability Change,
       section 8, still counts a cycle for each value read through a read
       port, and sections 3.3, 6, 7 and 13 describe the north cap.
     - low
     - Update the Architecture, section 8, the Specification,
       sections 2.1 and 6.2, and Top Routability Change, sections 3.3, 6,
       7, 8, 9 and 13, and add this review to the Design Review. The
       Interface needs no change at the ports, and its section 8.3 stays
       true.

The verdict is accept with changes. As a function, the port design is
correct once SOLVED is given both ports (R4), the decided lambda is used in
DECIDE_WAIT only (R5), the write port is loaded on the header edge (R6) and
the answer clear and writes stay in today's cycle (R7). Nothing then changes
at the top's ports. The floorplan that the ports serve is not yet shown to
work. Its cuts over column 1 carry about 652 nets, the most in the die and
116% of the calibration of case C1 (R1), and the only evidence for the unit
in a 7.8 um strip is negative (R2). Before any RTL is written, the present
scalar unit must be placed alone in the gap between columns 0 and 1 and its
own timing and nets read. The port table must also be written with widths
and per-state selects, narrowed as far as R9 allows, and the cut table
restated per layer. The global route with zero overflow then decides.

The following were read in full: the Requirements, the Architecture and its
design review, Top Routability Change, both trial records (Run: Top with Direct
Broadcast and Result Half-Chains, Run: Top Control Column Held Through
Placement), Run: Top Unit Groups Held Through Placement, Run: Top Channel Grid
with M8 Bridges, the RTL of ``scalar_unit``, ``sequencer``, ``packet_decoder``,
``result_merge``, ``solver_top``, ``bcast_launch`` and ``output_packer``, and
``flow/floorplan_top.tcl``. The following were read in part: Run: Top
Routability, Unit Regions and Router Capacity (sections 1, 2 and 6 to 9), the
Interface (sections 3.3, 4, 5, 7 and 8), the Specification (sections 2.1, 3, 5
and 6), the tile floorplan script (pins), ``flow/pdn_top.tcl``,
``flow/regions_top.tcl``, ``contrib_router``, the testbench notes (sections 1
and 2), the case list, the tile's design file, the pending list and the Design
Review (its last rows). ``fma_lane``, ``recip_seed``, the testbench source, the
smoke test, the constraints and the model were not read. The checked figures
are the C1 calibration (653, 755, 546, 725, 723 and 561 from the router table),
the 696 port wires, the decoder link of 287 and 66 wires, the section 7 counts
of 520 and 585, the group areas of section 6 and the channel width of 7.80 um.
The port counts, the cut counts, the densities, the wire delays, the track
counts, the cycle margins and the drop estimate were worked out for this review
with two short scripts and by reading the RTL. No simulation, placement or
route was run. The areas, slacks, own-net counts, power, drop and cycle figures
of the run records were read and not checked.

16 Trials of the Second Step
============================

The RTL of section 14 was written beside the review in a branch of its own
and landed after the trials that the review asks for (cases R1 to R3),
which are recorded in Run: Top Units Held in the Vertical Channels. Their
figures are listed in the following table.

==========================  =====  ========  ===========  =========
Run                         Ports  Plan      Overflow     Setup GR
==========================  =====  ========  ===========  =========
section 13, base            wide   free      337,574      -1,227.5
free, narrow ports          204    free      330,499      -935.5
gaps, wide ports            696    channels  753,428      -1,625.4
gaps, narrow ports          204    channels  740,419      -1,496.0
==========================  =====  ========  ===========  =========

Case R2 is borne out. Held alone in the channel between tile columns 0
and 1, the scalar unit's own worst path read -1,161.0 ps at placement on
the wide netlist, where its operand select reached the decoder's
configuration registers and the sink's answers in other channels, and
-420.1 ps on the narrow netlist, where those registers are its own. The
hub's handshakes and the reset tree lost about 1 ns in the same way, and
overflow doubled. Placed freely, the narrow ports leave the cuts and the
overflow where they were and gain 292 ps of setup at global route, so the
change is kept for its timing, and the held plans are not pursued.

The channels do not give a unit of the top room to be compact, so the
step that follows must let the top's one-cycle paths cross a channel's
length: registered handshakes between the packer, the output FIFO and the
sequencer, a registered reset tree towards the decoder, and the two-pass
scalar lane of section 10, item 2, with its cycles counted against the
3,360-cycle bound. Each is an architecture change and needs a review of
its own before its RTL.
