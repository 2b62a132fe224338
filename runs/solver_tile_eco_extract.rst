.. ---------------------------------------------------------------------------
.. solver_tile_eco_extract.rst  Tile ECO: kept wires after extraction
.. ---------------------------------------------------------------------------

=================================================
Run: Tile ECO, Kept Wires and Detoured Nets
=================================================

1 Result
========

The detailed router broke the connectivity of about 15,000 untouched nets
after every repair of the tile's ECO (Run: Tile ECO on Kept Wires, One
Session a Round, section 3) because ``extract_parasitics`` rewrites the
wires of every net in the database that it reads. The ECO now extracts
the round's database from its file in a session of its own
(``flow/extract.tcl``), and routes on kept wires with no break. With the
break gone, the give-back of each route after the repair was traced to 38
nets that the global router detours around the macro columns, up to 7
times their pin box. These nets carry the tile's slew pins and the slow
stage of the worst path.

2 Cause of the Break
====================

The probes of the following table ran on the round-1 database of the make
run of commit ``820d580`` (-134.0 ps), each in a session of its own, 4
threads unless stated. A probe that destroys wires keeps every guide.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Probe
     - Change before the detailed route
     - Iteration 0
   * - A
     - wires of the 461 nets of 133 spread cells destroyed, no cell changed
     - 1,502 violations, no ``checkConnectivity`` break
   * - B
     - as A, with 70 unconnected buffers added and legalized, every other
       cell locked
     - 514 violations at 30% (stopped there), no break
   * - C
     - wire encoding (opcode string, length, count) of every net compared
       before and after each step of a round, no route
     - 82,402 of 82,402 nets differ after ``extract_parasitics``. Repair,
       legalization and the incremental global route change no
       unchanged net's wire.
   * - q, 8 threads
     - the make run's round 2 (repair at a 5 ps margin, 133 cells on 350
       nets, 279 wires destroyed) with the extraction in a session of its
       own
     - 1,266 violations, no break. The route ended at its limit of 25
       iterations with 38 violations.

The wires of round 1's route read as encoded by the detailed router in
probes A and B, and as rewritten by the extraction in every kept-wire round
before this change. The 159 ``Error2: bp.y() >= ep.y()`` lines of the
broken round 2 are zero-length segments of such rewritten wires. Trial g
routed on kept wires because no repair, and so no extraction, came before
its route.

A session of ``pin_access`` on the round-1 database, with and without 70
added buffers, left the preferred access points of all 290,416 pins as
stored. Whether ``pin_access`` writes its choice back to the database was
not checked, so this probe neither shows nor rules out a change of access.

3 Trials of the Round
=====================

Trials n and q repeat round 2 of the make run of ``820d580`` from its
round-1 database. Slack is setup at SS in func on the stage's own
extraction.

.. list-table::
   :header-rows: 1

   * - Trial
     - Route
     - Repair, before and after
     - Routed
     - Slew, capacitance pins
   * - make, ``820d580``
     - whole tile, 15 ps margin
     - -134.0 ps, -46.0 ps
     - -167.5 ps (43 endpoints)
     - 41, 1
   * - n, 8 threads
     - whole tile, 5 ps margin
     - -134.0 ps, -5.3 ps (3 endpoints)
     - -120.7 ps (64 endpoints), hold +3.8 ps
     - 41, 1
   * - q, 8 threads
     - kept wires, 5 ps margin
     - -134.0 ps, -5.3 ps (3 endpoints)
     - -118.8 ps (43 endpoints), hold +3.9 ps, 38 route violations left
     - 41, 1

Keeping the wires of the 81,000 unchanged nets gave back as much as the
full route. The give-back therefore lies in the nets that the repair
changed and the routes that they get, not in re-routing the rest.

4 Detoured Nets
===============

The worst path of trial q runs from ``lanes[1].lane.stage3_magnitude[38]``
to ``lanes[1].lane.result[25]``. Its slow stage is the OR3x2
``_131979_``, whose input comes from net ``_068226_`` at 330 ps slew::

      25.0  893.4 v _131517_/Y (BUFx6f_ASAP7_75t_SL)
     210.2 1103.6 v _131979_/Y (OR3x2_ASAP7_75t_SL)
      56.3 1160.0 v _132072_/Y (AO33x2_ASAP7_75t_L)

