.. ---------------------------------------------------------------------------
.. solver_tile_route.rst  Tile clock tree and routing, first pass
.. ---------------------------------------------------------------------------

=======================================
Run: Tile Clock Tree and Routing
=======================================

1 Result
========

The tile of commit ``8aa8018`` (the RTL with p formed ahead) was taken from
placement through the clock tree and global route into detailed route with
``make cts-tile`` and then ``flow/groute.tcl`` and ``flow/route.tcl`` run
by hand in a folder of their own. The clock-tree
stage ran before the ``repair_design`` line that now follows the tree was
added, and the global-route stage ran with ``SKIP_SETUP_REPAIR`` set, for
the reason given in section 3. The figures of each stage are listed in the
following table.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells added
     - Utilization
   * - detailed placement
     - +14.7
     - not measured
     - 79,553 cells in all
     - 61%
   * - clock tree and repair
     - +8.0
     - +1.8
     - 2,635 hold buffers
     - 67.3%
   * - global route, hold repair only
     - -849.4
     - -110.1
     - 441 buffers (repair_design), hold repair ended at -105 ps
     - 80% of the core with SRAMs
   * - detailed route
     - not finished
     - not finished
     -
     - 36,034 violations after the first iteration

Utilization is cell area over the core less the SRAM footprints, fill
excluded (10,850 um2 of cells and 9,129 um2 of SRAMs in a 161.0 x 156.9 um
core after the clock tree).

2 Clock Tree
============

The first tree gave 10,448 hold buffers. The port budgets were still those
of ideal clocks, so every input reached its register about 300 ps before the
tree's arrival. The stage now sets ``clock_tree_built`` and reads the SDC
again, so that the budgets follow the tree's mean arrival, as they do in
sign-off. With a hold margin of 5 ps in place of 10 ps and the kit's delay
cells allowed for hold, repair then needed 2,635 buffers, most on the scan
hops between flops of different leaf clusters.

The tree reaches the registers between 250 and 320 ps at SS. The clock
gates sit on a tree of their own, about 130 ps from the root, because the
tree builder treats their clock pins as macro sinks, so gating checks see up
to 220 ps of skew (``report_clock_skew``, launch 317.0 ps at
``broadcast.input_valid``, capture 131.5 ps at a gate of
``broadcast.entries``). The SRAM clock pins are held off the tree and hung
on the nearest register leaf afterwards, which put them between 4 and 45 um
from their leaf buffer.

3 Global Route
==============

Global route needed 44 extra iterations and 35 minutes to reach no overflow
(M2 68%, M3 69%, M4 55%, M5 36%, M6 37% of the resources in use). Setup on
global-route parasitics fell from +8 ps to -692 ps, at
``lanes[1].lane.stage3_magnitude``, with 328 failing endpoints. Timing
repair on these parasitics did not finish its first iteration in 30 minutes
of a loaded machine, so it was stopped and the stage was run again without
setup repair (``SKIP_SETUP_REPAIR``) to reach a routed database in the
session. That run's ``repair_design`` inserted 441 buffers in 205 nets, and
its hold repair stopped with 50 endpoints left (RSZ-0064), the worst at the
write-data pins of the pose SRAMs::

    final |  65 |  0 |  0 | +0.5% | -105.369 | -4312.300 | poses.banks[4].bank.macro/wd_in[34]
    worst slack max -849.40
    worst slack min -110.14
    failing setup endpoints: 456
    failing hold endpoints: 50

The SRAM views ask for about 50 ps of hold at every corner, and the SRAM
clock pins hang on leaves that reach them later than the launching flops.

4 Diagnosis
===========

The worst path after global route runs from ``addend_product[1]``, the
addend register of the block engine, into stage 3 of lane 1
(``lanes[1].lane.stage3_magnitude[47]``). Of its 1,941 ps, 562 ps are three
chains of long-wire buffers that ``repair_design`` inserted on
global-route parasitics (``wire4117`` to ``wire4114``, ``wire4102``,
``wire4088`` to ``wire4086``), and two gates that drive long nets take 178
and 292 ps (``AO31x2``, ``NAND2x1``). The same path read +14.7 ps on
placement estimates, so the nets of this stage are far longer once routed
than their placement suggests. Either the lane's cells are spread apart
around the SRAMs or the router detours around the most crowded M2 and M3
regions. The reports read so far do not tell the two apart.

The picture runs/solver_tile_place.png now shows this tile after its clock
tree (cell density in 2 um bins, darker is denser). The centre and the strip
below the SRAMs are dense throughout, and the narrow channels between the
SRAM columns on both sides hold cells as well, which the router must reach
through the SRAMs' M4 pin edges.

5 Open
======

Detailed route was started on this database with 12 threads. The router
printed::

    Completing 100% with 26411 violations.
    [INFO DRT-0199]   Number of violations = 36034.
    [INFO DRT-0195] Start 1st optimization iteration.
    Completing 40% with 27759 violations.

Each iteration took about 20 minutes, so the route could not converge in
the session, and no routed database, GDS or sign-off run of the tile exists
yet. The next steps are a congestion map and the placement
of lane 1 and ``addend_product``, a fence or region for each lane if the
cells are spread, setup repair from the saved global route on placement
parasitics, the clock gates' skew and the SRAM hold at the write-data pins.
