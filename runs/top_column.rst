.. ---------------------------------------------------------------------------
.. top_column.rst  Top control column held through placement
.. ---------------------------------------------------------------------------

==================================================
Run: Top Control Column Held Through Placement
==================================================

1 Result
========

The control column of the Top Routability Change, section 3.3, was placed
on the half-chain netlist with every group held inside its box from global
placement to global route. The groups held (100% of the grouped cells
inside their boxes after every legalization), but every figure got worse.
Global-route overflow rose from 337,574 to 667,580, wire length from
1,182,934 to 2,091,214 um and setup at global route from -1,227.5 to
-2,798.2 ps. No detailed route was run. The trial scripts were not
committed, because the plan lost and its hooks touch stage scripts that
the tile shares.

2 Plan
======

The groups and their boxes are listed in the following table. Each box was
sized from the labelled cell area at a utilization of 0.55, snapped inward
to the site and row grid, and kept 20 sites clear of the pin edges. The east
strip and both halves of the centre gap are too small for 0.55, so they took
the largest box that fits.

============  ========================================  ====================================  ===========
Group         Cells                                     Box (um)                              Utilization
============  ========================================  ====================================  ===========
west          decoder, contribution router, core reset  (1.08, 39.42) to (4.32, 306.72)       0.55
east          output FIFO, map transmit, map reset      (687.74, 0) to (690.82, 345.87)       0.66
scalar        scalar unit less its lane                 (342.14, 177.12) to (349.92, 345.87)  0.63
scalar cap    scalar unit lane                          (182.20, 338.04) to (342.09, 345.87)  0.55
hub           result merge sink and reorder buffer      (342.14, 0) to (349.92, 168.75)       0.63
hub cap       launch, sequencer, output packer          (349.92, 0) to (443.83, 7.83)         0.55
stage 0 to 7  one half-chain stage, by its tile's pins  spine half beside the tile            0.55
============  ========================================  ====================================  ===========

A single box for the scalar unit and its cap, reaching over tile 1, failed:
global placement found no fixed cells inside it and spread the unit over
the tile, and legalization stopped with DPL-0017. Boxes that reached the
die edge put the scan-enable buffer 17.7 um from its pin, which the scan
stitch refused. Repair and hold buffers whose neighbours all stood in one
group joined it.

3 Figures
=========

Both runs used ``make groute-top THREADS=2`` on the same tile views and the
same ``scan.odb`` (base: Run: Top with Direct Broadcast and Result
Half-Chains). The trial ran at commit ``b84ad3a`` with the column scripts
added, from global placement on, in 81 minutes. The congestion report of
the trial ends as follows::

    M4              669916        383676           57.27%            10 /  1 / 42135
    M6              672787        906393          134.72%            12 /  2 / 575061
    M7             4738025        801135           16.91%             2 /  9 / 18968
    Total          8054062       3077806           38.21%            40 / 23 / 667580

The figures of both runs are listed in the following table.

=====================================  ==================  ==================
Figure                                 Base                Column
=====================================  ==================  ==================
overflow M2, M4                        7,142, 12,630       21,433, 42,135
overflow M6, M7                        315,374, 2,245      575,061, 18,968
overflow in all                        337,574             667,580
wire length at global route (um)       1,182,934           2,091,214
HPWL after global placement (um)       589,326             1,126,974
buffers added by placement repair      3,411               10,190
setup at placement (ps)                -235.4              -1,668.7
setup after the tree (ps)              -384.5              -1,850.4
setup at global route (ps)             -1,227.5            -2,798.2
TNS at global route (ns)               -486.2              -983.5
hold at global route (ps)              -655.5              -405.2
=====================================  ==================  ==================

``scripts/cut_units.tcl`` counted the nets of the top's own logic at the
vertical cuts as listed in the following table. The base figures repeat
those of the base run's record.

========  ====  ======
Cut (um)  Base  Column
========  ====  ======
200       439   1,373
280       634   1,465
360       975   1,901
440       509   871
520       957   581
600       251   549
========  ====  ======

4 Cause
=======

Held apart, the groups are joined by the buses between them, and these run
along the spine over the tiles: the decoder link from the west strip, the
scalar unit's 696 port wires between its cap and the hub, and the output
link to the east strip. Only the cut at x = 520 um gained, where the
reorder buffer no longer stretches. The worst path at global route runs
from tile 7 to ``u_packet_decoder.lambda_down[28]`` through a decoder cell
that the labelling put into the east group, so it crosses the die twice.
The column pays only with the narrow scalar ports and the moved
configuration registers of the change's section 3.3, which this trial did
not have, so the remaining steps of the change are RTL, not placement.

5 Not Done
==========

No detailed route, extraction, IR analysis or second utilization was run.
The tile reset tree stood in no group, and the scalar unit's lane stages
were not placed in pipeline order along the cap.