The driver ``_131517_`` stands at x = 146.5 um in the channel between the
two east macro columns, and its ten loads at x = 122 to 125 um west of
them, all at y = 145 to 150 um. Its pin box is 28.1 um (half perimeter),
but its global-route guides reach down to y = 75 um, and the detailed
route follows them for 200.3 um (110.6 um on M3). A script on the
routed database (decoding every wire, read with OpenROAD's Python
interface) found 38 nets over 50 um long and over three times their pin
box plus 5 um. The worst are listed in the following table.

=========================================  =====  ========  ========
Net                                        Pins   Routed    Pin box
=========================================  =====  ========  ========
``blocks.banks[0].bank.read_data[108]``        4  342.2 um  104.7 um
``poses.banks[4].bank.read_data[59]``          3  326.9 um  103.7 um
``_068645_``                                  11  229.1 um   38.8 um
``blocks.banks[2].bank.read_data[104]``        4  203.5 um   28.1 um
``_068226_``                                  11  200.3 um   28.1 um
``net5167``                                    8  221.5 um   65.4 um
``_029043_``                                  11  196.9 um   42.0 um
=========================================  =====  ========  ========

In all, the tile's 82,123 routed nets are 681,800 um long against
581,572 um of pin boxes, so the detours are confined to these few nets,
each of which must cross a macro column, where only M5 and M6 are free.
The 41 slew pins of every ECO route so far lie on them (``net514``
routed 350.8 um for a 121 um box, ``_068645_``, ``_029043_``,
``net5167``, ``_068226_``). The repair times the nets that it changes on
their Steiner trees, which know nothing of the detour, so it counts the
path through ``_131979_`` as repaired and the route gives the delay back.

Probe d routed the 38 nets of trial q again inside the box of their pins,
widened by one routing cell, on M1 to M6, every other wire kept. The
detailed router ended at 0 violations, no net was left detoured, and on
the extraction of its own session:

================================  ==================  ==================
Figure                            Trial q             Probe d
================================  ==================  ==================
Setup at SS (func)                -118.8 ps (43)      -20.0 ps (12)
Hold at FF                        +3.9 ps             +3.9 ps
Slew, capacitance pins            41, 1               5, 0
Route violations                  38                  0
================================  ==================  ==================

5 Changes
=========

* ``flow/extract.tcl`` extracts a saved database to SPEF in a session of
  its own, and each ECO round reads its parasitics from there, so the
  round's wires stay as the detailed router wrote them.
* Every round keeps the wires of unchanged nets (``ECO_FULL_ROUNDS``
  defaults to 0) and repairs setup to a 5 ps margin.
* After its route, a round routes again every signal net over 50 um long
  and over three times its pin box plus 5 um, inside that box on M1 to M6
  (``route_detours``).
* The first round routes its changed nets on the incremental global
  route. Later rounds leave the global router out and guide each changed
  net over the box of its pins on M1 to M6 (section 7).
* A later round that fails ends the rounds with the database of the round
  before, where it used to be run again with the whole tile routed.
* The detailed router saves its guides (``-save_guide_updates``). This was
  meant to let a second round load them, and did not (section 7).

6 Round 1, Built by Make, and Its Sign-off
==========================================

``make eco-tile THREADS=8`` with the first four changes ran round 1 from
the tile's detailed route of flow ``ae537cd`` (-329.3 ps). Its recipe then
ended the rounds, because the detour step's messages matched the pattern
with which it ends them ("guided by hand"), so the stage's database is
round 1. The pattern now matches only the end of the rounds.

=====================================  ===============================
Step                                   Setup at SS, hold at FF
=====================================  ===============================
Before the round                       -329.3 ps (281), -0.1 ps
After the repair (5 ps margin)         -46.5 ps (62), +5.0 ps
Changed nets routed (1,897 wires)      -141.0 ps (120), +1.6 ps
41 detoured nets routed again          -46.9 ps (119), +1.5 ps
=====================================  ===============================

