Power grid plan
===============

The array is fed from a lattice of bumps over the whole top. The bumps land on
a pair of M9 straps under each pad, and the current runs down through M8 and
M7 to the top's own rows, to the SRAMs and to the eight tiles. Each tile takes
its supply at its own M6 straps, where the top's M7 straps cross them, and
spreads it over M5 and the cell rails.

The static drop may be at most 3% per rail at 1.25 times the peak workload's
power, for the tile's and the top's drops added. We give the tile's grid 0.8%
and the top's grid 1.6%, up to each block's pins, which leaves 0.6% spare
(specification, section "Power and bumps"). The SRAMs have no characterized
power and count as 6 mW (microcode store), 4 mW (label map) and 1 mW (QoS
map), so every drop figure of the array is an estimate.

Budgets
-------

A static grid is linear in its current, so a drop found at the workload's own
power is multiplied by 1.25. At the SS supply of 0.63 V the shares are:

.. list-table::
   :header-rows: 1

   * - Share
     - At 1.25 times the peak (% of the supply)
     - At 1.25 times the peak (mV)
     - At the peak itself (%)
   * - tile grid
     - 0.8
     - 5.04
     - 0.64
   * - top grid
     - 1.6
     - 10.08
     - 1.28
   * - both, the limit
     - 3.0
     - 18.9
     - 2.4

- The tile's sign-off run solves its own grid with every M6 strap held at the
  supply, at the workload's power. The per-instance report multiplies that
  figure by 1.25 and adds it to the top's drop at each tile's pins.
- The tile's sign-off limit is 0.8% at the workload's own power. The plan's
  bound at that power is 0.64%, and only the per-instance report holds the
  tile to it.

Peak workload
-------------

The peak is the testbench's sustained run (``+test=workload``). It loads 16
programs of eight instructions and the map entries over AXI4-Lite, then sends
2,500 headers back to back, one per cycle.

- The packets are minimum-size at 800 Gb/s, so every tile takes a header every
  eight cycles and issues an instruction in every cycle.
- Instruction 0 of every program is an ``LMAP`` and instruction 1 a ``QMAP``,
  so each program reads each map once. Pushes, pops and ``RMM`` edits fill the
  other six slots.
- The header bytes are random, with the map indices set to entries that were
  loaded.

The run prints ``FIGURE workload_from_ns`` and ``FIGURE workload_to_ns``, the
window in which every tile is at full issue. The peak power is the mean over
that window. The sign-off power check takes its activity from this run on the
final netlist.

Both sign-off configurations name that window (``[power]`` ``from_ns`` and
``to_ns``), so the power check averages the peak and not the loading. The
tile's own testbench prints the window of its own sustained run, and the tile's
power and drop come from that run at the tile's ports.

Bumps and pads
--------------

Bump ``(i, j)`` stands at ``x = 25 + 50i``, ``y = 25 + 50j`` um from the top's
origin and is VDD where ``i + j`` is even. Its pad opening is 16 um, and a bump
is placed wherever its pad fits inside the die.

The top's floorplan script gives a die of 160.002 x 862.920 um (a 60 um west
spine, the 79.92 um tile and a 20.034 um east spine, and eight tiles at a
107.712 um pitch above an 11.904 um channel, with a halo of four rows above
the top tile).
That die holds three columns of bumps (x = 25, 75 and 125 um) and 17 rows
(y = 25 to 825 um), 51 bumps in all, 26 VDD and 25 VSS. ``scripts/bumps.py
--die 160.002 862.92`` gives the same count and agrees with the feed points of
the top's sign-off configuration.

- Every pad lies over one VDD and one VSS M9 strap, centred 1.3 um west and
  east of the bump. A bump feeds the strap of its own net at four points, 2 and
  6 um north and south of its centre.
- The same points are the sources of the router's drop analysis and of the
  sign-off check. ``make check-floorplan-top`` fails when the two disagree.

