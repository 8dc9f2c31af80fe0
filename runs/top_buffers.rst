Top placement: where the 33,000 buffers went
=============================================

The committed placement of ``hed_top`` (run ``top-place-1``) took the 8,690
synthesized cells to 41,946, of which 36,229 were buffers and inverters. We put
each buffer down to the first cell ahead of its chain. Two structures took
almost all of them:

.. list-table::
   :header-rows: 1

   * - Source of the chain
     - Buffers, top-place-1
   * - dispatch register to the tiles (``u_dispatch.tile_data``, ``tile_program``)
     - 14,682
   * - tile outputs to the collector (``u_tile_*`` pins)
     - 14,133
   * - everything else (ports, maps, AXI, synthesis inverters)
     - 7,414

A broadcast net had 16 to 19 buffers on its way from mid-height to the eight
tiles, one every 45 to 86 um, and a tile output had up to six on its way to a
collector gate near the output register. The placement log shows where they came
from::

   [INFO GPL-0107] Timing-driven: repair_design delta area: 2869.665 um^2 (+175.15%)
   [INFO RSZ-0037] Found 4466 long wires.

Cause
-----

There were three causes, and they added up.

- The router's repair also buffers nets against crosstalk from their neighbours:
  long nets, and nets into or over hardened blocks. No limit asks for that. It
  cut every net along the column into pieces of about 86 um, whatever wire
  resistance the estimate was given and whichever buffer it was allowed. With
  only larger buffers, or M7 in the estimate, or the long nets restricted to
  M4 to M7, the count stayed between 30,000 and 36,000.
- The estimate priced every wire at the platform's average of 32 ohm/um. The
  long vertical runs belong on M7, which has 12.5 ohm/um.
- Synthesis built each bit of the collector as a balanced AND-OR tree over all
  eight tiles. Each gate combines tiles that are up to 430 um apart, so the
  placer put every gate near the output register at mid-height, and all 4,096
  tile outputs ran half the column. The same structure later left 3,484 nets to
  cross the east spine between tiles 3 and 4, where global routing counted
  1,999 tracks.

Fix
---

- The crosstalk cure is turned off in the router's placement hook. The slew,
  capacitance and timing repairs stay.
- Estimates take M4 across and M7 along the column. Nets whose pins span more
  than 100 um along the column are kept to M4 to M7 from the first placement on,
  and again after repair, so that the pieces into the tiles' pins get every
  layer back.
- Before placement the collector is rebuilt as the plan draws it: for each bit,
  one chain from tile 0 up to tile 3 and one from tile 7 down to tile 4, an
  AND or AO21 gate beside each tile, and one OR gate ahead of the register. The
  2,118 gates of the old trees are swept.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells
     - Buffers
     - Broadcast
     - Collector
     - WNS (ps)
   * - top-place-1
     - committed
     - 41,946
     - 36,229
     - 14,682
     - 14,133
     - -4.0
   * - top-place-2
     - crosstalk cure off, M4 and M7 estimate, long nets on M4 to M7
     - 20,786
     - 15,025
     - 6,434
     - 3,981
     - +55.8
   * - top-place-3
     - and collector chains
     - 19,347
     - 11,790
     - 6,700
     - 301
     - +110.1
   * - top-place-4
     - and the floorplan, congestion and constraint changes of the routing record
     - 19,968
     - 11,751
     - 6,604
     - 374
     - +84.7

The buffer counts include the 2,945 inverters that synthesis puts behind the
QN-only scan flip-flops and the 1,228 port buffers. The broadcast now takes
about nine buffers a bit for 860 um of column, close to the 6,000 repeaters that
the plan counts for it.

Not checked
-----------

The chains change the collector's gates but not its function. The placement
stage does not prove that, and neither does the flow's own equivalence job,
which covers the tile. The sign-off run's equivalence check covers the final
netlist.
