Top clock tree and routing
==========================

The top's tree serves 2,901 registers, 14 clock gates and the eight tile clock
pins. The routed tile views give each clock pin an insertion delay of 166 to
258 ps at SS, so the tree delivers the clock to the tile pins about 220 ps
before the top's registers, and the tiles' own registers then take it with the
top's. The final tree (run ``top-cts-4``) reads::

   [INFO CTS-0901]  Latency 283.7 - 509.9 ps, skew 226.2 ps, largest slew at a register 32.1 ps, wire 9853 um
   [WARNING CTS-0928] By the timer the registers of clk lie 106.7 ps apart, over all ways and edges, derates included.

The 226 ps of skew is the early tile pins against the registers. The 107 ps
between registers is mostly the 5% derate on both sides of a 500 ps tree whose
branches part near the root, with little credit for the common path.

SRAM clocks
-----------

The SRAMs leave the clock before the tree and join the register tree after it.
Three ways of choosing the leaf were tried:

- The leaf whose driver stands nearest the SRAM's clock pin (``top-cts-1``)
  takes no account of when that leaf is clocked. With buffers alone for hold
  and a margin of 10 ps, hold repair stopped at its cap of 7,195 buffers with
  hold at -41.3 ps.
- The leaf that clocks most of the SRAM's source registers (``top-cts-2``) chose
  a leaf behind a clock gate, since the staging registers are gated. That would
  have clocked the SRAM only while the gate was open, so the flow now refuses
  any leaf that is not driven by buffers alone from the clock pin.
- The ungated leaf whose registers are clocked closest to the mean arrival at
  the source registers, with distance as the tie-break, is the one kept
  (``top-cts-3`` on)::

     u_dispatch.u_ucode_ram.u_macro/clk joins clknet_leaf_41_clk at 528.9 ps, 22.5 um away; its source registers average 527.6 ps

Hold
----