The detailed routes ended at 0 violations. ``make final-tile THREADS=8``
and ``signoff run signoff/solver_tile.toml -j 6`` (41 minutes) followed::

    FAIL  electrical   7 of 14 items passed, 400 s
          fail pending/capacitance/*: nothing fails under the pending
          row solver_tile:electrical:capacitance/*: remove the row
          fail slew/func/SS: 5 pins over; worst _078930_/A1 0.6452 ns
    OPEN  slack        35 of 36 items passed, 403 s
          fail setup/func/SS: -0.04687 ns (at least 0),
          sequencer.invert_lanes$_SDFF_PN0_/QN to
          lanes[0].lane.stage3_magnitude[36]$_DFF_P_/D; 117 of 21037
          endpoints miss, by 2.027 ns in all
    ERROR mutants      0 of 1 items passed, 1915 s
          error run: the bench does not build: %Error-PINNOTFOUND:
          tests/tile/solver_tile_directed_tb.sv:61:6: Parameter not
          found: 'LANES'

The run ended ``SIGNOFF FAIL solver_tile (not signed off): 26 passed;
failed: mutants, electrical; open: slack``. Routing, LVS, drc, rtl, equiv,
gatesim, clocks, hold (+1.9 ps), macros, bench, coverage, record, IR drop
and power (59.26 mW) passed, the last two estimates on the typical-only
SRAM views. No capacitance pin is left. The five slew pins lie on
``net514`` (two pins), ``net535`` (two) and ``net538`` (one), each driven
by a BUFx16f repeater over a pin box of 85 to 121 um. ``net514`` is routed
350.8 um, 2.9 times its box, just under the detour bound. The mutant check
could not build the directed tile bench, which set the tile's ``LANES``
parameter while sign-off's mutant copies of the tile have none. The bench
now leaves it at its default. Setup misses the record of -36.2 ps, so the
ECO-only database stays the record.

7 Later Rounds
==============

Round 2 stopped in the repair's incremental global route with GRT-0703
(no segment of the routing connects to a pin position) in the make run
before the detour step and again in trial r, from the round-1 database of
section 6 with ``-save_guide_updates``. Which net's guides it met was not
found. Trial s ran the same round 2 with the global router left out: the
repair estimated its changed nets as before, and each of the 752 changed
nets was guided over the box of its pins on M1 to M6.

=====================================  ===============================
Step of trial s                        Setup at SS, hold at FF
=====================================  ===============================
Before the round                       -46.9 ps (119), +1.5 ps
After the repair (5 ps margin)         -36.1 ps (33), +5.0 ps
Changed nets routed (703 wires)        -7.3 ps (5), +2.1 ps
=====================================  ===============================

The detailed route ended at 0 violations after two iterations from 2,778
and found no detoured net, and 5 slew pins (the nets of section 6) and no
capacitance pin were left. The route read 28.8 ps better than the
repair's own estimate, since each changed net is routed directly inside
its pin box, where the repair's wire model is scaled by 1.13. The repair
itself stopped at -36.1 ps within its bounded passes, on
``sequencer.invert_lanes``, the lanes' shared control.

8 Not Done
==========

The following were left after trial s (section 9 gives the make run of
both rounds):

* The detour bound of three times the pin box misses ``net514`` (2.9
  times), and the five remaining slew pins lie on it and on two other long
  repeater nets. A bound for long nets nearer twice the box was not tried.
* The repair of round 2 stops at -36.1 ps on the fan-out of
  ``sequencer.invert_lanes``. A third round was not run.
* The cause of GRT-0703 in a second round's incremental global route was
  not found, and whether ``-save_guide_updates`` does anything useful here
  was not checked.
* The route stage itself leaves the detoured nets, so the ECO's first
  repair starts from their delay. The cells that drive them stand in the
  pin channels between the macro columns, away from their loads, and
  neither the placement nor the global router's capacity over the macro
  columns (M5 and M6 only) was changed.

9 Rebuild with Both Rounds
==========================

The machine's build folder was lost, so the tile was rebuilt from a clean
build folder with ``make eco-tile THREADS=8`` at commit ``7ea423c``, and
detailed route and ECO ran with 12 threads. The stages read as listed in
the following table.

=================================  ====================================
Stage                              Setup at SS, hold at FF
=================================  ====================================
placement                          +12.9 ps
clock tree                         +9.3 ps, +3.9 ps
global route, after repair         -344.0 ps (226), +3.2 ps; overflow 7
detailed route (40 min)            0 violations; -329.3 ps extracted
ECO round 1                        -46.9 ps (119), +1.5 ps
ECO round 2                        -7.3 ps (5), +2.1 ps
=================================  ====================================

Both ECO rounds repeated trial s and the round of section 6 to the
endpoint: round 1 repaired to -46.5 ps, routed 1,897 wires again and
guided 41 detoured nets inside their pin boxes (0 left), and round 2
changed 752 nets and routed them over their pin boxes. Five slew pins and
no capacitance pin remain. ``make final-tile`` read -7.26 ps (5 endpoints,
-14.6 ps in all) and hold +2.11 ps.

Commit ``7ea423c`` had held nets of at most four pins that span over
50 um to twice their pin box, to catch ``net514``, which in fact has five
pins, as has ``net538``, so only ``net535`` (four pins) lay in its reach.
Round 1 then guided 82 nets, and its detailed route stalled in the third iteration at 74
violations for over 20 minutes at 29.9 GB, so the run was stopped and the
bound returned to three times the box (commit ``87fb19a``). The tile's
synthesis stamp then changed with the bench list in
``designs/solver_tile.json`` (the top's broadcast pipe left it), although
the tile's RTL did not, so the rounds were run with ``make -o
build/solver_tile/route.odb eco-tile THREADS=12`` on the route of
``7ea423c``, and a build from a clean folder at a later commit
synthesizes the tile again.

``make check-layout-tile`` on the rebuilt tile failed clock-layers (89
segments over 1 um off M5 and M6 on 54 nets) and passed reserved tracks,
padding, skew (54.0 ps), utilization (64.6%) and SLVT share (13.6%).
``signoff run signoff/solver_tile.toml -j 14 --record`` (36 minutes)
followed, on the test tree of commit ``87fb19a``::

    FAIL  electrical   7 of 14 items passed, 236 s
          fail pending/capacitance/*: nothing fails under the pending
          row solver_tile:electrical:capacitance/*: remove the row
          fail slew/func/SS: 5 pins over; worst _078930_/A1 0.645 ns
    OPEN  slack        35 of 36 items passed, 246 s
          fail setup/func/SS: -0.007256 ns (at least 0),
          sequencer.invert_lanes$_SDFF_PN0_/QN to
          product.lane_a[18]$_DFF_P_/D; 3 of 21037 endpoints miss, by
          0.01167 ns in all

The run ended ``SIGNOFF FAIL solver_tile (not signed off): 26 passed;
failed: electrical; open: slack``. Routing, LVS, drc, rtl, equiv, gatesim,
mutants, bench, coverage, clocks, hold (+2.5 ps), IR drop and power
(59.29 mW, an estimate on the typical-only SRAM views) passed. The five
slew pins lie on ``net514`` (two pins), ``net535`` (two) and ``net538``
(one), BUFx16f repeater nets over pin boxes of 115 to 124 um. The
capacitance row is removed from the pending list, and the run's figures
are the tile's record in runs/signoff.csv.


10 Slew Repeaters
=================

The five slew pins of section 9 lie on three BUFx16f repeater nets that
``repair_design`` leaves alone in every round, because it times a net on
its Steiner tree, and their Steiner trees span pin boxes of 120 to 126 um
while their routes run round the macro columns. Round 2 of the rebuild
read them as follows (routed length from the wire, pin box as half
perimeter plus 5 um).

============  ====  ===========  ============  ===============
Net           Pins  Routed (um)  Pin box (um)  Worst slew (ns)
============  ====  ===========  ============  ===============
``net514``    5     349.1        126.0         0.645
``net535``    4     245.3        120.2         0.472
``net538``    5     247.6        129.4         0.340
============  ====  ===========  ============  ===============

``net514`` runs 92 um on M3 and 72 um on M4 of its 349 um. Three ways of
mending them were tried, all on the route of the rebuild at ``7ea423c``
with 12 threads:

* Routing them again inside their pin boxes, with the 41 detoured nets of
  round 1 (44 nets): the detailed route stalled in its third iteration at
  40% with 34 violations, on one thread at 26 GB, and was stopped after
  more than 10 minutes.
* A repeater at the middle of each route, inserted in round 1 while the
  incremental global route is open: the setup repair that follows stopped
  with GRT-0703 (no segment connects to the pin position).
* The same repeaters in round 2, both new nets guided over their pin
  boxes: the detailed route stalled at 50% of its third iteration with 18
  violations for 15 minutes and was stopped.

The ECO now reads the nets of the slew pins from the report of each round
(the report's count must equal the timer's, and a line that does not read
as a violating pin stops the round; a copy with a stray line and one with
a wrong count both stopped it). In a round without global route, a net
that ``repair_design`` left unchanged and whose route is over 1.5 times
its pin box gets a repeater at the middle of its route to the farthest
violating pin, of the driver's cell when that is a buffer and BUFx12f of
the driver's threshold voltage otherwise, driving every pin beyond that
point. Both nets keep the global-route guides of the net that they split,
which the router had routed before, and get guides on M1 to M6 over the
repeater. The route's graph is built from the wire's segments, split
where another segment ends on them, and joined at pins.

Round 1 repeated section 9 to the endpoint (-46.9 ps). Round 2 inserted
the three repeaters at (64.2, 20.3), (77.8, 4.7) and (47.0, 42.9) um,
routed 758 changed nets with 0 violations and ended at -5.8 ps (5
endpoints), hold +2.1 ps, 0 slew and 0 capacitance pins. Round 3 read the
same -5.8 ps and crashed in its setup repair::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
     4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
     6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin

so the rounds ended with round 2, as the Makefile provides for a later
round that fails. Rounds 2 and 3 ran with the Makefile's command for a
round on make's round-1 database of the same ECO code, so that round 1
(38 minutes) was not repeated. The worst path was still
``sequencer.invert_lanes`` to ``product.lane_a[18]``, with an INVx1 at
137.6 ps and a BUFx2 at 91.1 ps on it.

``signoff run signoff/solver_tile.toml -j 14 --record`` on the database of
round 2 (31 minutes, tests of commit ``7df49d0``) ended::

    OPEN  slack        35 of 36 items passed, 232 s
          fail setup/func/SS: -0.005773 ns (at least 0),
          sequencer.invert_lanes$_SDFF_PN0_/QN to
          product.lane_a[18]$_DFF_P_/D; 3 of 21037 endpoints miss, by
          0.01042 ns in all
    SIGNOFF OPEN solver_tile (not signed off): 27 passed; open: slack

Electrical, routing, LVS, drc, rtl, equiv, gatesim, mutants, clocks, hold
(+2.06 ps), IR drop and power (59.29 mW, an estimate on the typical-only
SRAM views) passed. A first run on the same database failed electrical
only because the slew row was still pending, and was stopped. ``make
check-layout-tile`` read as in section 9.

11 Round 3 by Cell Swaps
========================

The crash of round 3 reproduced in a session of its own on the round-2
database with ``repair_design`` and ``repair_timing -setup`` (5 minutes,
one thread), also with ``-skip_vt_swap -skip_crit_vt_swap``, and also
after the guides of the six repeater nets were destroyed. Every net of
two or more pins has guides. ``replace_cell`` after ``repair_design``
did not crash, and one INVx1 to INVx2 swap on the worst path read
-3.55 ps. Why the global router's callback fails inside
``repair_timing`` was not found.

From round 3 on, the ECO therefore repairs setup by its own swaps: the
slowest stage of each of the 20 worst failing paths is given the same
cell at a lower threshold voltage, or else the next size up, and a swap
stays only if it raises the worst slack, or the total negative slack
without lowering the worst, until a pass keeps none. A first version
that kept every swap (margin 5 ps) drove setup from -5.8 to -25.2 ps by
ever larger buffers and was stopped before its route. Hold is not
repaired in these rounds. Round 3 swapped six cells (``_071406_`` INVx1
to LVT, ``_129838_``, ``_129417_``, ``_129046_`` and ``_128943_`` to SLVT,
``_103614_`` BUFx2 to BUFx3), read +1.0 ps on the estimate, routed 26
nets with 0 violations and ended at +1.4 ps extracted, hold +2.1 ps, no
slew or capacitance pin. It ran with the Makefile's round command on the
round-2 database, and ``ECO_ROUNDS`` is 3 (commit ``ff13ae4``). The
figures of the rounds are listed in the following table.

==================================  ====================  ====================  ====================
Figure                              Section 9             Round 2, repeaters    Round 3, swaps
==================================  ====================  ====================  ====================
setup after the ECO, extracted      -7.3 ps (5)           -5.8 ps (5)           +1.4 ps
hold after the ECO                  +2.1 ps               +2.1 ps               +2.1 ps
slew pins, capacitance pins         5, 0                  0, 0                  0, 0
``make final-tile`` setup, hold     -7.26 ps, +2.11 ps    -5.77 ps, +2.11 ps    +1.36 ps, +2.12 ps
==================================  ====================  ====================  ====================


``signoff run signoff/solver_tile.toml -j 14 --record`` on the database of
round 3 (36 minutes, tests of commit ``b8cd075``) ended::

    PASS  electrical   13 of 13 items passed, 210 s
    PASS  slack        36 of 36 items passed, 217 s
    PASS  ir           2 of 2 items passed, 2160 s
    SIGNOFF PASS solver_tile: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

with setup +1.357 ps and hold +1.667 ps, power 59.29 mW (an estimate on
the typical-only SRAM views), and routing, LVS, drc, rtl, equiv, gatesim
and mutants passing. Its figures are the tile's record in
runs/signoff.csv. ``make check-layout-tile`` on the same database failed
clock-layers (89 segments over 1 um off M5 and M6 on 54 nets, 1 to 3.9 um
on M3 and M4 beside the pins of the tree's buffers and gates) and passed
reserved tracks, padding, skew (54.0 ps), utilization (64.6%) and SLVT
share (13.6%). Of the 89 segments, 32 lie within 0.3 um of an M5 strap,
against 197 of the 1,066 trunk pins, so the straps account for part of
them at most.

12 Rounds Built by Make
=======================

Rounds 2 and 3 of section 11 were run by hand with the Makefile's round
command. To show that make builds the same database, a clean clone of
commit ``f19ff08`` was given a build folder holding only the stages up to
the detailed route (copied with their stamps), and ``make -o
build/solver_tile/route.odb final-tile THREADS=12`` ran all three rounds,
the final stage and the GDS in 1 hour 45 minutes. Round 1 took 42 minutes,
round 2 37 and round 3 19. Its log ended each round as follows::

    eco: setup -46.9 ps (119 endpoints), hold 1.5 ps (0 endpoints)
    eco: setup -5.8 ps (5 endpoints), hold 2.1 ps (0 endpoints)
    eco: 0 slew and 0 capacitance violations on extracted wires

The files of the two builds compare as listed in the following table
(``cmp``, and for the GDS a record-by-record comparison that skips the
library and structure dates).

==========================================  ==================================
File                                        Result
==========================================  ==================================
``eco_round1.odb`` to ``eco_round3.odb``    identical
``eco.odb``, ``final.def``, ``final.v``     identical
``final.spef``                              identical apart from its date line
``final.gds``                               14,923,952 records, identical
                                            apart from the dates
==========================================  ==================================

The sign-off run of section 11 therefore stands for the database that make
builds at 12 threads. A build at another thread count was not compared.

The tile's sign-off was run again on the same database with the tests and
top RTL of commit ``1dc4664``, which add the directed tile runs
``zero_rows`` and ``request_hold`` and narrow the top's scalar ports
(``signoff run signoff/solver_tile.toml -j 10 --record``, 42 minutes). It
ended ``SIGNOFF PASS solver_tile: 28 passed`` with the figures of section
11 (setup +1.357 ps, hold +1.667 ps, 59.29 mW), and its mutant check
caught 28 of 30 (survivors 18 and 19) and 20 of 20 in control logic.