The tile pitch of 107.712 um is two bump pitches and 7.712 um, so each tile
sits 7.712 um further north against the lattice than the one below it. Every
tile's west edge is at x = 60.0 um, 35.0 um east of the first bump column, and
the columns at 75 and 125 um cross each tile 15.0 and 65.0 um from its west
edge. The offsets below follow from the floorplan script's arithmetic.

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin y (um)
     - North of the lattice (um)
     - Bumps over it (VDD, VSS)
   * - ``u_tile_0``
     - 11.904
     - 36.904
     - 2, 2
   * - ``u_tile_1``
     - 119.616
     - 44.616
     - 2, 2
   * - ``u_tile_2``
     - 227.328
     - 2.328
     - 1, 1
   * - ``u_tile_3``
     - 335.040
     - 10.040
     - 2, 2
   * - ``u_tile_4``
     - 442.752
     - 17.752
     - 2, 2
   * - ``u_tile_5``
     - 550.464
     - 25.464
     - 2, 2
   * - ``u_tile_6``
     - 658.176
     - 33.176
     - 2, 2
   * - ``u_tile_7``
     - 765.888
     - 40.888
     - 2, 2

``u_tile_2`` has one row of bumps over it (y = 275 um), because the rows at 225
and 325 um fall 2.3 um below and 1.8 um above its edges. ``make bump-map``
draws the lattice over the tiles and SRAMs of the final layout and writes this
table again from its DEF, with the command named in both files.

Grid of the tile
----------------

The tile's grid spans its core (1.08 um inside the 79.92 x 95.85 um die on
every side). VSS comes first on both strap layers.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a pair (um)
     - VSS and VDD centres from the core edge (um)
     - Straps per net
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54 (two rows)
     - on the row edges
     - 174 rails
   * - M5
     - vertical
     - 0.12
     - 5.4
     - 0.300, 0.492
     - 15
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - 0.513, 0.897
     - 18

Vias join M1 to M2 along the rails, M2 to M5 through M3 and M4 at every
crossing, and M5 to M6, all at the default cut pitch.

- The M6 straps are the tile's supply pins. They run across the whole core, so
  every vertical M7 strap of the top that passes over the tile lands on all of
  them, whatever the tile's offset from the bumps.
- Both strap layers repeat every 5.4 um, which is 20 rows and 100 sites, so
  the grid keeps one position against the rows and the placement sites.
- The west and east header pins alternate between M4 and M6. The floorplan
  script puts a pin on M4 wherever its slot falls in the 0.672 um band of an M6
  pair, so no M6 pin sits under a strap.
- The straps take 7.2% of the M5 tracks and 14.4% of the M6 tracks (below),
  and M2 to M4 carry no straps.

Grid of the top
---------------

The top's grid covers the whole die. VDD comes first on every strap layer, and
the centre of the first VDD strap is given.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a pair (um)
     - Gap VDD to VSS (um)
     - First VDD centre (um)
     - Where
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54 (two rows)
     -
     -
     - the top's own rows
   * - M5
     - vertical
     - 0.12
     - 2.16
     - 0.96
     - 0.5
     - the top's rows and over the SRAMs, stopping 1.08 um short of each
       tile's south and north edges
   * - M6
     - horizontal
     - 0.288
     - 4.32
     - 1.872
     - 0.5
     - the same
   * - M7
     - vertical
     - 0.544
     - 10.8
     - 4.856
     - 2.0
     - the whole die, over the tiles
   * - M8
     - horizontal
     - 1.6
     - 6.25
     - 1.0
     - 4.95
     - the whole die
   * - M9
     - vertical
     - 1.6
     - 6.25
     - 1.0
     - 4.95
     - the whole die

.. list-table::
   :header-rows: 1

   * - Vias
     - Cut pitch (um)
     - Why
   * - M1 to M2, M2 to M5, M5 to M6, M7 to M8
     - default
     -
   * - M6 to M7, in the top and onto the tiles' M6 pins
     - 0.078
     - 0.046 um between the 0.032 um V6 cuts, against the deck's 0.045 um (the
       technology LEF allows 0.034 um)
   * - M8 to M9
     - 0.114
     - 0.074 um between the 0.04 um V8 cuts, against the deck's 0.057 um
   * - M4 to M5, onto the SRAMs' rails
     - default
     -

