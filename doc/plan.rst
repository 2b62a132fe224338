.. ---------------------------------------------------------------------------
.. plan.rst  Specification of the pose-graph solver engine
.. ---------------------------------------------------------------------------

=============================================
Pose-Graph Solver Engine: Specification
=============================================

1 Design
========

The solver engine is the back end of a SLAM chip's loop-closure path. A
linearizer streams the Hessian and right-hand-side contributions of every edge
of a 256-keyframe window. The engine accumulates them and solves each
Levenberg-Marquardt step by block-Jacobi preconditioned conjugate gradient
(PCG) in IEEE-754 single precision, then sends the pose increments and the
step's status to the map store. The behaviour at the ports, the packet
formats, the arithmetic and the order of every operation are given in
Pose-Graph Solver Engine: Interface. This document gives the structure,
clocking, floorplan and budgets.

The engine is built as eight identical hardened tiles (``solver_tile``) under
one top (``solver_top``) on ASAP7. Tile t owns the 32 poses j with
j mod 8 = t, their diagonal blocks, their rows of off-diagonal blocks and
their six per-pose vectors. Interleaving gives every run of eight broadcast
columns one diagonal block for each tile, so the tiles stay in step during a
product, and it spreads an odometry chain over all tiles.

The main figures are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Window
     - 256 poses, up to 112 off-diagonal blocks per tile (896 in all)
   * - Arithmetic
     - FP32, fused multiply-add, round to nearest even, flush to zero
   * - ``clk_core``
     - 850 MHz (1,176 ps)
   * - ``clk_map``
     - 500 MHz (2,000 ps), asynchronous
   * - Scan shift
     - 100 MHz on both clocks
   * - Block time
     - 36 / ``LANES`` cycles per tile (18 at ``LANES`` = 2)
   * - PCG iteration
     - about 3,200 cycles over a full, evenly spread window, 3,360 at most
   * - Size
     - tile about 28,000 cells and nine SRAM macros, top about 18,000 cells
   * - Library
     - ASAP7 7.5-track cells, LVT, RVT and SLVT (SLVT at most 32% of cells)

2 Architecture
==============

2.1 Top
-------

The top holds no SRAM. Its units are listed in data-flow order in the
following table.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``packet_decoder``
     - parses ``lin_`` beats into packets, holds the iteration limit, sends
       the other configuration writes and the costs to ``scalar_unit``
       through one registered write port, drops and counts malformed and
       out-of-phase packets
   * - ``contrib_router``
     - forwards contribution and index packets to the owning tile over a
       shared 128-bit bus with a valid and a ready per tile
   * - ``bcast_launch``
     - launches 192-bit broadcast words when every tile holds a credit, from
       one register that drives all eight tiles, with credits returning
       through one register stage
   * - ``result_merge``
     - collects tile results over two registered 64-bit half-chains, tiles
       0, 4, 5, 1 and 3, 7, 6, 2, takes a beat from each in a cycle,
       reorders vectors into column order in a 4-entry buffer and passes
       command answers to ``scalar_unit``, one port for each half-chain
   * - ``scalar_unit``
     - one FMA lane and a reciprocal seed table for reductions, alpha, beta,
       convergence tests and the damping update, with the configuration and
       cost registers and the eight command answers, whose partials it sums
       in tile order. The sequencer reads its values through two 32-bit
       ports.
   * - ``sequencer``
     - runs the step: damping and inversion, PCG, the output packets, the
       wait for the cost and the decision
   * - ``output_packer``, ``output_fifo``, ``map_transmit``
     - form 128-bit output beats, cross them to ``clk_map`` in an 8-entry
       asynchronous FIFO with a reset handshake, and drive ``map_`` from
       registers
   * - ``reset_sync``
     - one per clock domain, asynchronous assertion and synchronous release,
       bypassed by ``scan_mode``

2.2 Tile
--------

Every tile port is registered inside the tile at its edge. The tile's units
are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``fma_lane`` (x ``LANES``)
     - four-stage FP32 FMA: product in stages 1 and 2, addend aligned and
       added in stage 3, normalization and rounding in stage 4
   * - ``vector_unit``
     - one more FMA lane for element-wise updates and partial dot products,
       and for some off-diagonal blocks of a product beside the lanes
   * - ``accumulate_forward``
     - addend selection for read-modify-write: registered SRAM read data or an
       in-flight result to the same word
   * - ``block_buffer``
     - 21-entry register file holding one damped symmetric block
   * - ``invert_seq``
     - LDL^T inversion of a damped block on the lanes, with a reciprocal by
       seed table and two Newton steps
   * - ``bcast_rx``
     - broadcast input register and 8-entry FIFO with clock-gated writes,
       returning a credit for every pop
   * - ``contrib_rx``, ``result_tx``
     - contribution input and result output registers
   * - ``tile_seq``
     - phase control, column walk through the block index, address generation
       and the row-completion table

