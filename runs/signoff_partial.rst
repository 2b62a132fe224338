.. ---------------------------------------------------------------------------
.. signoff_partial.rst  Sign-off checks on unrouted databases
.. ---------------------------------------------------------------------------

====================================
Run: Sign-off on Unrouted Databases
====================================

1 Result
========

No level has a final database yet, so the sign-off checks that need no
routing were run on the latest databases of each level, each copied as
``final.odb`` into a folder of its own and named with ``-D layout=FOLDER``.
The tile's database is its global route of commit ``8aa8018``
(runs/solver_tile_route.rst), the top's its clock tree
(runs/solver_top_route.rst). The results are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Result
   * - tile
     - ``size``
     - pass, 73,932 cells at synthesis
   * - tile
     - ``structure``
     - pass, 6 of 6 items
   * - tile
     - ``equiv``
     - pass, 6 of 6 items (compared with ``scan_en`` = 0)
   * - tile
     - ``crossings``
     - pass, 4 of 4 items
   * - tile
     - ``placement``
     - pass, 4 of 4 items
   * - tile
     - ``macros``
     - pass, 11 of 11 items
   * - tile
     - ``grid``
     - fail, ``connected/VSS``: 197 pins and shapes cut off
   * - top
     - ``size``
     - pass, 25,621 cells at synthesis
   * - top
     - ``structure``
     - pass, 7 of 7 items, after the constant header bits were listed
   * - top
     - ``crossings``
     - pass, 8 of 8 items

2 Findings
==========

The tile's ground grid leaves 197 pins and shapes unconnected, among them
the left end cap of row 0 and cells beside it::

    fail connected/VSS: 197 pins and shapes are cut off: PHY_EDGE_ROW_0_Left_2204/VSS,
    _101143_/VSS, _101142_/VSS, _100866_/VSS, _101151_/VSS and 192 more

The cause has not been read yet. The power grid and its vias near the
bottom row are the first place to look.

The top's structure check first failed on five constant outputs
(``map_data[2]``, ``[3]``, ``[5]``, ``[6]`` and ``[7]``). They are header
bits that the output format holds at 0, since the packet types run from 1 to
3 and bits 7:5 are reserved, so they are listed under ``[[allow]]`` in the
top's configuration with that reason, and the interface's header table now
names bits 7:5.

3 Not Run
=========

Routing, antenna, power, IR drop, DRC, LVS, every timing check, gate-level
simulation, ``rtl``, ``frozen`` and the project checks wait for routed
databases. The top's ``equiv`` was not run.
