Top static drop and grid tracks
===============================

The top is fed from the bump lattice alone: four points on the M9 strap under
each pad, the same points that the sign-off configuration gives. ``make ir-top``
sets each macro's power, has the router solve each rail, and puts the worst
voltage at every instance's supply pins into ``scripts/ir_report.py``. A static
grid is linear, so the drop at 1.25 times the power is 1.25 times the solved
drop. The tile's share of the limit is checked by its own run, and that run's
figure is added to the top's drop at each tile's pins.

Powers (run ``top-ir-2``, on the routed database of ``top-route-7``):

.. list-table::
   :header-rows: 1

   * - Load
     - Power (mW)
     - From
   * - each tile
     - 5.98
     - the tile's own sign-off run, workload activity
   * - microcode store, label map, QoS map
     - 6, 4, 1
     - the specification's figures, so every drop here is an estimate
   * - the top's own cells
     - 13.6
     - a vectorless activity of 0.2 on every data pin; the workload has not run
       on the top's final netlist yet

Drop at 1.25 times that power, SS, 0.63 V:

.. list-table::
   :header-rows: 1

   * - Instance
     - VDD, top grid
     - VSS, top grid
     - Tile's own
     - Worst total
   * - u_tile_0
     - 0.37%
     - 0.39%
     - 0.30%
     - 0.69%
   * - u_tile_1
     - 0.40%
     - 0.39%
     - 0.30%
     - 0.70%
   * - u_tile_2
     - 0.54%
     - 0.51%
     - 0.30%
     - 0.84%
   * - u_tile_3
     - 0.62%
     - 0.60%
     - 0.30%
     - 0.92%
   * - u_tile_4
     - 0.63%
     - 0.61%
     - 0.30%
     - 0.93%
   * - u_tile_5
     - 0.42%
     - 0.42%
     - 0.30%
     - 0.72%
   * - u_tile_6
     - 0.40%
     - 0.39%
     - 0.30%
     - 0.70%
   * - u_tile_7
     - 0.48%
     - 0.54%
     - 0.30%
     - 0.84%
   * - top cells
     - 1.03%
     - 1.14%
     -
     - 1.14%

The limits are 1.6% for the top's grid, 0.8% for the tile's and 3% for both.
Tiles 3 and 4 stand beside the SRAM stack, away from the bumps of the west
column, and take the most. The top's worst cells are the input registers west
of the label map and the SRAMs themselves.

Grid change
-----------

The first grid had the M8 and M9 pairs at half the bump pitch. In a trial at
the same powers (tiles at a vectorless 17.7 mW each), the worst drop at the
top's cells at unit power fell from 3.71% (VDD) and 3.21% (VSS) with that grid
to 2.28% and 2.24% with the pairs at an eighth of the bump pitch. M8 and M9
carry no signals, so the denser pairs cost no routing tracks. With the tiles at
their run's 5.71 mW, the first grid read 2.26% (VDD) and 2.40% (VSS) at 1.25
times on a clock-tree database (run ``top-ir-1``), over the top's share.

Tracks
------

Tracks across the die on each layer, those that the grid takes (its straps with
their spacing), and the mean number that the routed signal wire fills
(``top-route-7``):

.. list-table::
   :header-rows: 1

   * - Layer
     - Tracks
     - Grid
     - Signals
   * - M2
     - 23,970
     - 0 (rails not counted)
     - 2.2%
   * - M3
     - 4,027
     - 0
     - 10.9%
   * - M4
     - 17,977
     - 0
     - 8.9%
   * - M5
     - 3,020
     - 17.7%
     - 14.3%
   * - M6
     - 13,483
     - 17.8%
     - 12.4%
   * - M7
     - 2,265
     - 13.1%
     - 24.7%
   * - M8
     - 10,786
     - 56.1%
     - none
   * - M9
     - 1,812
     - 54.6%
     - none

On average the grid leaves ample room. The signal layers are full only at mid
height, beside the SRAM stack, where the routing record places the router's
remaining violations.

Not checked
-----------

- The top's cells use a vectorless activity, not the workload. The sign-off
  run's own drop check uses the workload where it can run.
- Current density is not checked. ASAP7 states no limits for it.

Final layout
------------

``top-ir-3`` ran on the layout of ``top-eco-1`` (60 um spine, die 160.0 um
wide) with the top's own cells at the power of the sign-off run's workload
(19.53 mW, ``top-signoff-3``), the tiles at their own run's 5.98 mW and the
SRAMs at 6, 4 and 1 mW. The rows named ``top`` take the worst of every other
instance, the SRAMs included. At 1.25 times that power, SS, 0.63 V:

