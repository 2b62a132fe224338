.. ---------------------------------------------------------------------------
.. design_review.rst  Review findings and their coverage
.. ---------------------------------------------------------------------------

=========================================
Pose-Graph Solver Engine: Design Review
=========================================

1 Findings
==========

The architecture was reviewed before design work by readers who had only the
requirements and the plan, and again later by a reading of the plan against
the requirements. Each finding below was worked through a concrete case. The
plan and the specification were corrected as stated. The last column names the
testbench run or the flow run that shows the fix, and section 2 records what
has been run so far.

The findings of the first review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Blocked pose ownership put most of a tile's products in its own 32
       columns, so the 8-entry credit window stalled the other tiles and one
       product took about 6,600 cycles.
     - high
     - Poses are interleaved (pose j in tile j mod 8), so every eight columns
       hold one diagonal block of each tile.
     - bench runs ``workload`` (``cg_iteration_cycles``) and ``bunched`` (one
       tile's 112 blocks in seven columns)
   * - R2
     - Back-to-back diagonal contributions to the two poses of a packed pair
       read their shared middle word while the first write was in flight, and
       the second write restored the stale half.
     - high
     - Diagonal word n and word n-4 lie in different pose banks, and
       forwarding and the write carry the merged 64-bit word.
     - bench run ``directed``, compared with the model
   * - R3
     - Tile results carried no identity, so the order of vectors and of the
       FP32 partial sums depended on timing.
     - medium
     - Each result carries ``result_index``. A reorder buffer launches vectors
       in column order, and partials are summed in tile order.
     - bench runs ``random`` and ``backpressure``, bit-exact against the model
   * - R4
     - A 128 x 126 um tile with 12 um outer channels left the centre at 88%
       utilization before padding.
     - high
     - Outer columns keep only a 5 um pin channel and the centre widens to
       about 55 um (first cut 132 x 128 um).
     - tile placement density map and global-route overflow
   * - R5
     - A 24 um spine broke the 8 um channel limit.
     - high
     - Every channel is at most 8 um, and the buses run over the tiles on
       their reserved M6 tracks (die 560 x 280 um first cut).
     - floorplan check (channels, 2:1 outline) and top global route
   * - R6
     - A tile sized at 56% from the synthesis netlist reached about 66% once
       scan flops and hold buffers were added.
     - medium
     - Utilization is measured on the routed tile, and the outline is sized at
       RTL freeze from the placed scan netlist.
     - utilization check on the routed tile
   * - R7
     - The first schedule summed to about 3,340 cycles an iteration.
     - medium
     - Beta uses the stored reciprocal, p.q is summed as rows complete, and
       x += alpha p moves into the next product.
     - bench run ``workload`` against the 3,360-cycle goal
   * - R8
     - A 60 um tile pin span overlapped the inner macros.
     - low
     - Tile pins stay within the centre span.
     - floorplan check (pin sides and spans)
   * - R9
     - An unused pose left a zero diagonal block, whose reciprocal pivot was
       infinite, so every increment became NaN.
     - high
     - Damping adds lambda x max(d, delta), a pivot below delta fixes the
       pose with a zero inverse, and accumulators are cleared at the start of
       every accumulate phase.
     - bench runs ``partial`` and ``zero_gradient``; gate simulation from
       memories filled with ones
   * - R10
     - A core-only reset cleared the FIFO write pointer while the map side
       still read it, so a beat could be sent twice.
     - high
     - A reset handshake clears both pointers only after the other side has
       stopped and acknowledged.
     - bench runs ``reset_core``, ``reset_map`` and ``reset_min``; crossing
       test of the FIFO
   * - R11
     - ``lin_ready`` stayed high for a cycle after reset assertion and rose
       while the tiles were still in reset.
     - medium
     - ``lin_ready`` is gated by the asynchronous reset and held low until the
       tile reset tree has released.
     - bench runs ``reset_core`` and ``reset_min``
   * - R12
     - Holding ``scan_en`` at 1 in shift mode left every gated register
       untimed.
     - medium
     - Shift mode holds only ``scan_mode`` and constrains ``scan_en``.
     - sign-off timing in ``shift`` at both levels
   * - R13
     - Crossing paths other than the Gray pointers were timed as synchronous
       paths.
     - medium
     - Every crossing path has a maximum delay of one core period and a false
       hold path.
     - sign-off checks ``constrained`` and ``crossings`` at the top

The findings of the second reading and of the specification work are listed
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - Contributions for the next step sent ahead of the cost report either
       stall the link behind the report or corrupt the Hessian that a
       rejected step needs again.
     - high
     - The cost report comes alone. Contributions follow only after the
       ``DECISION`` packet, which reaches the linearizer through the map
       store. Packets out of phase are taken, dropped and counted.
     - bench run ``nan_drops``
   * - R15
     - A NaN in r.z, or a tolerance below what rounding can reach, kept the
       conjugate-gradient loop running for ever.
     - high
     - The loop also ends on an iteration limit, a NaN, r.z = 0 and
       p.q <= 0, with the cause in the status. A NaN step is rejected without
       a cost report.
     - bench runs ``nan_drops``, ``curvature`` and ``workload``
   * - R16
     - The map link has no packet marker, so a reset of one side alone left
       the map store reading the next packet's first beat as a missing
       second beat.
     - high
     - Every output beat carries a header with a first-beat flag, and the map
       store realigns at the next first beat.
     - bench runs ``reset_map`` and ``reset_min``
   * - R17
     - Two consecutive diagonal contributions to different poses can read and
       write one single-port pose bank in the same cycle, which bank
       placement alone cannot prevent.
     - high
     - The tile delays such a read by a cycle and holds ``contrib_ready``.
     - bench run ``directed`` (consecutive packets for every pair of poses of
       two tiles)
   * - R18
     - A zero right-hand side gives a zero step with no predicted decrease,
       and a rule that waits for the cost would reject it and solve the same
       system again without end.
     - medium
     - A step with no predicted decrease is decided at once without a cost
       report, and the engine returns to the accumulate phase.
     - bench run ``zero_gradient``

The findings of layout closure that changed the plan or the flow are listed
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - The top's scan chains ended inside a tile, so ``scan_out[1]`` was
       timed from a tile register across the die and missed its functional
       budget by 1.0 ns.
     - medium
     - Chains 0 to 31 end on a top register placed by their port, and every
       output port is driven by a buffer by its pin.
     - top global route of Run: Top Routability, Unit Regions and Router
       Capacity; sign-off of a routed top
   * - R20
     - Held at 0 in the layout stages, the top's scan enable reached
       sign-off unbuffered (6,982 fF); timed at the core period it missed by
       832 ps after placement across the die.
     - medium
     - The top's layout stages time the enable with its shift budget, and
       its port meets a buffer.
     - same run; sign-off of a routed top
   * - R21
     - The top's own logic spreads along the spine, and 750 to 1,265 of its
       nets cross the centre tiles, where the top has one M6 track in five.
     - high
     - Open. Unit regions along the spine were tried and made the overflow
       worse; the tile gaps were widened to 7.8 um.
     - same run (open)
   * - R22
     - The global router counts about half of the open M6 tracks over a
       tile, and the top was routed and signed off on a tile view without
       the tile's M6 obstructions.
     - medium
     - The global router keeps the drawn model; the detailed router and the
       final database get the tile's own obstructions in the master.
     - same run; macros check of a routed top
   * - R23
     - The tile's lane path met timing on placement estimates and missed by
       about 500 ps on global-route wires, because its cells lie 60 to 92 um
       apart (wire capacitance of estimate and extraction agree within 4%).
     - high
     - Bounded setup repair at global route and two ECO rounds on the
       routed tile; placing the lanes by their operand registers is open.
     - Run: Tile Closure on Global-Route Repair and Two ECO Rounds
   * - R24
     - The register check paired only part of the netlist with the RTL,
       because synthesis renamed array flops, recoded state machines and
       folded ROM address flops.
     - medium
     - Synthesis names array flops by element and bit, keeps state
       encodings and ROM address flops.
     - scratch rtl and equiv runs of the same commit; sign-off after a
       rebuild
   * - R25
     - The plan counts about 420 nets along the die, the buses between the
       top's units. The units' own nets were not counted: in channels of
       8 um a unit of the top stretches into a line, and at the worst cut
       1,021 of 1,226 own-logic nets join cells of one unit. No placement
       plan tried (wider gaps, spine regions, channel regions) brought the
       top's global route near zero overflow.
     - high
     - Fewer wires across the die or room for the top's units in one
       place: an architecture change (for instance a result merge and
       broadcast stage beside each tile), to be reviewed before any RTL or
       floorplan change.
     - top global route with zero overflow after the change

2 Coverage Status
=================

The covering runs made so far are listed in the following table. A finding
whose run has not been made is open.

.. list-table::
   :header-rows: 1

   * - Id
     - Run made
     - Result
   * - R1
     - bench runs ``workload`` and ``bunched``
     - bit-exact; 3,165 cycles an iteration against 3,360
   * - R2, R17
     - bench run ``directed``, tile traces of every pose pair of tiles 0 and 7
     - pass
   * - R3
     - bench runs ``random`` and ``backpressure``
     - pass
   * - R4, R6
     - own utilization check on the routed tile after its timing ECO; tile
       global and detailed route (Run: Tile Timing ECO and the Top Routed
       to GDS)
     - 63.0% routed at 165 x 161 um (at least 56% holds); global route
       reached no overflow, detailed route and the ECO's route ended with
       0 violations, the deck check passes (pass)
   * - R5, R8
     - floorplan check of the tile; own channel and outline check on the
       routed top; top global and detailed route (same run)
     - tile passes; widest channel 8.000 um and 691.920 x 345.960 um,
       2.0000:1 (pass); top global route ends with 449,633 overflow on M6
       and detailed route was stopped at 286,214 violations (open)
   * - R7
     - bench run ``workload``
     - 3,165 cycles an iteration against 3,360, block_cycles 17 (pass)
   * - R9, R18
     - bench runs ``partial`` and ``zero_gradient``; sign-off gate
       simulation of the tile
     - pass; gate simulation 24 of 24 at the tile from three random starts
       and all ones; top not run
   * - R10, R16
     - bench runs ``reset_core``, ``reset_map``, ``reset_min``; crossing test
     - pass
   * - R11
     - bench runs ``reset_core`` and ``reset_min``
     - pass
   * - R12, R13
     - sign-off of the routed tile and of the routed top in ``func`` and
       ``shift`` (same run)
     - tile shift setup +3.9 ns and hold +2.4 ps at worst, constrained and
       crossings pass; top constrained (19 of 19), crossings (8 of 8) and
       exceptions pass; top slack fails (setup -1,306 ps and hold -685 ps
       at SS) on a route that did not converge (open)
   * - R14, R15
     - bench runs ``nan_drops``, ``curvature`` and ``workload``
     - pass
   * - R19, R20
     - top global route of trial t1 (Run: Top Routability, Unit Regions and
       Router Capacity)
     - every output port and ``scan_en`` meet a buffer, chains end 0.74 to
       8.04 um from their port, worst ``scan_out`` setup +841.9 ps on
       global-route wires, placement -102.4 ps; sign-off of a routed top
       not run (open)
   * - R21, R22
     - top global-route trials r1, r3 and t1 (same run)
     - overflow 419,492 at best, 1,193,772 with unit regions (open); the
       tile's obstructions move into the master ahead of detailed routing,
       not yet routed
   * - R23
     - Run: Tile Closure on Global-Route Repair and Two ECO Rounds
     - setup -186 ps at SS, 93 endpoints (-236 ps before) (open)
   * - R24
     - scratch rtl and equiv runs on the synthesis of commit ``a4192ee``
     - tile 10,182 of 10,182 registers proved; the routed databases predate
       the change (open)
   * - R25
     - ``scripts/cut_units.tcl`` on trials t1 and g3 (Run: Top Routability,
       Unit Regions and Router Capacity)
     - overflow 419,492 without regions, 820,281 with the channel regions;
       a change was proposed and reviewed (Top Routability Change, sections
       3 and 11: accept with changes, with a placement and global-route
       trial on the present netlist and a top clock plan to come first);
       the groups held through placement and raised overflow to 1,050,999
       (Run: Top Unit Groups Held Through Placement); the top-only first
       step (direct broadcast, result half-chains) took overflow from
       403,365 to 337,574 and the worst own-logic cut from 1,390 to 975
       nets (Run: Top with Direct Broadcast and Result Half-Chains); the
       control column held through placement on that netlist raised it to
       667,580 (Run: Top Control Column Held Through Placement), so the
       narrow scalar ports came next; they were reviewed (Top Routability
       Change, section 15: accept with changes) and built (section 14), and
       placed freely they left overflow at 330,499 and improved setup at
       global route from -1,227.5 to -935.5 ps, while the scalar unit and
       the hub held in vertical channels raised overflow to 753,428 (wide
       ports) and 740,419 (narrow ports) and missed setup by over 1 ns at
       placement (Run: Top Units Held in the Vertical Channels); the units'
       one-cycle loops do not tolerate a channel's length (open)
