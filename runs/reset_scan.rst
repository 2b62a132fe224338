.. ---------------------------------------------------------------------------
.. reset_scan.rst  Reset X check and scan shift of both levels
.. ---------------------------------------------------------------------------

==========================================
Run: Reset X Check and Scan Shift
==========================================

1 Checks
========

``scripts/reset_xcheck.py`` simulates the synthesized netlist of a level in
Icarus with four-state values. Every cell is simulated on the kit's RVT
model with a 20 ps clock-to-output added to the flops and latches. Each
reset is held for a fixed number of rising edges of its clock and released
at a falling edge. The data inputs stay unknown for the whole run, the
handshake inputs go low at the release of their domain's reset, and
``scan_en`` and ``scan_mode`` are held at 0. Each control output is sampled
at every falling edge of its clock from the release on, and any sample that
is not 0 or 1 is a ``FAIL``. The outputs that must be low in reset are also
sampled while the reset is asserted. The run ends 400 cycles of the slower
clock after the longest reset. The settings of each level are listed in the
following table.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Period (ns)
     - Reset
     - Held (rising edges)
     - Controls sampled
   * - ``solver_tile``
     - ``clk_core``
     - 1.176
     - ``rst_n``
     - 8
     - ``bcast_credit``, ``contrib_ready``, ``result_valid``
   * - ``solver_top``
     - ``clk_core``
     - 1.176
     - ``rst_core_n``
     - 32
     - ``lin_ready``, also low in reset
   * - ``solver_top``
     - ``clk_map``
     - 2.0
     - ``rst_map_n``
     - 16
     - ``map_valid``, also low in reset

At the top the map side is released 5.6 ns ahead of the core side, and the
tiles are simulated from the tile's synthesized netlist.

``scripts/scan_shift_sim.py`` holds ``scan_en``, ``scan_mode`` and every
reset at 1, drives all clocks from one 10 ns clock and shifts a random
pattern (seed 1) into every chain for the longest chain length plus 100
cycles. Each ``scan_out`` stream must equal its ``scan_in`` stream delayed by
the length in ``scan_chains.txt``, inverted for an odd length because the
chains run through ``QN``. At the top each tile is replaced by a stand-in
that holds only its four chains, each of the reported length.

2 Netlists and Commands
=======================