M8 and M9
~~~~~~~~~

- One VDD and one VSS strap run under every row and column of bumps (centres
  1.3 um either side of the bump), so each pad feeds the M9 strap of its net
  directly. The pair repeats every 6.25 um, an eighth of the bump pitch, so
  along every M7 strap an M8 strap of each net lies within about 3.1 um.
- With the pairs at half the bump pitch, a trial at the same powers had put the
  top's worst cells at 3.71% (VDD) and 3.21% (VSS) at unit power. The pairs at
  an eighth of the pitch brought that to 2.28% and 2.24% (run record "Top static
  drop and grid tracks", section "Grid change").
- The straps are 1.6 um wide, under the deck's 2 um maximum for M8 and M9, and
  1.0 um apart, the deck's spacing beside edges of 1 um or longer. They take
  56.1% of the M8 tracks and 55.0% of M9, which carry no signals.

M7 and the tiles
~~~~~~~~~~~~~~~~

- M7 is the only layer between the tiles' M6 pins and M8. Its straps cross the
  whole die and get a V6 array wherever they cross a tile's M6 pin of their
  net. Over each tile there are 7 VDD and 8 VSS M7 straps, which meet 18 M6
  pins of each net, so a tile takes its supply through 126 VDD and 144 VSS via
  arrays.
- M7 also carries the top's north-south signals over the tiles. The straps
  take 12.0% of its tracks.
- The top's M5 and M6 straps stop one halo (four rows, 1.08 um) short of each
  tile's south and north edges, so that the wires into the tiles' south pins
  pass no strap end. Left to the strap pitch, the ends had fallen 0.17 to
  1.6 um below a tile, and the router left M5 spacing faults where they came
  closest. Along the west and east edges the straps run on to the tile: with
  the halo there too, the cells beside the column lost their nearest straps
  and the top's VSS drop read 1.83% at 1.25 times the peak.

SRAMs
~~~~~

The SRAMs cover M1 to M4, and their supply pins are M4 rails across the whole
cell, VSS and VDD alternating every 0.384 um (110 VDD rails on the microcode
store, 218 on the label map and 9 on the QoS map). The top's M5 straps run over
them, one of each net every 2.16 um, and get a via at every crossing with a
rail of their net. That is 15 to 16 straps of each net over the microcode
store, 9 to 10 over the label map and 7 over the QoS map.

The QoS map is only 6 um tall, so the top's M6 crosses it with one VDD and two
VSS straps, and all its current climbed through 7 VDD and 14 VSS M5 to M6 vias
and one to two M6 to M7 arrays. The sign-off's drop check charges it the kit's
placeholder 3.48 mW, at a single point in the middle of the macro, and read
1.90% (VDD) and 1.96% (VSS) there (``top-signoff-15``), against 1.6%. The QoS
map therefore has straps of its own (``flow/top/sram_grid.tcl``):

- M5 straps of each net halfway between the top's, so every rail meets an M5
  strap of its net every 1.08 um (0.54 um apart in pairs) instead of every
  2.16 um.
- M6 straps halfway between the top's, one VDD and two VSS over the macro.
- M7 straps halfway between the top's (one VDD, two VSS), which land on the M8
  straps that cross the macro, so the current no longer runs along M6 to the
  top's M7.
- Vias at every crossing, with the 0.078 um cut pitch from M6 to M7.

.. list-table::
   :header-rows: 1

   * - Over the QoS map
     - ``top-eco-16``
     - with its own straps
   * - M4 to M5 vias, VDD and VSS
     - 56 and 56
     - 104 and 112
   * - M5 to M6 vias
     - 7 and 14
     - 26 and 56
   * - M6 to M7 arrays
     - 1 and 2
     - 4 and 12
   * - M7 to M8 arrays
     - 2 and 1
     - 4 and 3
   * - M5 tracks taken (of 305)
     - 49 (16%)
     - 94 (31%)
   * - M6 tracks taken (of 94)
     - 16 (18%)
     - 33 (35%)
   * - M7 tracks taken (of 229)
     - 19 (8%)
     - 48 (21%)

The straps go in at the start of routing, after the clock tree. Placed in the
floorplan, they changed the placer's routing estimate and with it the whole
placement, and setup after routing missed by 125 to 156 ps (``top-grid-1`` and
``top-grid-2``). With M5 and M6 alone, inserted at routing, the first setup
round still ended 4.2 ns short in total (``top-grid-3``). With M7 as well, the
five ECO rounds close as before, and the sign-off check reads 1.54% (VDD) and
1.50% (VSS) at the QoS map (``top-signoff-16``). Of those 9.72 and 9.44 mV,
the cells beside the macro read 6.0 and 6.6 mV as well. The rest builds
between the macro's rails and M8, where the check feeds the whole current in
at the middle of each rail.

Drop by instance
----------------

``make ir-top`` solves each rail of the final layout with the router's static
analysis, fed at the bump points above. Each tile draws the power of its own
sign-off run and the top's own cells the workload's power of the top's
sign-off run. Where a run has no figure yet, a vectorless activity of 0.2
stands in. The SRAMs draw 6, 4 and 1 mW. ``scripts/ir_report.py`` takes the
worst drop at each instance's supply pins, multiplies it by 1.25 and adds the
tile's own share at 1.25 times. The row of the top's own cells and SRAMs takes
the worst of every instance that is not a tile. The report ends with
``IR DROP PASS`` or ``IR DROP FAIL`` and a line for every limit missed.

.. list-table::
   :header-rows: 1

   * - Instance
     - Rail
     - Top grid at 1.25 times (%)
     - Tile's own at 1.25 times (%)
     - Total (%)
   * - ``u_tile_0``
     - VDD
     - 0.64
     - 0.43
     - 1.08
   * - ``u_tile_1``
     - VDD
     - 0.77
     - 0.43
     - 1.21
   * - ``u_tile_2``
     - VDD
     - 0.83
     - 0.43
     - 1.26
   * - ``u_tile_3``
     - VDD
     - 0.96
     - 0.43
     - 1.39
   * - ``u_tile_4``
     - VDD
     - 1.04
     - 0.43
     - 1.47
   * - ``u_tile_5``
     - VDD
     - 0.83
     - 0.43
     - 1.27
   * - ``u_tile_6``
     - VDD
     - 0.75
     - 0.43
     - 1.18
   * - ``u_tile_7``
     - VDD
     - 0.67
     - 0.43
     - 1.11
   * - top cells and SRAMs
     - VDD
     - 1.50
     - -
     - 1.50
   * - ``u_tile_0``
     - VSS
     - 0.63
     - 0.43
     - 1.06
   * - ``u_tile_1``
     - VSS
     - 0.65
     - 0.43
     - 1.08
   * - ``u_tile_2``
     - VSS
     - 0.72
     - 0.43
     - 1.16
   * - ``u_tile_3``
     - VSS
     - 0.95
     - 0.43
     - 1.38
   * - ``u_tile_4``
     - VSS
     - 0.88
     - 0.43
     - 1.32
   * - ``u_tile_5``
     - VSS
     - 0.69
     - 0.43
     - 1.13
   * - ``u_tile_6``
     - VSS
     - 0.64
     - 0.43
     - 1.08
   * - ``u_tile_7``
     - VSS
     - 0.90
     - 0.43
     - 1.34
   * - top cells and SRAMs
     - VSS
     - 1.54
     - -
     - 1.54

Every row is within its limits (1.6% for the top grid, 0.8% for the tile's own
share and 3.0% in all), and the report ends ``IR DROP PASS: 18 rows within the
limits`` (run ``top-ir-7``, on the final layout ``top-eco-16``; ``top-ir-6`` on
``top-eco-13`` read the same table). The tiles draw
9.13 mW each, from the tile's own sign-off run over its workload window
(``tile-signoff-11``, 0.35% of its own, 0.43% at 1.25 times), the top's cells
40.35 mW from the top's sign-off run over the workload window
(``top-signoff-13``), and the SRAMs 6, 4 and 1 mW. Every figure rests on the
SRAMs' assumed power and is an estimate.

On the current layout ``top-eco-18``, with the QoS map's own straps, the same
report reads 1.51% (VDD) and 1.46% (VSS) for the top's cells and SRAMs, and
1.46% in all at the worst tile (``u_tile_4``, VDD), with the top's cells at
38.59 mW from ``top-signoff-18`` (run ``top-ir-9``, ``IR DROP PASS``). The
grid now takes 19.3% of the M5 tracks, 17.9% of M6 and 14.5% of M7, against
17.8%, 17.8% and 13.2% before.
On the layout of ECO 1, which adds no strap, the report reads 1.51% (VDD) and
1.50% (VSS) for the top's cells and SRAMs and 1.46% in all at ``u_tile_4``,
with the top's cells at 39.04 mW (run ``eco1-ir-1`` in the release run of
1.1, ``IR DROP PASS``).

