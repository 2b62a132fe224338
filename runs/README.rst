.. ---------------------------------------------------------------------------
.. README.rst  Deciding runs of the tile and the top
.. ---------------------------------------------------------------------------

==========
Run Table
==========

1 Runs
======

Each deciding run has a record of its own in this folder. Timing is setup
at the slow corner with ideal clocks. Areas are standard cells with scan,
taps and repair buffers, macros and tiles excluded. The runs are listed
below, oldest first.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - RTL
   * - ``synthesis.rst``
     - tile, top
     - synthesis
     - not measured
     - not measured
     - not measured
     - not routed
     - not run
     - 9,388, 3,477
     - first committed RTL
   * - ``solver_tile_place.rst`` (first placement)
     - tile
     - detailed placement
     - -486
     - -261.6
     - not measured
     - not routed
     - not run
     - not recorded
     - not recorded
   * - ``solver_tile_place.rst``
     - tile
     - detailed placement, abstract
     - -431
     - -242.5
     - not measured
     - not routed
     - not run
     - 9,464
     - ``137e0e2``
   * - ``solver_top_place.rst``
     - top
     - detailed placement
     - -192
     - -8.9
     - not measured
     - not routed
     - not run
     - 5,297
     - ``262158c``, tile abstract of ``137e0e2``
   * - ``tile_timing.rst`` (registered lane operands)
     - tile
     - detailed placement
     - -183
     - -32.0
     - not measured
     - not routed
     - not run
     - not recorded
     - ``262158c``
   * - ``tile_timing.rst`` (lanes mapped by stage)
     - tile
     - detailed placement
     - +14.9
     - 0
     - not measured
     - not routed
     - not run
     - 18,924 with macros
     - ``b95e954``
   * - ``throughput.rst``
     - top
     - RTL simulation
     - 3,165 cycles an iteration (limit 3,360)
     -
     -
     -
     -
     -
     -
   * - ``solver_top_place.rst`` (third run)
     - top
     - detailed placement
     - +14.2
     - 0
     - not measured
     - not routed
     - not run
     - not recorded
     - ``6e0998b``, tile of the same commit
   * - ``solver_tile_route.rst`` (clock tree)
     - tile
     - clock tree, setup and hold repair
     - +8.0
     - 0
     - +1.8 ps, 2,635 hold buffers
     - not routed
     - not run
     - 10,850 without macros
     - ``8aa8018``
   * - ``solver_tile_route.rst`` (global route)
     - tile
     - global route, hold repair only
     - -849
     - -94.0
     - -110 ps, 50 endpoints
     - 0
     - not run
     - not recorded
     - ``8aa8018``
   * - ``solver_top_route.rst``
     - top
     - clock tree, balanced with the tiles
     - -473 before repair
     - -46.3
     - not measured
     - not routed
     - not run
     - not recorded
     - ``262158c``, tile abstract of ``ddb6435``
   * - ``solver_tile_route.rst`` (detailed route)
     - tile
     - detailed route, second iteration, stopped
     - not measured
     - not measured
     - not measured
     - 0
     - 36,034 after the first iteration
     - not recorded
     - ``8aa8018``
   * - ``solver_tile_gds.rst`` (global route)
     - tile
     - global route, hold repair only
     - -353
     - -50.3
     - +4.6 ps
     - 0
     - not run
     - 10,976 without macros
     - ``8aa8018``, flow ``f933b4b``
   * - ``solver_tile_gds.rst`` (sign-off)
     - tile
     - GDS, sign-off run
     - -368 at SS (flow extraction -130)
     - -50.7
     - +2.7 ps
     - 0
     - 4 router markers, 30 deck markers
     - 10,848 without macros
     - ``8aa8018``, flow ``f933b4b``
   * - ``solver_top_route.rst`` (second pass)
     - top
     - global route, stopped with overflow
     - -294 after the tree
     - -48.9
     - +2.2 ps, 2,263 hold buffers
     - not cleared
     - not run
     - not recorded
     - ``8aa8018``, flow ``f933b4b``
   * - ``solver_top_route.rst`` (third pass)
     - top
     - detailed route, first iteration
     - -634 at global route (-382 after the tree)
     - -212.6
     - -134.7 ps at global route (+5.0 after the tree, 2,921 hold buffers)
     - 666,227
     - 3,579,386 router violations after the first iteration
     - not recorded
     - ``8aa8018``, flow ``aeadf67``
   * - ``solver_tile_rebuild.rst``
     - tile
     - GDS, sign-off run
     - -544 at SS (+8.9 after the tree, -509 at global route)
     - -36.8
     - -22.1 ps at FF, 10 endpoints (2,282 hold buffers)
     - 0
     - 0 router violations, 0 deck violations
     - 10,805 without macros
     - ``8aa8018``, flow ``456194f``
   * - ``solver_top_route.rst`` (fourth pass)
     - top
     - global route, ten iterations, on the rebuilt tile's floorplan view
     - -1,325 at global route (-385 after the tree)
     - -27.0 after the tree
     - +3.8 ps after the tree, 2,868 hold buffers
     - 465,266
     - not run
     - not recorded
     - ``8aa8018``, flow ``456194f``
   * - ``both_levels_gds.rst`` (tile)
     - tile
     - timing ECO, GDS, sign-off run
     - -236 at SS (-544 before the ECO; TT +85.7, FF +142.5)
     - -8.4
     - +2.4 ps at FF, 0 endpoints (11 ECO hold buffers)
     - 0
     - 0 router violations, 0 deck violations
     - 10,821 without macros
     - ``8aa8018``, flow ``f464705``
   * - ``both_levels_gds.rst`` (top)
     - top
     - detailed route stopped after two iterations, GDS, sign-off run
     - -1,306 at SS (sign-off), -1,393 at global route, -386 after the tree
     - -491.7
     - -685 ps at SS, 3,034 endpoints (2,929 hold buffers)
     - 449,633
     - 286,214 router violations
     - not recorded
     - ``8aa8018``, flow ``f464705``
   * - ``top_routability.rst`` (r3)
     - top
     - global route, 7.8 um tile gaps
     - -1,408 after the tree (scan enable at the core period)
     - -1,573.4
     - -522.7 ps after the tree
     - 419,607
     - not run
     - not recorded
     - ``8aa8018``, flow ``0f795f7``
   * - ``top_routability.rst`` (r1)
     - top
     - global route, unit regions (failed attempt)
     - -1,092 after the tree
     - -206.5
     - -1.0 ps after the tree (1,509 hold buffers)
     - 1,193,772
     - not run
     - not recorded
     - ``8aa8018``, flow ``0f795f7``
   * - ``top_routability.rst`` (t1)
     - top
     - global route, chain ends, port buffers, enable budget
     - -2,091 at global route, -259 after the tree
     - -595.5
     - -791 ps at global route, +4.2 ps after the tree (2,687 hold buffers)
     - 419,492
     - not run
     - not recorded
     - ``8aa8018``, flow ``909246c``
   * - ``top_routability.rst`` (g3)
     - top
     - global route, unit regions in the vertical channels (failed
       attempt)
     - -2,345 at global route, -969 after the tree
     - -914.4 at global route
     - -771 ps at global route, +4.4 ps after the tree (2,339 hold buffers)
     - 820,281
     - not run
     - not recorded
     - ``8aa8018``, flow ``01b9838``
   * - ``solver_tile_closure.rst``
     - tile
     - setup repair at global route, two ECO rounds, GDS, sign-off run
     - -186 at SS (-288 at global route, -327 and -161 before each ECO
       round)
     - -4.5
     - +1.9 ps, 0 endpoints
     - 0
     - 0 router violations, 0 deck violations
     - 10,960 without macros
     - ``8aa8018``, flow ``0f795f7``
   * - ``solver_tile_margins.rst``
     - tile
     - named registers, repair margins, one ECO round, GDS, sign-off run
     - -138.5 at SS (-95.4 at global route, -112.4 before the ECO)
     - -13.2
     - +1.1 ps, 0 endpoints
     - 20
     - 0 router violations, 0 deck violations
     - 11,133 without macros
     - ``8aa8018``, flow ``01b9838``, ECO ``2a14065``
   * - ``solver_tile_eco.rst``
     - tile
     - two ECO rounds without weak repeaters on the route of the row above,
       GDS, sign-off run
     - -36.2 at SS (-112.4 before the ECO, -30.8 after its first round)
     - -0.99
     - +4.6 ps, 0 endpoints
     - 20
     - 0 router violations, 0 deck violations
     - 11,169 without macros
     - ``8aa8018``, flow ``01b9838``, ECO ``730f88a``
   * - ``solver_tile_eco_estimates.rst``
     - tile
     - two ECO rounds with estimated changed nets on the ECO database of the
       rebuild, GDS, sign-off run; the make run of the stage crashed in its
       second detailed route
     - -26.1 at SS (-73.1 before, -56.5 after the first round)
     - -0.40
     - +1.6 ps, 0 endpoints
     - not run
     - 0 router violations, 0 deck violations, 1 open net
     - 11,097 without macros
     - ``8aa8018``, flow ``ae537cd``, ECO ``4c00fd1``
   * - ``top_groups.rst`` (sink)
     - top
     - global route, unit groups held through placement (failed attempt)
     - -2,498 at global route, -2,453 after the tree
     - not recorded
     - -311.2 ps at global route
     - 1,050,999
     - not run
     - not recorded
     - ``8aa8018``, flow ``7108e5f``
   * - ``top_grid.rst`` (t8)
     - top
     - grid replaced on a copy of the routed top of flow ``f464705``, ir
       check only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - ``8aa8018``, grid ``672a6f7``
   * - ``solver_tile_eco_kept.rst``
     - tile
     - two ECO rounds, one session each, on the rebuild's detailed route;
       the kept-wire route of round 2 broke and was replaced by a full
       route
     - -167.5 at SS (-329.3 before, -134.0 after round 1)
     - -4.86
     - +4.0 ps, 0 endpoints (+1.2 ps at sign-off)
     - not run
     - 0 router violations, 0 deck violations
     - 11,101 without macros
     - ``8aa8018``, flow ``ae537cd``, ECO ``820d580``
   * - ``top_grid.rst`` (make)
     - top
     - global route on the M8 bridge grid and centred pins
     - -1,047.0 at global route
     - -426.5
     - -735.0 ps at global route
     - 403,365
     - not run
     - not recorded
     - ``8aa8018``, flow ``ab05d06``
   * - ``solver_tile_eco_extract.rst`` (make)
     - tile
     - one ECO round on kept wires with extraction in its own session and
       the detour step, GDS, sign-off run
     - -46.9 at SS (-329.3 before, -141.0 before the detour step)
     - -2.03
     - +1.5 ps, 0 endpoints (+1.9 ps at sign-off)
     - not run
     - 0 router violations, 0 deck violations
     - 11,087 without macros
     - ``8aa8018``, flow ``ae537cd``, ECO of this record
   * - ``solver_tile_eco_extract.rst`` (trial s)
     - tile
     - second round with changed nets guided over their pin boxes, no
       global route
     - -7.3 at SS (-46.9 before)
     - not recorded
     - +2.1 ps, 0 endpoints
     - not run
     - 0 router violations, deck not run
     - not recorded
     - ``8aa8018``, flow ``ae537cd``, ECO of this record
   * - ``top_halfchains.rst`` (before)
     - top
     - global route, views of the tile rebuild at ``7ea423c``
     - -1,047.0 at global route
     - -426.5
     - -735.0 ps at global route
     - 403,365
     - not run
     - about 5,997 (design area less tiles)
     - ``7ea423c``
   * - ``top_halfchains.rst`` (after)
     - top
     - global route with direct broadcast and result half-chains
     - -1,227.5 at global route
     - -486.2
     - -655.5 ps at global route
     - 337,574
     - not run
     - about 5,843 (design area less tiles)
     - ``7604872`` on the flow of ``62cf8f9``
   * - ``top_column.rst``
     - top
     - global route with the control column held through placement
     - -2,798.2 at global route
     - -983.5
     - -405.2 ps at global route
     - 667,580
     - not run
     - not recorded
     - ``b84ad3a`` with the column scripts (not committed)
   * - ``solver_tile_eco_extract.rst`` (2x bound)
     - tile
     - rebuild to route; ECO round 1 with a detour bound of twice the box,
       stopped in the detour step's detailed route
     - -46.5 at SS after the repair
     - not recorded
     - +5.0 ps after the repair
     - 7
     - 74 router violations when stopped
     - not recorded
     - ``7ea423c``
   * - ``solver_tile_eco_extract.rst`` (rebuild)
     - tile
     - rebuild, two ECO rounds built by make, GDS, sign-off run
     - -7.3 at SS (-344.0 at global route, -329.3 routed, -46.9 after
       round 1); -7.26 at sign-off
     - -0.01
     - +2.1 ps, 0 endpoints
     - 7
     - 0 router violations, 0 deck violations
     - 11,220
     - ``7ea423c``, ECO ``87fb19a``
   * - ``solver_tile_eco_extract.rst`` (slew repeaters)
     - tile
     - ECO rounds 2 and 3 on round 1 of the rebuild, round 2 with slew
       repeaters; round 3 crashed in its setup repair; sign-off run
     - -5.8 after round 2; -5.77 at sign-off
     - -0.01
     - +2.1 ps, 0 endpoints
     - 7
     - 0 router violations, 0 deck violations
     - 11,093
     - ``7ea423c``, ECO ``882c3d0``
   * - ``solver_tile_eco_extract.rst`` (round 3 swaps)
     - tile
     - ECO round 3 by cell swaps on round 2, GDS, sign-off run
     - +1.4 after round 3; +1.36 at sign-off (SIGNOFF PASS)
     - 0
     - +1.67 ps at sign-off, 0 endpoints
     - 7
     - 0 router violations, 0 deck violations
     - 11,093
     - ``7ea423c``, ECO ``ff13ae4``
   * - ``solver_tile_eco_extract.rst`` (rounds by make)
     - tile
     - all three ECO rounds, final stage and GDS rebuilt by make from the
       detailed route; identical databases
     - +1.36 at the final stage (same database)
     - 0
     - +2.12 ps at the final stage
     - 7
     - 0 router violations
     - 11,093
     - ``f19ff08``
   * - ``top_gaps.rst`` (gaps, wide ports)
     - top
     - global route with the scalar unit and the hub held in vertical
       channels
     - -1,625.4 at global route (-1,126.4 at placement)
     - -817.0
     - -715.4 ps at global route
     - 753,428
     - not run
     - not recorded
     - ``f19ff08`` with the gap scripts (not committed)
   * - ``top_gaps.rst`` (free, narrow ports)
     - top
     - global route, free placement, narrow scalar ports
     - -935.5 at global route (-234.9 at placement)
     - -185.7
     - -629.1 ps at global route
     - 330,499
     - not run
     - not recorded
     - narrow scalar ports (Top Routability Change, section 14)
   * - ``top_gaps.rst`` (gaps, narrow ports)
     - top
     - global route with the scalar unit and the hub held in vertical
       channels, narrow scalar ports
     - -1,496.0 at global route (-1,035.2 at placement)
     - -996.2
     - -305.9 ps at global route
     - 740,419
     - not run
     - not recorded
     - narrow scalar ports with the gap scripts (not committed)
   * - ``map_reset_lambda.rst``
     - top
     - RTL simulation, sign-off bench, coverage and mutants
     - not measured
     - not measured
     - not measured
     - not routed
     - not run
     - not recorded
     - ``0030f6a``
   * - ``reserved_tracks.rst`` (top)
     - top
     - global route, tiles on the top's M7 grid
     - -1,175.5 at global route (-216.0 at placement)
     - -201.4
     - -764.6 ps at global route
     - 336,484
     - not run
     - not recorded
     - ``64f693f``, tile views of the rebuilt tile's global route
   * - ``reserved_tracks.rst`` (tile)
     - tile
     - sign-off, fingers off the top's reserved M7 tracks
     - +1.43 (sign-off)
     - 0
     - +2.54 ps
     - 7 at global route
     - pass
     - 11,092
     - ``8aa8018``, flow ``97dd085``, ECO ``ff13ae4``
   * - ``metal_spacing.rst`` (tile)
     - tile
     - final, own spacing check on its GDS
     - -344.04 at global route, +1.43 final
     - 0
     - +2.11 ps final
     - 7 at global route
     - 0 gaps under 18 nm on M1 to M3 (own check)
     - not recorded
     - ``8aa8018``, flow ``6c32048``
   * - ``metal_spacing.rst`` (top)
     - top
     - first detailed-route iteration, stopped in the second
     - -1,203.2 at global route
     - -151.4
     - -687.2 ps at global route
     - 336,586
     - 584,099 router markers after the first iteration; 61, 1,889 and 4,186 gaps under 18 nm on M1 to M3 (own check)
     - not recorded
     - ``6c32048``, tile views of the rebuilt tile's global route
   * - ``metal_spacing.rst`` (top, section 5)
     - top
     - final GDS from make, two detailed-route iterations
     - -1,044.28 final (flow's report)
     - -138.1
     - -489.24 ps final (flow's report)
     - 336,586
     - 197,791 router markers; 38, 1,282 and 3,665 gaps under 18 nm on M1 to M3 (own check)
     - not recorded
     - ``6c32048``, flow ``6c32048``, tile views of the rebuilt tile's global route