A dependent accumulate can issue every second cycle, because the addend joins
the lane in stage 3. A block product interleaves 6 / ``LANES`` rows on each
lane, which is at least 2, so the accumulate loop never stalls. The loop from
the pose-bank read register through ``accumulate_forward`` into stage 3 is
the tile's critical loop.

2.3 Memory Map
--------------

Each tile contains four 256x128 block banks and five 256x64 pose banks. The
contents are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Store
     - Contents
     - Words
   * - block banks
     - 112 off-diagonal blocks of 36 FP32 values, 9 words each, interleaved
       over the four banks
     - 1,008 of 1,024
   * - pose banks
     - 32 undamped diagonal blocks, upper triangle, two poses per 21 words
     - 336
   * - pose banks
     - 32 damped inverses, packed the same way
     - 336
   * - pose banks
     - six per-pose vectors (g, x, r, p, q, z) of six FP32 values
     - 576
   * - pose banks
     - block index, 112 entries of 16 bits
     - 28
   * - pose banks, total
     -
     - 1,276 of 1,280

The pose banks are single-port with no write mask. Two poses share the middle
word of a packed pair, so forwarding and the write carry the merged 64-bit
word, and diagonal word n and word n-4 lie in different banks. A diagonal
read-modify-write reads in cycle 0, registers the data in cycle 1, adds in
cycles 2 and 3 and writes in cycle 4, within the bound of 7 cycles. A read
that would meet a write to the same bank from an earlier packet is delayed by
one cycle. No SRAM word is read before it is written.

3 Throughput
============

The throughput workload is a full, evenly spread window: 256 poses, every
tile holding 112 off-diagonal blocks spread evenly over the columns. Each tile
then applies 144 blocks in a product (112 off-diagonal and 32 diagonal). The
schedule of one iteration at ``LANES`` = 2 is derived in the following table.

.. list-table::
   :header-rows: 1

   * - Phase
     - Derivation
     - Cycles
   * - first vector requested, formed and launched
     - request, tile answer, reorder and launch latency
     - about 20
   * - q = A p
     - 144 blocks x 36 / 2 cycles
     - 2,592
   * - p.q of rows completing at the end
     - the last rows on ``vector_unit``
     - about 30
   * - reduction, alpha, broadcast
     - half-chains, eight additions, reciprocal, multiply
     - about 40
   * - r -= alpha q, z = M r, r.z
     - 32 poses x 36 multiply-adds for z over three FMAs, plus r
     - about 512
   * - reduction, beta, broadcast
     - half-chains, eight additions, one multiply
     - about 25
   * - total
     -
     - about 3,220

Each broadcast word reaches the tiles' input registers 2 cycles after the
launch takes it, and a result beat passes at most four stages to the top's
sink. The requirement of about 3,200 cycles is held as at most 3,360 cycles
(5%).
The vectors p = z + beta p and x += alpha p of a tile's next pose are formed
while the tile waits for its request, so they cost no separate pass. The
vector unit is idle for about two thirds of a product, so it applies about one
block in ten of each tile, in the order of operations of the lanes. A block
it takes must start a column, must not complete its row and must not share a
row with the next five blocks of the walk, so the lanes rarely wait for it.

4 Clocks, Resets and Modes
==========================

4.1 Clocks
----------