Release 1.2's low-power layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The low-power layouts keep both grids as they are. On them the same report
(``make ir-lp``, run ``lp-ir-5`` on ``lp-top-27`` and ``lp-tile-9``) takes the
tiles at 7.60 mW each from the tile's sign-off run (``tile-lp-signoff-3``, 0.28%
of its own at the workload, 0.35% at 1.25 times) and the top's cells at 38.06 mW
from the top's (``top-lp-signoff-7``), with the SRAMs at 6, 4 and 1 mW as
before. It ends ``IR DROP PASS: 18 rows within the limits``:

.. list-table::
   :header-rows: 1

   * - Instance
     - Rail
     - Top grid x1.25 (%)
     - Tile grid x1.25 (%)
     - Total x1.25 (%)
   * - ``u_tile_0``
     - VDD
     - 0.55
     - 0.35
     - 0.90
   * - ``u_tile_1``
     - VDD
     - 0.67
     - 0.35
     - 1.02
   * - ``u_tile_2``
     - VDD
     - 0.75
     - 0.35
     - 1.10
   * - ``u_tile_3``
     - VDD
     - 0.89
     - 0.35
     - 1.24
   * - ``u_tile_4``
     - VDD
     - 0.94
     - 0.35
     - 1.30
   * - ``u_tile_5``
     - VDD
     - 0.73
     - 0.35
     - 1.08
   * - ``u_tile_6``
     - VDD
     - 0.64
     - 0.35
     - 1.00
   * - ``u_tile_7``
     - VDD
     - 0.56
     - 0.35
     - 0.91
   * - top cells and SRAMs
     - VDD
     - 1.44
     - -
     - 1.44
   * - ``u_tile_0``
     - VSS
     - 0.54
     - 0.35
     - 0.89
   * - ``u_tile_1``
     - VSS
     - 0.56
     - 0.35
     - 0.91
   * - ``u_tile_2``
     - VSS
     - 0.64
     - 0.35
     - 0.99
   * - ``u_tile_3``
     - VSS
     - 0.86
     - 0.35
     - 1.21
   * - ``u_tile_4``
     - VSS
     - 0.80
     - 0.35
     - 1.16
   * - ``u_tile_5``
     - VSS
     - 0.60
     - 0.35
     - 0.95
   * - ``u_tile_6``
     - VSS
     - 0.55
     - 0.35
     - 0.91
   * - ``u_tile_7``
     - VSS
     - 0.76
     - 0.35
     - 1.11
   * - top cells and SRAMs
     - VSS
     - 1.54
     - -
     - 1.54

