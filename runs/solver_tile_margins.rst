.. ---------------------------------------------------------------------------
.. solver_tile_margins.rst  Tile rebuilt on named registers and repair margins
.. ---------------------------------------------------------------------------

=================================================
Run: Tile Rebuild with Repair Margins
=================================================

1 Result
========

The tile was built again from synthesis with the flow of commit
``01b9838`` (RTL ``8aa8018``), 12 threads, by ``make final-tile
THREADS=12``; the ECO stage and what follows it ran again on the fix of
commit ``2a14065`` with ``ECO_ROUNDS=1`` (section 3). Two changes reach the layout: synthesis keeps the register
names that the rtl check pairs (commit ``a4192ee``), and every
``repair_design`` now works with a margin of 20% under the slew limit and
10% under the capacitance limit (``REPAIR_SLEW_MARGIN``,
``REPAIR_CAP_MARGIN`` in ``TILE_SETTINGS``).

The margin follows from the previous build's worst sign-off path
(a scratch ``report_checks -format full_clock_expanded`` on its final
database, with placement estimates and with sign-off's SS SPEF): the path from
``addend_product[1]`` into ``lanes[1].lane.stage3_magnitude[19]`` ended
-185.9 ps extracted with two nets near the slew limit, an ``AOI22x1``
driving 28.7 fF at 310.8 ps and an ``XNOR2x2`` driving 31.2 fF whose D
pin saw 330.7 ps, 102.5 ps of wire delay and 55.4 ps of setup time. The
worst path on placement estimates was another one, at -19.2 ps. On the
SS SPEF of that build, nets over 15 fF carried 155 ohm per fF of wire
against the 187 ohm per fF of the placement estimate, so the estimate
does not underrate resistance; repair left weak cells on long nets just
under the limit instead.

Setup at SS after the ECO's one round is -138.5 ps on 314 endpoints,
against -185.9 ps on 92 endpoints in the previous build, and the global
route ended at -95.4 ps against -288.0 ps. The route after the repair
left 53 slew and 3 capacitance pins, which the second round removed in
the previous build and which did not run here.

``signoff run signoff/solver_tile.toml --record -j 14`` ended SIGNOFF FAIL::

    FAIL  electrical   1 of 13 items passed
          fail capacitance/func/SS: 3 pins over; worst wire5894/Y 27.37 fF (at most 23.04)
          fail slew/func/SS: 53 pins over; worst _099556_/B 0.6469 ns (at most 0.32)
    OPEN  slack        35 of 36 items passed
          fail setup/func/SS: -0.1385 ns (at least 0), updates.holding$_SDFFE_PN0P_/QN to
          product.touched[27]$_SDFFE_PP0P_/D; 311 of 21037 endpoints miss, by 13.2 ns in all
    FAIL  rtl          6 of 7 items passed
          fail pending/*: nothing fails under the pending row solver_tile:rtl:*: remove the row
    FAIL  clocks       8 of 10 items passed
          fail slew/func/TT: 62.73 ps (at most 60), forward.high_addend[3]$_DFF_P_/CLK; 7 of 10024 pins over

The rtl check now pairs every register and macro input with the RTL, so
its pending row is removed. The clock slew miss at TT is new. Lock,
placement, size, structure, grid, design, bench, crossings, equiv,
coverage, lvs, parasitics, corners, macros, exceptions, constrained, sdc,
routing, drc, gatesim (24 of 24) and mutants pass. IR drop is 1.28% VDD
(8.04 mV) and 1.29% VSS (8.10 mV), and power 59.19 mW; both rest on the
typical-only SRAM views and are estimates. The run took 33 minutes.

2 Stages
========

Each stage's own report gave::

    synthesis         74,023 cells
    placement         setup +12.9 ps (523 endpoints before repair), 80,768 cells
    clock tree        setup +9.74 ps, hold +3.87 ps (2,318 hold buffers)
    global route      overflow 20 (M4 12, M5 3, M6 5), 19 min 45 s
      repair_design   248 slew and 13 capacitance misses, 578 buffers on 241 nets
      setup repair    -198.9 -> -54.2 ps (1,452 resized, 189 buffers)
      hold repair     212 buffers, minutes (about 30 minutes before)
      stage end       setup -95.4 ps (183 endpoints), hold +4.84 ps
    detailed route    0 violations, 22 min 37 s
    ECO round 1       routed -112.4 ps (242 endpoints), hold -0.6 ps
                      after setup repair +0.1 ps, after hold repair +2.0 ps
                      486 cells on 1,111 nets, every signal wire routed again
    ECO end           setup -138.5 ps (314 endpoints), hold +1.1 ps,
                      53 slew and 3 capacitance pins on extracted wires
    final             setup -138.5 ps (314 endpoints, -13.26 ns), hold +1.06 ps

The previous build (Run: Tile Closure on Global-Route Repair and Two ECO
Rounds) read -506.4 ps before the global route's setup repair, -288.0 ps at
the stage end and -327.0 ps after detailed route.

3 The ECO's Second Round
========================

The first run of the ECO stage (two rounds) stopped in the second round's
incremental global route::

    eco: round 2, 118 cells added, moved or resized on 285 nets; 81960 wires routed again
    [ERROR ODB-0269] Unable to open product.q_out\[50\]$_DFF_P_/CLK to write markers

Its figures before the stop were::

    routed (round 1): setup -112.4 ps (242 endpoints), hold -0.6 ps (2 endpoints)
    after setup repair: setup 0.1 ps (0 endpoints), hold -4.2 ps (3 endpoints)
    after hold repair: setup 0.1 ps (0 endpoints), hold 2.0 ps (0 endpoints)
    routed (round 2): setup -138.5 ps (314 endpoints), hold 1.1 ps (0 endpoints)
    after setup repair: setup -7.8 ps (1 endpoints), hold -0.0 ps (1 endpoints)

The router was writing congestion markers to a file named after a clock
pin. The ECO's incremental route now writes no congestion report
(``flow/eco.tcl``), and the stage was run again with one round
(``ECO_ROUNDS=1`` on make's command line; the flow's default stays two) so
that sign-off could follow the same day. The ECO stage's stamp does not hold
``ECO_ROUNDS``, so its stamp was removed after the run and the next make
runs the stage again.

Each round's repair reaches about zero on extracted wires, and its route
gives back 110 to 140 ps. The ECO destroys every signal wire and routes the
tile again from the guides, because the router stopped on broken
connectivity when only the changed nets were destroyed; the new routes of
unchanged nets move their delays. A route of only the changed nets, with
unchanged cells locked during legalization, is the next step.

4 Own Checks
============

``make check-layout-tile`` on the ECO database::

    FAIL  clock-layers   62 segments over 1.0 um off M5/M6 on 51 nets, limit 0
    PASS  reserved       0 shapes on 503 reserved M6 tracks (every 5th from the origin): signal 0, clock 0, power 0, limit 0
    PASS  padding        0 of 21720 cells of 273 padded masters closer than one site (0.054 um) to a neighbour, limit 0
    PASS  skew           clk_core 55.5 ps over 10024 flop clock pins (slow corner, extracted), limit 80 ps
    PASS  utilization    64.1% (11133 um2 of cells over 17373 um2 of core less macros, routed), limit at least 56%
    PASS  slvt           12.8% (10369 SLVT, 32479 LVT, 37948 RVT logic cells, taps and fill excluded), limit 32%

Skew passes for the first time (120.9 ps in the previous build); the tree
stage's settings did not change, and the cause of the difference was not
read. The trunk segments off M5 and M6 rose from 37 to 62.