``clk_core`` clocks both levels. ``clk_map`` clocks only the output side of
the output FIFO and ``map_transmit`` at the top. Each level has one
``clk_core`` tree. The top balances the tiles' insertion delay against its
own flops, with skew within 80 ps inside a tile and 100 ps across levels.
Clock nets from the root to the last buffer stage route on M5 and M6 in the
tiles and on M6 and M7 at the top. Clock gates (``clock_gate`` around the
kit's ICG, test enable from ``scan_en``) cover the broadcast FIFO,
``block_buffer``, the vector and block write-data registers and the output
FIFO.

4.2 Resets
----------

``rst_core_n`` and ``rst_map_n`` are asserted asynchronously and released
through a ``reset_sync`` in their domain. The core reset then reaches the
tiles through a registered fan-out tree as the tiles' synchronous ``rst_n``.
Functional flops are reset synchronously or not at all, so every one maps to
a scan flop. The minimum lengths (32 ``clk_core`` cycles and 16 ``clk_map``
cycles) and the behaviour of each reset alone are given in Interface,
section 9. Their derivation is in Clock Crossing.

4.3 Modes
---------

The modes are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk_core`` 1,176 ps, ``clk_map`` 2,000 ps
   * - ``shift``
     - 1
     - constrained input
     - both 10 ns

``scan_en`` is left free in ``shift``, because an ICG whose test enable is
held at 1 passes no clock edge in OpenSTA and would leave the gated registers
untimed.

5 Timing Budgets
================

The period is 1,176 ps at SS (0.63 V, 100 C) with 5% derates on cells and
nets, 35 ps setup and 8 ps hold uncertainty. Hold is closed at FF as well. The
SRAM views are typical only (218 ps clock to output, 50 ps setup and hold),
so the macros get a 10% derate, and figures that rest on them are estimates.
The port budgets are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside delay
     - Inside budget
   * - ``lin_`` in and ``lin_ready``
     - ``clk_core``
     - 530 ps
     - 611 ps
   * - ``map_`` out and ``map_ready``
     - ``clk_map``
     - 800 ps
     - 1,165 ps
   * - ``scan_`` in ``func``
     - ``clk_core``
     - 588 ps
     - 553 ps
   * - ``scan_`` in ``shift``
     - 10 ns
     - 5 ns
     - 4,965 ps

The inside budget is the period less the outside delay and the setup
uncertainty. Every crossing between the two clocks is bounded to one core
period with a false hold path. The tile's port budgets follow from the top's
register placement: every tile port meets a register inside the tile and a
register of the top, so each side of the pin gets a share of one period.
The broadcast inputs meet the launch register, which drives all eight tiles
from the centre, and the result ports meet the stage of their own tile in a
half-chain. The budgets are derived in the constraint notes.

6 Floorplan
===========

6.1 Tile
--------

The macros have a combined footprint of 9,129 um2 (four of 16.72 x 84 um and
five of 16.72 x 42 um). They stand upright (R0, MY, MX or R180), because their
pins lie on the left edge in M4 and are reached horizontally. Each side of the
tile holds two columns, each a block bank over a pose bank, so the columns set
the height at about 128 um. The macros block only M1 to M4, so the outer
columns need only a pin channel of about 5 um and their nets cross the inner
column on M5 and M6. The centre, about 55 um wide, holds the lanes,
``vector_unit``, ``block_buffer`` and ``accumulate_forward``, with the fifth
pose bank at its far end. ``bcast_rx``, ``contrib_rx`` and ``result_tx`` sit
along the spine edge, and every signal pin is on M5 or M3 within the centre
span of that edge.

The first cut of 132 x 128 um leaves 7,767 um2 for cells, but the
synthesized tile holds about 10,000 um2 of cells once its flops are scan
flops (Run: First Synthesis). The outline was therefore 161 x 157 um, at
which the tile after its clock tree stood at 67.3% and its global route
needed 44 extra iterations. At RTL freeze it is 165 x 161 um, about 63%
after the clock tree and hold repair (Run: Tile Clock Tree and Routing). The
macro columns stand against the north edge, and the 35 um band below them
along the spine edge holds the port units.

Utilization is standard-cell area (taps, buffers and clock tree included,
fill excluded) over the core area less the macro footprints, measured on the
routed tile, and must be at least 56%. The outline is set at RTL freeze from
the placed scan netlist with its hold buffers, with an allowance for repair.

6.2 Top
-------

The top is a 2:1 rectangle. The tiles stand in two rows of four along a
horizontal spine, with the bottom row mirrored about the x axis so every tile
faces the spine with its pins. Every channel, the spine included, is at most
8 um wide. With a tile of width w and height h, the die is
W = 4w + 3c + 2e wide and H = 2h + s + 2n high. With tile gaps c = 6 um,
west and east strips e = 7 um, a spine s = 8 um and north and south strips
n = 8 um, W = 4w + 32 and H = 2h + 24, so W = 2H requires w = h + 4. The
first-cut tile would give 560 x 280 um. The 165 x 161 um tile gives
692 x 346 um, exactly 2:1. The 2:1 ratio holds with 8 um channels only while
the tile lies between square and about 12 um wider than tall.

As built (Run: Top Routability, Unit Regions and Router Capacity), the
gaps between tiles are 7.8 um and the west and east strips 4.3 um, with the
spine and the north and south strips at 8 um: W = 4 x 165 + 3 x 7.8 +
2 x 4.3 = 692 um and H = 2 x 161 + 8 + 2 x 8 = 346 um.

The top's cells go in the channels: ``packet_decoder`` and ``contrib_router``
toward the west, the broadcast launch, ``result_merge``, ``scalar_unit`` and
``sequencer`` in the spine, and the output path toward the east. ``lin_``
pins are on the west edge and ``map_`` pins on the east edge, both centred on
the spine. The spine has about 290 horizontal tracks on M4 and M6, so the
broadcast, the contribution bus and the result half-chains (about 420 nets)
also run over the tiles on the tiles' reserved M6 tracks.

6.3 Routing Rules
-----------------

Tiles route signals on M1 to M6 and leave every fifth M6 track free for chip
routing across the block. The top routes on M1 to M7, leaves every fourth M7
track free, and crosses a tile only on the tile's reserved M6 tracks and on
M7. M8 and M9 carry power only. Every cell with five or more signal pins,
scan flops included, has one site of padding on each side. The rule set-up
scripts read the track grid and the cells' pins from the kit at build time.

6.4 Sizes as Built
------------------

The plan counted about 28,000 cells a tile, 18,000 at the top and 242,000
for the engine. The sizes as built are listed in the following table.
Cells exclude SRAM macros and tile instances; placed counts include tap
cells and repair buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``solver_tile``
     - ``solver_top``
     - Run
   * - planned cells
     - 28,000
     - 18,000
     - this plan
   * - synthesized cells, first RTL
     - 77,879
     - 24,989
     - Run: First Synthesis
   * - synthesized cells, frozen RTL with named registers
     - 74,023
     - 25,621
     - Run: Tile Rebuild with Repair Margins; Run: Both Levels to GDS
   * - placed cells (tap cells)
     - 80,768 (4,402)
     - 43,896 (13,326)
     - Run: Tile Rebuild with Repair Margins; trial t1 of Run: Top
       Routability, Unit Regions and Router Capacity
   * - flip-flops at synthesis
     - 9,881
     - 5,386
     - Run: First Synthesis

The engine as placed is 8 x 80,768 + 43,896 = 690,040 cells, or 641,498
without tap cells, against the first estimate of 242,000. The tile's
register groups make the difference: the broadcast FIFO (1,830 flops),
the inversion sequencer (1,543), the block buffer (1,344) and the block
product (1,084) hold about 5,800 of its 9,881 flops (Run: First
Synthesis), and no value of ``LANES`` removes them.

The tile outline is 165 x 161 um (26,565 um2). The routed tile's cells
filled 63.1% of its core less macros (17,436 um2), about 11,000 um2 of cells
(Run: Tile Closure on Global-Route Repair and Two ECO Rounds). At the 56%
utilization goal the same cells need 19,650 um2 of core less macros, or
28,780 um2 of die with the 9,129 um2 of macros: the locked die-area goal of
28,750 um2. The tile may grow up to that outline where a report calls for
room; it has not grown so far, and the top's outline above follows from
the 165 x 161 um tile.

The top's units carry no regions as built (``TOP_SETTINGS``): both region
plans tried made wire length, timing and overflow worse (Run: Top
Routability, Unit Regions and Router Capacity). The clock trees are the
tree builder's at both levels, with the clock gates balanced as trees of
their own; the top's tree is not yet designed as a trunk with a tap per
tile clock pin, and misses the skew targets of section 4.1. The grids
are as in section 7: the tile's M1 and M2 rails, M5 and M6 straps and M8
pins, and the top's M8 and M9 mesh with M5 straps in the channels.

7 Power
=======

The tile grid has M1 and M2 rails, M5 and M6 straps off the reserved M6
tracks, and M8 straps as the tile's supply pins, with M7 only in via stacks.
The top grid is an M8 and M9 mesh whose M9 straps cross the tiles onto their
M8 pins. The static IR drop limit of 3% per rail is shared out as 1.5% to each
level, since the drops add. Macro power is 2.0 mW for each 256x64 and 3.5 mW
for each 256x128 macro, 24 mW a tile.

8 Test
======

Every functional flop is a scan flop. Chains are stitched by location after
placement and never mix clock domains, so no lockup latch is needed. Each
tile has four chains. The top has 33: chain 4t+c runs through the top's flops
near tile t and then through chain c of tile t, and chain 32 holds the
``clk_map`` flops. The reset synchronizers' flops stay out of the chains, and
no chain ends on a synchronizer's first stage.

9 Verification
==============

The reference model (``model/``) follows Interface sections 6 and 7 to the
bit and writes the testbench cases into ``tests/cases/``. The top-level
testbench (``tb/``) is written from the specification and compares every
output beat with the model. One of its runs is the throughput workload of
section 3, which prints the measured figures and gives the activity for
power. Unit tests cover the FMA lane, the inversion sequencer, the tile at its
ports and the clock crossing. Sign-off is the installed ``signoff`` command,
with one configuration for each level.