Against the ECO layout of release 1.1 the worst tile falls from 1.46% to 1.30%
in all (``u_tile_4``, VDD), and the top's cells and SRAMs read 1.44% on VDD
(1.51%) and 1.54% on VSS (1.50%), within the 1.6% of the top grid.

- The worst drop of the top's own cells lies beside the column's west edge at
  mid-height, where the clock root and the repair buffers of the broadcast
  stand in the gap beside the SRAM stack. With the top's straps held one halo
  back from the tiles' west and east edges too, that spot read 1.83% on VSS
  (``top-ir-5``, on ``top-eco-11``). The straps now run on to those edges.
- The rows' M1 and M2 rails are 18 nm wide, with a via stack at each M5
  strap. A strong cell past the last via of its rail at a row's end drops its
  own current along the rail: the 16-drive clock leaf ``clkbuf_leaf_34_clk``,
  0.9 um past its last VSS via, read 1.63% on VSS, and the top's last layout
  stage mirrors it about its input pin onto that strap (design review R20).
  It reads 1.38% there.
- The tiles in the middle of the column (``u_tile_3`` and ``u_tile_4``) take
  the most of the top grid's share, 0.86 to 0.94%, since the SRAM stack and the
  spine's logic draw from the same straps there.

Tracks
------

The first table gives the grid's share of each routing layer as the scripts
lay it out. The tile's figures come from ``scripts/tracks.py`` on the tile's
floorplan DEF. The top's follow from
the strap rules above with the same count (the width of a strap, the least
spacing on both sides and half a track, in whole tracks) over the die of the
floorplan script, with a strap wherever its centre lies inside the die. The
top's M5 and M6 figures hold in the spines and channels. Over a tile the
tile's own figures apply.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Tile tracks
     - Tile grid
     - Top tracks
     - Top grid
   * - M1
     - vertical
     - 2,220
     - rails only
     - 4,444
     - rails only
   * - M2
     - horizontal
     - 2,662
     - rails only
     - 23,970
     - rails only
   * - M3
     - vertical
     - 2,220
     - 0
     - 4,444
     - 0
   * - M4
     - horizontal
     - 1,996
     - 0
     - 17,977
     - 0
   * - M5
     - vertical
     - 1,665
     - 120 (7.2%)
     - 3,333
     - 592 (17.8%)
   * - M6
     - horizontal
     - 1,497
     - 216 (14.4%)
     - 13,483
     - 2,400 (17.8%)
   * - M7
     - vertical
     -
     -
     - 2,500
     - 300 (12.0%)
   * - M8
     - horizontal
     -
     -
     - 10,786
     - 6,050 (56.1%)
   * - M9
     - vertical
     -
     -
     - 2,000
     - 1,100 (55.0%)

