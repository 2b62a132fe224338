.. ---------------------------------------------------------------------------
.. top_gaps.rst  Top units held in the vertical channels
.. ---------------------------------------------------------------------------

==========================================================
Run: Top Units Held in the Vertical Channels
==========================================================

1 Result
========

The second step of the routability change narrows the scalar unit's ports
so that the unit can stand in a vertical channel of its own (Top
Routability Change, sections 14 and 15). Four runs judged it at global
route, as listed in the following table. Held in the channels, the top
missed timing by over a nanosecond at placement and doubled its overflow,
with the narrow ports and without them. Placed freely, the narrow ports
left the overflow where it was (330,499 against 337,574) and improved
setup at global route from -1,227.5 to -935.5 ps. No plan brought the
overflow near zero, so no detailed route was run.

==========================  ============  =========  ==========  ==========
Run                         Ports         Plan       Overflow    Setup GR
==========================  ============  =========  ==========  ==========
base (half-chains run)      wide          free       337,574     -1,227.5
free, narrow ports          narrow        free       330,499     -935.5
gaps, wide ports            wide          gaps       753,428     -1,625.4
gaps, narrow ports          narrow        gaps       740,419     -1,496.0
==========================  ============  =========  ==========  ==========

2 Plan
======

The gap plan holds each group in one box, snapped to the site and row
grid and kept through every legalization, by the method of Run: Top
Control Column Held Through Placement. The groups are listed in the
following table, with the labelled cell areas of the narrow-port run.

============  =====================================  ==========================  ===========
Group         Units                                  Box (um)                    Utilization
============  =====================================  ==========================  ===========
scalar        ``scalar_unit``                        channel between tile        0.70
                                                     columns 0 and 1, full
                                                     height (169.3 to 177.1)
hub           ``result_merge``, ``bcast_launch``,    centre channel, full        0.60
              ``sequencer``, ``output_packer``,      height (342.1 to 349.9)
              ``output_fifo``
west          decoder, contribution router, core     west strip, two boxes       0.44
              reset synchronizer                     around a free band at y =
                                                     150 to 178 um
east          ``map_transmit``, map reset            east strip by the
              synchronizer                           ``map_`` pins               0.55
stage 0 to 7  one half-chain stage                   spine beside its tile's     0.55
                                                     result pins
============  =====================================  ==========================  ===========

A first run of the plan put the output FIFO in the east strip. Its worst
path at placement (-2,163.6 ps) ran from the packer's ``wr_valid`` to the
FIFO 340 um away and back through 30 rebuffer cells, so the FIFO joined
the hub and only ``map_transmit`` stayed by its pins. In both runs the
scan stitch refused the scan-enable buffer (14.4 and 10.3 um from its pin,
against 10 um), because the west box took the rows by the pin. The band
was added for that, and the stitch check was then bypassed in the trial
clones so that the runs could reach global route. The trial scripts are
not committed.

3 Figures
=========

All runs used ``make groute-top THREADS=4`` on the tile views of the base
run (tile global route of commit ``7ea423c``). The wide-port runs reused
the base's synthesized top, and the narrow-port runs synthesized the
change (26,320 cells, 4,981 flip-flops). The figures are listed in the
following table.

=================================  ===========  ===========  ===========  ===========
Figure                             Base         Free,        Gaps,        Gaps,
                                                narrow       wide         narrow
=================================  ===========  ===========  ===========  ===========
setup at placement (ps)            -235.4       -234.9       -1,126.4     -1,035.2
TNS at placement (ns)              not read     -2.3         -387.6       -527.9
setup after the tree (ps)          -384.5       -302.9       -1,230.1     -1,084.3
setup at global route (ps)         -1,227.5     -935.5       -1,625.4     -1,496.0
TNS at global route (ns)           -486.2       -185.7       -817.0       -996.2
hold at global route (ps)          -655.5       -629.1       -715.4       -305.9
overflow M6                        315,374      304,284      654,204      659,736
overflow in all                    337,574      330,499      753,428      740,419
wire length at global route (um)   1,182,934    1,153,143    1,934,935    2,020,429
grouped cells inside their boxes   none held    none held    100%         100%
=================================  ===========  ===========  ===========  ===========

``scripts/cut_units.tcl`` counted the own-logic nets of the free
narrow-port run at the vertical cuts x = 200, 280, 360, 440, 520 and 600 um
as 432, 646, 953, 429, 980 and 295, against 439, 634, 975, 509, 957 and
251 in the base run.

4 Cause
=======

The worst paths of the held runs are one-cycle paths of units stretched
over a channel's height. On the wide netlist the scalar unit's own worst
path at placement was -1,161.0 ps, from ``step[1]`` through the operand
select into ``b_operand[21]``. Its cells stood in three groups, because
the select reads the configuration registers of the decoder (placed at
x = 3 um) and the answers of the result merge sink (x = 343 um) as well as
the unit's own registers (x = 170 um). The narrow ports bring those
registers into the unit, and its own worst path then read -420.1 ps
(``destination_pipe[3][0]`` into ``lambda[17]``), still a loss of about
0.4 ns to the 340 um height. Paths that enter or leave the unit read
-881.8 ps (into ``lambda_up[23]``) and -489.7 ps (out of the lambda port
into ``u_sequencer.decision_lambda[23]``). In the hub, the FIFO's write
pointer reached the sequencer's state at -1,082.7 ps through the packer's
handshake, and the core reset synchronizer in the west strip reached the
decoder's drop count at -1,035.2 ps. With about 900 to 1,300 failing
endpoints, repair added long-wire buffers, and the demand on M6 over the
tiles doubled.

Placed freely, the narrow ports cut setup at global route by 292 ps and
TNS by 301 ns, and the worst path is the class of the base run, a tile
output (``u_tile_4``) into the decoder's drop count across the die. The
overflow fell by 2%, because the own-logic nets at the cuts did not
change: the units still stretch along the spine.

Held groups in 8 um channels therefore cost a unit's one-cycle loops
about 0.4 to 1 ns, and free placement keeps timing but overflows M6. A
plan that is both routable and timed needs the top's units to tolerate
wire of a channel's length, which is an RTL matter (registered handshakes
between the packer, FIFO and sequencer, a registered reset tree, and a
scalar lane that takes two passes, Top Routability Change, section 10,
item 2), or room that the 8 um channel rule does not give.

5 Not Done
==========

No detailed route, extraction, IR analysis or sign-off was run. The
scalar unit's lane stages were not placed in pipeline order inside the
channel. The free narrow-port run's scan stitch refused the synchronizer
``u_output_fifo.read_gray_sync[0]``, whose two stages were placed apart,
so that repair put a long-wire buffer (``wire2550``) between the inverter
of the first stage and the second stage. That run was bypassed like the
held runs. Global placement now moves each second stage and its inverter
onto the first stage before legalization (``flow/place_global.tcl``), and
``make build/solver_top/stitched.odb THREADS=4`` on the same netlist then
gathered 14 pairs, placed the stages 0.27 to 1.40 um apart and passed the
stitch check, with setup at placement unchanged (-234.9 ps). The tile has
no synchronizer, so its placement does not change.
