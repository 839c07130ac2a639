r11: second integrity placement, and global placement from the migrated start
=============================================================================

``make integrity-place`` at a1bfc3a with the two flow changes of r10 in
the working copy: the splice of unchanged modules and a fanout limit of
24 in the migration stage. Then one trial on this run's migrated
placement (before resizing) with global placement started from it.

Second migration
----------------

``1_splice.txt`` and ``3_migration.txt``::

    base gates kept          188 modules, 35427 cells
    integrity synthesis      92 modules, 35734 cells
    matched cells            37141
    new cells                29234

==================================  ============  ============
figure                              r10           r11
==================================  ============  ============
cells with a base place             19,541        37,141
new cells                           47,196        29,234
peak density before spreading       6.77          5.65
peak density after spreading        0.85          0.88
matched displacement mean, p99      5.5, 13.2 um  5.3, 14.8 um
HPWL after detailed placement       about 880k    835,542 um
setup WNS at placement              -1,125.8 ps   -753.2 ps
setup TNS at placement              -670.9 ns     -335.2 ns
failing endpoints                   2,035         1,759
==================================  ============  ============

The RTL paths of r10 are gone. The worst paths are now long wires between
new cells in the changed modules. In ``u_tx_intake``, a path from
``held_count[0]`` crossed from x = 226 um to 140 um and back to 235 um
(-610 ps). Diffusion moves cells by density alone: the new logic at the
east edge, where the intake, the replay write CRC and the registers meet,
was pushed out over tens of microns, and the matched cells around it moved
5 um on average. The fanout limit made things worse on the AFC loop. It
put 12 BUFx2 buffers on the worst path from ``replay_ready_q`` through the
framer to ``next_select_q`` (-753 ps), where the base has none.

Trial: global placement from the migrated start
-----------------------------------------------

The fanout buffers were removed from this run's migrated placement, and
the base's global placement (timing- and routability-driven, density
0.60) was run on it with ``-skip_initial_place``, so that it starts from
the migrated locations. ``-incremental`` does nothing here, since every
cell is placed (``GPL-0156 ... Skipping incremental mode``). Then
``repair_design`` and detailed placement.

==================================  ==============  ================
figure                              migration only  then global place
==================================  ==============  ================
HPWL after detailed placement       710,660 um      455,405 um
setup WNS                           -776.8 ps       -38.4 ps
setup TNS                           -828.8 ns       -102.7 ps
failing endpoints                   2,692           7
mean displacement of cells by name  (not read)      17.5 um
==================================  ==============  ================

The base's own placement has an HPWL of 408,129 um and a WNS of -10.7 ps
(runs r03 and r08). Global placement from the migrated start is within
12% of the base's wire length and near its timing, at the cost of moving
the base cells: 42,423 of 58,126 cells that share a name with a base cell
moved more than 10 um.

Decision
--------

Two placements by the migration alone missed setup by 1,126 ps and
753 ps with twice the base's wire length, so the target cannot be reached
from them by the later stages' repairs. The migration stage now runs the
diffusion as specified and then the base's global placement from the
migrated locations, without the fanout limit. The macros, the outline,
the pins and the scan ports stay as in the base, since global placement
moves only standard cells. The migration's own figures (displacement
after spreading, densities) are still reported, and the displacement
after detailed placement is reported against the base as before.