Hold is repaired at FF with a margin of 5 ps behind the tree and 0 ps on global
routes. The kit's delay cells (``HB1xp67`` to ``HB4xp67``), which the cell list
bars, are freed for hold repair alone. Each stands for several BUFx2, and the
hold cells at the tree fell from 7,138 (``top-cts-2``, buffers, stopped at the
repair's cap with hold at -76.0 ps) to 3,378 (``top-cts-3``, hold +6.3 ps).

In functional mode the scan chains' SI pins are never sampled, but their hold
checks stay. The chains run across clk, axi_clk and clock gates, so a link could
miss hold by up to 197 ps on global routes, and the repair put thousands of cells
on them. The functional constraints now set those pins false, with the reason,
and shift mode times the chains.

Congestion and pin access
-------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - What stopped it
     - Fix
   * - top-route-1
     - global route: 3,484 nets across the east spine by tiles 3 and 4, 1,999
       tracks
     - collector chains (see the placement record)
   * - top-route-2
     - global route: 2,079 nets out of the 11.7 um gap beside the SRAMs and tile 3,
       1,791 tracks; then 1,632 nets through the mouth of the channel under tile 4,
       1,194 tracks
     - SRAM stack moved west (gap 6.5 to 11.7 um); during global placement the gap
       is held to 40% and the channels to 20% of their rows
   * - top-route-3
     - detailed route: 11,225 macro pins without an access point (DRT-0073)
     - tiles on a 0.192 um step in y and 0.048 um in x, where the M4, M5 and M6
       tracks repeat; SRAM pin edge on the M4 and M5 track grid
   * - top-route-4
     - detailed route: 117 port pins without access, placed under M6 straps
     - the grid is built before the pins are placed
   * - top-route-5
     - detailed route stopped after one pass with 282,316 violations; global route
       had 1,319 gcell edges short, most beside the SRAMs
     - long nets may take M3 in routing as well (M3 to M7); the global route
       then passed without a short edge
   * - top-route-6
     - detailed route at 1,073 violations after 19 minutes, falling slowly
     - stopped to take the denser M8 and M9 straps (see the drop record) and the
       SI exception

Final route
-----------

``top-route-7`` started from ``top-cts-4`` (22,998 cells, setup +36.7 ps, hold
+9.6 ps on placement estimates). On global routes the timing fell apart: the
long nets now partly on M3 and around the crowded gap read much slower than the
M4 and M7 estimate of placement, and a clock net of 1.6 um to a tile pin read
151 ps, which made the tiles' pins late for hold. The repairs on global routes
added 16,613 cells::

   [INFO RSZ-0038] Inserted 5520 buffers in 5328 nets.
   [INFO RSZ-0040] Inserted 7183 buffers.
   [INFO RSZ-0032] Inserted 4451 hold buffers.
   [WARNING GRT-9012] 5% of the die asks for more than detailed routing can fill, up to 151% near (44.5, 427.5) um.
   [WARNING DRT-9910] 4788 violations are left after 17 rounds; this call does not close the route.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-cts-4
     - top-route-7
   * - cells
     - 22,998
     - 39,611
   * - buffers, inverters and hold cells
     - 15,156
     - 31,769
   * - setup WNS at SS (ps)
     - +36.7 (estimate)
     - -319.9 (extracted)
   * - setup TNS (ps)
     - 0
     - -218,057
   * - hold WNS (ps)
     - +9.6 (estimate)
     - +11.0 (extracted)
   * - router violations
     -
     - 4,788
   * - antenna violations
     -
     - 0

The violations lie at x 30 to 50 um and y 300 to 500 um: the gap between the
SRAM stack and tiles 3 and 4, and the mouth of the channel under tile 4. The
worst setup path is the broadcast to ``u_tile_7``, which carries five hold
buffers put in for the other tiles' pins and a trunk whose slews reach 145 ps.

A trial from the same tree (``top-route-8``) kept the clock nets on M4 to M7
and left hold alone on global routes. Setup repair then added 11,371 buffers
and global routing had 13,595 gcell edges short, so it was stopped.

Wider west spine
----------------

The violations of ``top-route-7`` lay in the 11.7 um gap between the SRAM stack
and tiles 2 to 4, where the input and dispatch registers, the SRAMs' hold cells
and the broadcast to the tiles' west pins all met. The west spine was widened
from 45 to 60 um, so the gap is 26.7 um and the die 160.0 um wide. Placement
and the tree then read +43.1 ps setup and +11.8 ps hold (23,131 cells), and the
global route had two short gcell edges::

   [WARNING GRT-9014] 2 gcell edges have more wires than free tracks. Detailed routing has to find their way.

Two trials changed one thing each from that run (``top-route-9``):

- ``top-route-10`` left out the hold repair on global routes. It saved 3,560
  hold cells and 14 ps of setup, but hold at FF came out at -17.2 ps.
- ``top-route-11`` kept the long nets on M4 to M7 in routing as in placement.
  The repair on global routes started from -272.0 ps against -226.0 ps with M3
  allowed, because the long nets took detours, so it was stopped.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-7 (45 um)
     - top-route-9 (60 um)
     - top-route-10 (no hold repair on global routes)
   * - setup WNS at SS (ps)
     - -319.9
     - -198.5
     - -184.7
   * - setup TNS (ps)
     - -218,057
     - -74,320
     - -62,512
   * - hold WNS at FF (ps)
     - +11.0
     - +18.4
     - -17.2
   * - router violations
     - 4,788
     - 94
     - 52
   * - cells
     - 39,611
     - 37,592
     - 34,032

The worst paths of ``top-route-9`` were the broadcast to ``u_tile_7`` and the
program to ``u_tile_0``. On the first, the register behind the dispatcher's
clock gate is clocked at 584 ps against 335 ps at the tile's clock pin, and six
hold cells put in on global routes for the nearer tiles sit on the trunk::

   u_dispatch.tile_data[6]$_DFF_P_/CLK  583.93
   hold42172/Y .. hold42177/Y           967.05 .. 1073.34
   u_tile_7/hdr_in_data[6]             1417.89   slack -198.54

Hold in shift mode
------------------

The sign-off run of ``top-route-7`` found 156 hold misses at SS in shift mode
(-89.0 ps at the AXI reset's first synchronizer stage), on the chains and on
paths from the reset and scan pins, because the flow repaired hold with the
functional constraints alone. A session after the tree now reads the shift
constraints and repairs hold at FF: 293 endpoints took 688 hold cells, and the
worst shift-mode hold on placement estimates came to +7.3 ps.

Final route and ECO
-------------------

``top-route-12`` is the committed flow with the 60 um spine and the shift-mode
hold session (41,581 cells, setup -209.8 ps, hold +9.4 ps, 99 router
violations). Its sign-off checks left slew over 320 ps at 45 pins (worst 605 ps
at a hold cell driving a long wire), a clock leaf whose six sinks saw 70.7 ps
of slew at TT, and six shift-mode chain links 8.1 ps short of hold at FF.

A scripted ECO on the routed database (``flow/top/eco.tcl``, run ``top-eco-1``)
reads the routed parasitics under the shift constraints, repairs slew and load,
gives each clock leaf whose sinks see more than 55 ps at SS a buffer about twice
as strong, repairs hold, and routes the 1,578 touched nets again::

   [INFO RSZ-0034] Found 44 slew violations.
   [INFO RSZ-0032] Inserted 763 hold buffers.
   ECO: 1578 nets to route again
   [WARNING DRT-9910] 55 violations are left after 11 rounds; this layout does not close.

Timed again with the functional constraints, on the router's own extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-12
     - top-eco-1
   * - setup WNS at SS (ps)
     - -209.8
     - -213.3
   * - setup TNS (ps)
     - -98,589
     - -100,473
   * - hold WNS at FF, functional (ps)
     - +9.4
     - +19.8
   * - hold WNS at FF, shift (ps)
     - not timed by the flow
     - +9.7
   * - slew and load violators
     - 45 and 4 at SS
     - none
   * - router violations
     - 99
     - 55

Of the 763 hold cells, 283 went to the D pins of the dispatcher's registers,
which shift mode times with their inputs changing at the mean clock arrival.
They cost 3.5 ps of functional setup.

What is open
------------

- Setup on the long paths between the top and the tiles: on ``top-eco-1`` the
  map requests from ``u_tile_0``, the program and header broadcast and the
  collector miss by up to 220 ps at SS. The registers behind the dispatcher's
  clock gate are clocked about 250 ps after the tiles' clock pins, and the
  repeater chains along the column run at 60 to 80 ps a stage.
- The router's 55 violations after the ECO: 31 along the south pin edge of
  ``u_tile_1`` and 19 in the east spine beside the collector's output register.
- The tiles' clock pins are reached early: ``u_tile_1`` and ``u_tile_2`` lie
  57.0 and 52.5 ps ahead of the top's registers (own check).

The round that followed, with its diagnosis and figures, is recorded in Top
setup closure, first round.
