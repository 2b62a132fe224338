.. ---------------------------------------------------------------------------
.. throughput.rst  PCG iteration time on the throughput workload
.. ---------------------------------------------------------------------------

=================================
Run: Throughput of the Workload
=================================

1 Result
========

The testbench's ``workload`` run solves the full, evenly spread window twice,
with 2 and then 6 iterations, and divides the difference of the two times
from the ``SOLVE`` beat to the first ``INCREMENT`` beat by 4. The limit is
3,360 cycles. The run was made with ``signoff run signoff/solver_top.toml
--only lock,design,bench`` on the RTL of this record. All twelve bench runs
passed bit-exact, and the bench printed::

    workload solve 2: 6 iterations, PCG cycles 18962, 3160 per iteration, last product cycles 2456, LANES 2
    FIGURE lanes 2
    FIGURE block_cycles 17
    FIGURE cg_iteration_cycles 3165

The figures before and after the changes of this run are listed in the
following table, in ``clk_core`` cycles. The middle column has the first
change alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Before
     - p formed ahead
     - After
   * - PCG iteration
     - about 3,230
     - 3,428
     - 3,405
     - 3,165
   * - ``block_cycles``
     - 18
     - 19
     - 19
     - 17
   * - last product
     - 2,592
     - 2,719
     - 2,690
     - 2,456
   * - request to launch of a vector
     - about 25
     - 39.4
     - 34.0
     - 32.4
   * - lane cycles of the product, tile 0
     - 2,592
     - 2,592
     - 2,592
     - about 2,340
   * - UPDATE with the r.z sum
     - about 512
     - 661
     - 661
     - 661
   * - p.q tail and reduction, alpha
     - about 75
     - 127
     - 127
     - 143

The tile synthesis of ``make synth-tile`` counts 73,941 cells against 70,775
for the RTL before the changes, both synthesized the same way, so the changes
add 3,166 cells (4.5%) a tile. The rough mapping of ``tests/tile/cells.tcl``
gives 55,270 against 52,688 cells.

2 Cause and Fix
===============

Two causes were found by tracing one iteration in simulation. First, a
request for next p took 24 to 27 cycles inside the tile, because x and p were
formed only when the request arrived and the loader's damping took every
other vector-unit slot at the start of a product. Second, the lanes were busy
in every cycle of the product and of UPDATE, so the iteration could not fall
below 2,592 + 576 cycles plus about 190 cycles of reduction and start-up
latency, while the vector unit stood idle for about two thirds of a product.

A tile now forms next p of its pose l+1 on the vector unit as soon as it has
answered the request for pose l, and answers that request straight from the
pose bank. Reads for such answers go back to back. A pose is advanced once
between two ``UPDATE`` commands, so the results stay bit-exact, and the
interface states the rule.

The second change moves whole off-diagonal blocks onto the vector unit. The
walk hands a block to an engine in ``block_product`` when it is the first
block of its column, does not complete its row, its row is not in the next
five index entries, and the column is below 240. The engine copies p from the
stage, reads q from bank 4 once the lane blocks of that pose are written,
issues the 36 operations column by column in the order of the lanes, and
writes q back. A lane block of the same pose waits for the write. Each tile
hands over 14 or 15 of its 144 blocks a product, at about 100 cycles each.
Its block words come through the contribution read port and the contribution
addend register, which are idle during a walk, and the dot products keep
priority over it on the vector unit.

3 Open
======

The added cells are about three times the 1,000 cells a tile set aside for
the throughput fix. Nearly all of them are the engine's, in its p, q and
operand registers and their multiplexers, while forming p ahead takes about
200 cells. Without the engine the iteration takes 3,405 cycles, above the
limit.

The tile was synthesized but not placed with these changes, so the timing of
the new paths is not measured. The engine's block bank and address are
registered a cycle ahead, and its block words and q pass through existing
registers. UPDATE and the reductions are unchanged.