The drop report's own count rounds each M7 strap up to 11 tracks, so it reads
13.2% on M7.

.. list-table::
   :header-rows: 1

   * - Layer
     - Tile signals (mean share of tracks, %)
     - Top signals (mean share of tracks, %)
   * - M2
     - 16.6
     - 1.2
   * - M3
     - 30.3
     - 10.1
   * - M4
     - 37.5
     - 7.2
   * - M5
     - 32.5
     - 12.1
   * - M6
     - 28.9
     - 8.5
   * - M7
     - -
     - 21.2

.. list-table::
   :header-rows: 1

   * - Level
     - Global router overflow
     - Router violations
     - Worst setup slack, SS (ps)
     - Worst hold slack, FF (ps)
   * - tile (``tile-route-5``, ``tile-signoff-11``)
     - 2 gcell edges over the 25% reserve
     - 0
     - +18.2
     - +4.4
   * - top (``top-route-18``, ``top-eco-16``, ``top-signoff-13``)
     - 258 markers before detailed routing
     - 0
     - +4.7
     - +0.9

Signal shares come from ``scripts/tracks.py`` on each level's final DEF (mean
wire over a layer's length, in tracks), the overflow from each level's global
route, and the slacks from each level's sign-off run. The busiest layers of the
tile, M3 to M5, carry no strap of the top, and the top's signals use at most a
fifth of M7 beside the grid's 13%, so the grid leaves the router room on every
layer that it shares with signals, and both levels route with no violation.