Both synthesized netlists were built from the RTL of commit ``305dda7``
(the synthesis stamps of both levels match the checkout's sources). The
files were copied into a separate work folder (``$WORK`` below) before the
runs. The files used are listed in the following table.

.. list-table::
   :header-rows: 1

   * - File
     - Written (UTC)
     - Used by
   * - ``solver_tile`` ``synth.v``
     - 2026-12-23 06:24:48
     - reset check of the tile and the top, reset self-test
   * - ``solver_top`` ``synth.v``
     - 2026-12-22 23:57:26
     - reset check of the top
   * - ``solver_tile`` ``stitched.v``, ``scan_chains.txt``
     - 2026-12-23 06:41:01, 06:40:59
     - scan shift of the tile, scan self-test, tile stand-in at the top
   * - ``solver_top`` ``stitched.v``, ``scan_chains.txt``
     - 2026-12-23 02:08:06, 02:08:05
     - scan shift of the top

The top's stitched netlist comes from an earlier top layout than the tile's
current one. The top's ``synth.v`` was written again at 06:45:53 during the
runs, with the same content (equal MD5 sums). The make targets themselves
were not run. The scripts were called directly with the arguments of the
make targets and their own work folders::

    python3 scripts/reset_xcheck.py --level solver_tile --netlist $WORK/tile_synth.v \
      --work $WORK/reset_tile
    python3 scripts/reset_xcheck.py --level solver_top --netlist $WORK/top_synth.v \
      --tile-netlist $WORK/tile_synth.v --work $WORK/reset_top
    python3 scripts/reset_xcheck.py --level solver_tile --netlist $WORK/tile_synth.v \
      --work $WORK/reset_selftest --remove-reset
    python3 scripts/scan_shift_sim.py --level solver_tile --netlist $WORK/tile_stitched.v \
      --chains $WORK/tile_scan_chains.txt --work $WORK/shift_tile
    python3 scripts/scan_shift_sim.py --level solver_tile --netlist $WORK/tile_stitched.v \
      --chains $WORK/tile_scan_chains.txt --work $WORK/shift_selftest --break-chain 1
    python3 scripts/scan_shift_sim.py --level solver_top --netlist $WORK/top_stitched.v \
      --chains $WORK/top_scan_chains.txt --tile-netlist $WORK/tile_stitched.v \
      --tile-chains $WORK/tile_scan_chains.txt --tile-stand-in --work $WORK/shift_top

3 Results
=========

The results are listed in the following table. Times are wall clock on one
core, compile included.

.. list-table::
   :header-rows: 1

   * - Check
     - Level
     - Result
     - Coverage
     - Time
   * - reset X check
     - ``solver_tile``
     - PASS
     - 400 samples of each control, 0 unknown
     - 33 s
   * - reset X check
     - ``solver_top``
     - PASS
     - ``lin_ready`` 702 samples, ``map_valid`` 416 samples, 0 unknown
     - 281 s
   * - scan shift
     - ``solver_tile``
     - PASS
     - 4 chains (2,512, 2,512, 2,512 and 2,511 flops), 2,612 cycles
     - 569 s
   * - scan shift
     - ``solver_top``
     - PASS
     - 33 chains (32 through the tiles of 2,673 to 2,676 flops and
       chain 32 of 145 ``clk_map`` flops), 2,776 cycles
     - 1,966 s

The top's reset check printed::

    released rst_map_n at 32.000 ns
    released rst_core_n at 37.632 ns
    checked lin_ready 702 samples, last 1
    checked map_valid 416 samples, last 0
    PASS solver_top: lin_ready, map_valid known from 0 cycles after release for 400 cycles

``lin_ready`` ends at 1, so the link opened within the run, and ``map_valid``
ends at 0 with no traffic.

The tile's scan shift printed::

    chain  0  length  2512  inversion 0  100 bits compared  ok
    chain  1  length  2512  inversion 0  100 bits compared  ok
    chain  2  length  2512  inversion 0  100 bits compared  ok
    chain  3  length  2511  inversion 1  101 bits compared  ok
    PASS scan shift of 4 chains

The top's scan shift printed, in part::

    each tile is a stand-in that holds only its chains
    solver_top: 33 chains, longest 2676, 2776 shift cycles
    chain  0  length  2675  inversion 1  101 bits compared  ok
    chain  3  length  2673  inversion 1  103 bits compared  ok
    chain 31  length  2675  inversion 1  101 bits compared  ok
    chain 32  length   145  inversion 1  2631 bits compared  ok
    PASS scan shift of 33 chains

4 Earlier Top Failure
=====================

An earlier reset check of the top had failed on a netlist synthesized
before commit ``10c10a3``, which changed the reset handshake of the output
FIFO. Its result file reads, in part::

    released rst_map_n at 32.000 ns
    released rst_core_n at 37.632 ns
    FAIL map_valid is x at cycle 3 after release, 38.000 ns
    FAIL lin_ready is x at cycle 532 after release, 663.264 ns
    errors 583

The two runs are compared in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier netlist
     - Current netlist
   * - ``map_valid`` unknown samples
     - 413 of 416, from cycle 3
     - 0 of 416
   * - ``lin_ready`` unknown samples
     - 170 of 702, from cycle 532
     - 0 of 702
   * - last values (``lin_ready``, ``map_valid``)
     - x, x
     - 1, 0

The fault was in the RTL, not in the testbench or the cell models. In that
revision the request and waiting flags of each side took a reset value that
depended on their own waiting flag and on the far side's synchronized
acknowledgement, and neither the acknowledgement nor its synchronizer is
reset. In four-state simulation this loop stays unknown through the whole
reset. In silicon it would settle only after both clocks had run for a few
cycles, so the FIFO's reset state depended on the far side's flops and
clock rather than on the reset alone.

The earlier netlist was simulated again with the check's testbench and a
monitor on the flops, printed 0.1 ns after each ``clk_map`` rising edge and
shortened here to the signals named in the text::

    35.100 rst_map_n=1 rst_core_n=0 map_valid=0 valid_register=0 map_request=x map_waiting=x core_request=x core_waiting=x
    37.100 rst_map_n=1 rst_core_n=0 map_valid=x valid_register=x map_request=x map_waiting=x core_request=x core_waiting=x

Once the map side's reset synchronizer released at 35 ns, ``valid_register``
of the map transmitter loaded the unknown ``rd_valid``. The core side's
flags were unknown in the same way, so ``core_side_ready`` was unknown, and
``link_open`` took it when the sequencer raised ``clear_done``. The lines
below are printed 0.1 ns after each ``clk_core`` rising edge::

    660.424 lin_ready=0 clear_done=1 lin_ready_register=0 link_open=0 core_request=x core_waiting=x
    661.600 lin_ready=0 clear_done=1 lin_ready_register=0 link_open=x core_request=x core_waiting=x
    662.776 lin_ready=x clear_done=1 lin_ready_register=x link_open=x core_request=x core_waiting=x

The current RTL sets the request and clears the waiting flag as constants
in each side's own reset. On the current netlist ``map_request`` is 1 and
``map_waiting`` is 0 from the first ``clk_map`` rising edge on, and the
check passes. No RTL or script change was needed.

5 Self-Tests
============

Each check must fail on a damaged netlist. The results are listed in the
following table.

.. list-table::
   :header-rows: 1

   * - Self-test
     - Damage
     - Seen
     - Time
   * - reset X check, ``--remove-reset``
     - the flop behind ``result_valid`` takes its own output (``D`` on
       ``_000016_``)
     - ``FAIL result_valid is x at cycle 0 after release, 9.408 ns``, 400
       unknown samples, exit 1
     - 30 s
   * - scan shift, ``--break-chain 1``
     - ``\product.q_out[63]$_DFF_P_`` bypasses ``\product.pipe[15]$_SDFF_PN0_``
       in tile chain 1
     - ``FAIL chain 1: 48 of 100 bits wrong, first at cycle 2512, expected
       length 2512, measured length 2511``, exit 1
     - 573 s

6 Not Checked
=============

The reset check was run on the synthesized netlists only. It covers one
reset order (map side first), no traffic on either link and ``map_ready``
held low after the release. The top's scan shift ran on the stitched
netlist of the earlier top layout, with stand-ins for the tiles, so the
tiles' own chains were shifted only in the tile run. The top was not
run through a broken-chain self-test.

The scan self-test writes its log to ``sim.log`` in its work folder, where
the script also writes the simulator's output. The first lines of the log
(the bypassed flop and the chain count) are overwritten, and the bypassed
flop above was found by running the script's chain edit alone on the same
netlist. The ``FAIL chain 1`` line at the end is kept, so the make target
still decides correctly.