.. list-table::
   :header-rows: 1

   * - Instance
     - VDD, top grid
     - VSS, top grid
     - Worst total with the tile's 0.30%
   * - u_tile_0 to u_tile_7
     - 0.41% to 0.67%
     - 0.39% to 0.61%
     - 0.96% (``u_tile_4``, VDD)
   * - top cells and SRAMs
     - 0.91%
     - 1.13%
     - 1.13%

Every figure is within the limits (1.6% for the top, 0.8% for a tile, 3% in
all) and is an estimate, because of the SRAMs' assumed power. The sign-off
run's own check on the same layout reads 2.24% at the QoS map, where it charges
that SRAM 4.4 mW (Top sign-off, IR drop). The grid takes 17.8% of the M5 and M6
tracks and 13.2% of M7, where signals fill 13.4%, 9.4% and 21.2% on average.

Layout of the closure round
---------------------------

``top-ir-4`` ran the same report on ``top-eco-6``, with the top's cells at
19.04 mW (``top-signoff-4``). The delay buffers in front of the tiles' clock
pins first came out as tile instances, because the report took every name that
begins with ``u_tile_``; it now takes the tiles by exact name and counts those
buffers with the top's cells.

.. list-table::
   :header-rows: 1

   * - Instance
     - VDD, top grid
     - VSS, top grid
     - Worst total with the tile's 0.30%
   * - u_tile_0 to u_tile_7
     - 0.40% to 0.68%
     - 0.40% to 0.59%
     - 0.97% (``u_tile_4``, VDD)
   * - top cells and SRAMs
     - 0.99%
     - 1.21%
     - 1.21%

All are within the limits and are estimates. Signals now fill 12.3% of the M5
tracks, 8.1% of M6 and 21.5% of M7 on average.

The QoS map under the sign-off's charge
---------------------------------------

With limits that give the SRAMs only positive offsets, the sign-off run's own
power and drop checks ran for the first time. On ``top-eco-16``
(``top-signoff-15``) power passed at 126.8 mW, with the microcode store at
6.00 mW, the label map at 3.99 mW and the QoS map at its placeholder 3.48 mW.
The drop failed at the QoS map:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 708 s
           fail drop/VDD: 1.8971 % (at most 1.6), 12 mV at u_map_server.u_qos_ram.u_macro (25.973, 502.32)
           fail drop/VSS: 1.9597 % (at most 1.6), 12.3 mV at u_map_server.u_qos_ram.u_macro (25.973, 501.936)

The check feeds each SRAM's current into its M4 rails at the middle of the
macro. We read the branch currents of ``ir/VDD.current.csv`` and
``ir/VSS.current.csv`` around the macro. The cells beside it read 6.3 mV
(VDD) and 7.3 mV (VSS), so about 5 to 6 mV built up between the macro's rails
and M7. There, 5.5 mA of each net ran along the rails to the nearest M5 strap,
up through 7 VDD and 14 VSS two-cut M5 to M6 vias onto the single M6 strap of
each net that crosses the 6 um tall macro, and along M6 for up to 3 um to the
top's M7 straps. The largest single currents were 1.2 mA through one M6 to
M7 array and 0.65 mA through one M5 to M6 via.

The fix gives the QoS map straps of its own on M5, M6 and M7, halfway between
the top's, with M7 landing on the M8 straps over the macro (grid plan, SRAMs).
Three trials led to it:

.. list-table::
   :header-rows: 1

   * - Run
     - QoS map straps
     - Inserted
     - Result
   * - ``top-grid-1``
     - M5 and M6
     - in the floorplan
     - placement moved, route -156.3 ps, first setup round -12.3 ns total
   * - ``top-grid-2``
     - M5, M6 and M7
     - in the floorplan
     - placement moved, route -125.0 ps
   * - ``top-grid-3``
     - M5 and M6
     - at routing
     - route -95.6 ps, first setup round -4.2 ns total
   * - ``top-grid-4``
     - M5, M6 and M7
     - at routing
     - route -38.2 ps, all five ECO rounds close as before, 0 router
       violations

On ``top-grid-4`` (``top-signoff-16``) both rails pass:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 898 s
           drop/VDD: 1.5435 % (at most 1.6), 9.72 mV at u_map_server.u_qos_ram.u_macro (25.973, 502.32)
           drop/VSS: 1.4987 % (at most 1.6), 9.44 mV at u_map_server.u_qos_ram.u_macro (25.973, 501.936)

.. list-table::
   :header-rows: 1

   * - At the QoS map
     - ``top-signoff-15``
     - ``top-signoff-16``
   * - VDD
     - 12.0 mV (1.90%)
     - 9.72 mV (1.54%)
   * - VSS
     - 12.3 mV (1.96%)
     - 9.44 mV (1.50%)
   * - beside the macro, VDD and VSS
     - 6.3 and 7.3 mV
     - 6.0 and 6.6 mV

Both figures are estimates. The check charges the QoS map about 2.5 mW more
than the specified 1 mW, which it cannot take off the placeholder's power.
