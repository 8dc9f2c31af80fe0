Top setup closure, first round
==============================

The layout of ``top-eco-1`` missed setup at SS by 220 ps (sign-off,
``top-signoff-3``). We read the failing paths of that database with the
router's own extraction, grouped by start and end:

.. code-block:: text

   491  u_core_reset_sync second stage -> u_collector.hdr_out_data
   440  u_dispatch.tile_data    -> u_tile_7/hdr_in_data
   393  u_dispatch.tile_data and tile_program -> u_tile_0
   245  u_dispatch -> u_tile_6 and u_tile_1
    28  u_tile_0 -> u_map_server request registers, map data -> u_tile_0 and u_tile_1

Four causes stood out.

Hold cells on setup paths
-------------------------

The worst map request path (``u_tile_0/qmap_addr`` to the QoS request
register) ran through eight hold cells, 190 ps of its 220 ps miss, yet the
same endpoint met hold at FF by 158 ps in both modes. The hold repair pads
ends that meet the margin narrowly. A trial from the placed tree of
``top-route-12`` on global routes, with nothing else changed, gave:

.. list-table::
   :header-rows: 1

   * - Hold repair at 0 ps margin
     - hold cells
     - hold WNS at FF (ps)
   * - with padding (the flow until now)
     - 4,024
     - +12.4
   * - only the ends that miss
     - 935
     - +1.0

Every hold repair of the top (tree, shift mode, global routes, both ECO
rounds) now mends only the ends that miss its margin. The margin on global
routes went from 0 to 3 ps to make up for the padding that is gone.

Reset through the collector chains
----------------------------------

Each collector bit was built as two chains of gates, one per tile, whose
enables were the tile's valid AND the inverted core reset. The reset thus ran
from the synchronizer in the west spine to the top of the east spine and then
down the chain, 612 um of wire for 9 um between the two registers. The chains
now take the valids alone, and the gate that joins the two chains ahead of the
output register applies the reset (an OR-AND in place of the OR). The function
is the same, since every term of the OR carried the same reset.

Repair that stopped early
-------------------------

The repair on global routes ended with notes that the die had 17 times the
cells' area free, that further steps gained less than they cost, and that the
target looked out of reach, so it took fewer steps. The broadcast to the far
tiles then ran through inverters of size 2 to 4 with 150 to 200 ps slews. The
top now prices a percent of the period at 20% of cell area and lets the repair
go on with the ends within reach.

Tile clock pins
---------------

The tree left the tiles' clock pins 57 ps apart (own check, ``top-eco-1``).
After the tree each tile whose registers would be clocked more than 8 ps ahead
of the top's registers now gets buffers in front of its clock pin::

   tile clock pins: target 325.8 ps, the tiles' own insertion 181.5 ps
   u_tile_1/clk: 271.0 ps, 2 buffers, now 326.0 ps
   u_tile_4/clk: 285.0 ps, 2 buffers, now 340.2 ps

Setup on extracted wires
------------------------

The route stage's repair on global routes reached -61.7 ps, but the extracted
layout read -153.9 ps: the long nets along the column came out slower than
their global routes. A functional ECO round now repairs setup and hold on the
extracted wires and routes the touched nets again. Three ways were tried on
``top-route-13``:

- a plain round of slew, setup and hold repair (``top-eco-2``) reached
  -83.6 ps with TNS -4,125 ps;
- the router's own loop of repair, routing and extraction (``top-eco-3``)
  ended at -152.0 ps after 10 minutes and was not kept;
- the plain round with skew between the tiles first (``top-eco-4``) reached
  -51.8 ps with TNS -1,047 ps.

The skew step reads, for each tile, the worst setup slack of the paths into
the tile and out of it, both timed against its one clock pin. Where one side
misses and lies more than 28 ps below the other, one delay buffer (about
28 ps) comes out of the tile's clock path or goes in::

   u_tile_0: worst setup 3.6 ps in, -151.6 ps out, clock earlier
   u_tile_7: worst setup -127.1 ps in, 4.5 ps out, clock later

The shift-mode round that followed ``top-eco-4`` took the layout back to
-102.4 ps: its slew repair, which knows nothing of functional setup, put a
BUFx2 with 173 ps of slew on the broadcast to ``u_tile_7``. The rounds now
run the other way round, shift mode first (``top-eco-5``) and the functional
round last (``top-eco-6``), whose setup repair takes out no buffer so that the
shift-mode hold cells stay.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (flow, router's extraction)
     - top-route-12 / top-eco-1
     - top-route-13 / top-eco-6
   * - setup WNS at SS after routing (ps)
     - -209.8
     - -153.9
   * - setup TNS after routing (ps)
     - -98,589
     - -6,769
   * - setup WNS and TNS of the final layout (ps)
     - -213.3 and -100,473
     - -45.1 and -1,146
   * - hold WNS at FF, functional (ps)
     - +19.8
     - +4.7
   * - router violations
     - 55
     - 35
   * - cells
     - 42,353
     - 32,097 routed

The placement (``top-place-5``) read +89.4 ps on estimates and the tree
(``top-cts-5``) +69.3 ps with hold at +5.6 ps.

What is left
------------

On ``top-eco-6`` (flow, router's extraction) 70 endpoints miss in four groups:

- 47 collector bits, most from ``u_tile_0`` (up to -45.1 ps): the tile's valid
  fans out to 527 chain gates (190 ps of buffers) before its data climbs
  three tiles to the join gate;
- 20 bits of the broadcast to ``u_tile_7`` (up to -38.5 ps), whose clock the
  skew step already moved one buffer later;
- two program bits to ``u_tile_0`` (-25.2 ps), whose clock the skew step moved
  earlier;
- the reset into ``u_dispatch.input_valid`` (-17.7 ps), behind hold cells that
  shift mode put on the shared part of the reset path, where the reset pin
  and the synchronizer meet in the test-mode bypass.

The skew step moves a tile by one buffer at most, to keep the tiles near the
top's registers. A trial of a second functional round on ``top-eco-6``
(``top-eco-7``, not yet in the flow) moved ``u_tile_1`` and ``u_tile_6`` one
more buffer earlier and reached -27.6 ps with TNS -566 ps on the router's
extraction, so the rounds still converge. The collector and broadcast paths of
the end tiles need about 30 ps more from their buffering or placement.

The 31 M5 spacing violations along the south pins of ``u_tile_1`` stay. The
channel's M5 straps end 0.17 um below that tile, where the rows stop, and the
wires into the tile's pins pass their ends. Under the other tiles the straps
end over 1 um below the edge.

Second round
============

The second round took the top from ``top-signoff-4`` (setup -53.2 ps at 71
endpoints, 31 router violations, flat hold -5.7 ps) to the final layout. The
tile came first, since the top reads its views.

Tile shift budgets
------------------

About 3,000 hold buffers per tile padded functional inputs to the shift mode's
0 ps. Shift mode never samples a D pin, and every port but ``scan_in`` and
``scan_out`` meets a register of the top, so those ports now keep the
functional 40 ps in shift mode too, in the tile's constraints, its repair and
its sign-off configuration. The chain ends keep 15 ps of hold margin, for
flat timing's later mean clock arrival (below).

.. list-table::
   :header-rows: 1

   * - Tile figure
     - ``tile-signoff-7``
     - ``tile-signoff-8``
   * - placed cells
     - 30,588
     - 28,595
   * - cell area (um2)
     - 4,800.0
     - 4,665.0
   * - power over the whole workload run (mW)
     - 5.98
     - 5.57
   * - static drop (% of 0.63 V)
     - 0.30
     - 0.30
   * - setup and hold slack (ps)
     - +9.0, +5.7
     - +18.2, +4.4

``tile-signoff-9`` then recorded the tile with its own testbench and the power
taken over the workload's window of full issue: 9.13 mW and 0.35%, and OPEN on
the mutant check alone (25 of 30).

Grid at the tile edges
----------------------

The channel straps ended wherever their pitch fell, 0.17 to 1.6 um below the
tiles, and the wires into the south pins of ``u_tile_1`` passed the nearest
ends (31 M5 spacing violations). The tiles' grid now carries a halo of four
rows, so every M5 strap ends 1.06 um or more from each tile edge. The first
route with it (``top-route-14``) and every layout after it had no router
violation.

Pipelined RTL, withdrawn
------------------------

Registers per half of the column on the broadcast and the collector, and a
reset register in the dispatcher, were built at the RTL, with the
specification and benches, and placed twice. Placed freely, the stages drifted
to mid-height and the route ended with 27,071 violations (``top-route-15``).
Held between the middle tiles of each half, they met +148.7 ps at placement
(``top-place-6``) but asked for up to 658% of the tracks in the 20 um east
spine beside the collector halves (``top-route-16``, stopped). The RTL freeze
notes keep the record. The frozen RTL stays, and the column's paths close by
the ECO rounds.

ECO rounds
----------

The functional round now runs twice, the second on the first one's extracted
wires. Two findings of sign-off and flat timing added steps to the last
rounds:

- Sign-off read a leaf of the scan enable tree at 0.36 ns against the 0.32 ns
  slew limit (``top-signoff-6``). Case analysis hid it from the flow's repair,
  and a slew margin alone did nothing for it. The last functional round repairs
  slew with ``scan_en`` free and a 15% margin, after the setup repair. Put
  ahead of the setup repair, the margin took the round from +18.8 to -54.0 ps
  (``top-eco-9``), because repair then took another course (3,304 buffers
  against 1,426).
- Flat timing counts the output budgets from the whole array's mean clock
  arrival, 8.8 ps after the top's own at FF. The collector's outputs missed
  hold by 6.0 ps at 117 ports in functional mode, and the AXI outputs by 5.1 ps
  at 12 ports in shift mode. The last functional round and a fourth round under
  the shift constraints give the output ports a hold margin of 12 ps, with
  every other endpoint set aside. Hold repair at 3 ps comes last.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps, flow extraction)
     - Hold WNS (ps)
     - Router violations
   * - ``top-route-14`` (route)
     - -119.5
     - -0.7
     - 0
   * - after the shift round
     - (not timed for setup)
     - 3.2
     - 0
   * - after the first functional round
     - -27.5
     - 3.0
     - 0
   * - ``top-eco-8``, after the second functional round
     - +18.8
     - 3.2
     - 0
   * - ``top-eco-11``, with the slew and output hold steps
     - +6.8
     - 3.4
     - 0
   * - ``top-eco-12``, clock moves held within 38 ps (trial)
     - -31.8
     - 2.9
     - 0
   * - ``top-route-18`` (route, grid halo at south and north edges only)
     - -63.6
     - 0.1
     - 0
   * - ``top-eco-13``, final: four rounds with both guards
     - +2.5
     - 3.4
     - 0

Two more findings shaped the last runs:

- The ECO's clock moves add up over two functional rounds. On ``top-eco-11``
  ``u_tile_7`` stood +66.8 ps from the mean of the top's registers, against
  the 42 ps to which both levels' port budgets hold the tiles, and ``make
  targets`` failed. A move is now made only where the tile stays within 38 ps
  after it. On the old grid that alone left -31.8 ps (``top-eco-12``).
- The halo at the tiles' west and east edges took the top's straps from the
  cells beside the column, where the clock root and the broadcast's repair
  buffers stand in the gap by the SRAM stack: the per-instance report read
  1.83% on VSS (``top-ir-5``). The halo now holds at the south and north
  edges only, where the pins are, and the same flow reached +2.5 ps on that
  grid (``top-eco-13``), with the drop at 1.54%.

Clock leaves
------------

The whole sign-off run of ``top-eco-13`` (``top-signoff-9``) failed its clock
slew check at TT: 72.4 ps against 60 ps at 11 of 2,901 clock pins, all on the
leaf ``clknet_leaf_69_clk``. That leaf drives the clock pins of two SRAMs (the
microcode store and the QoS map, 25 fF each) beside ten flip-flops of the
memory engine's wait counter and one of the map server, 57 fF in all. The first
ECO round's leaf check had found it at 193 ps at SS and taken it one step up,
from BUFx4 to BUFx8, which left 105.5 ps at SS; the check took no second step.

- Taking every step in the first round (``top-eco-14``, a BUFx16f, 62.2 ps at
  SS) moved the functional rounds' result: the second functional round ended
  at -2.9 ps at four collector endpoints behind ``u_tile_0``'s valid.
- A third functional round on those extracted wires (``top-eco-15``) moved the
  miss to ``u_tile_0/prog_data[153]`` at -2.1 ps instead of closing it: each
  round's reroute shifts some 50 endpoints by a few ps.
- The first round keeps its one step, so rounds one to four give the layout of
  ``top-eco-13`` again, byte for byte in the DEF. A fifth round, under the
  shift constraints, resizes every leaf still over 55 ps at SS until it meets
  or has the strongest buffer, and repairs hold on the paths that its sinks
  launch, with every other path set aside. Checked first on ``top-eco-13``
  with sign-off's parasitics, the BUFx16f left functional setup and hold as
  they were and moved one scan path (``qos_return_load`` to
  ``tile_program[238]/SI``) from +1.0 to -5.1 ps at FF. In the round the leaf
  went to BUFx16f (62.2 ps at SS), 10 hold buffers went on three endpoints and
  19 nets were routed again (``top-eco-16``).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps, flow extraction)
     - Hold WNS (ps)
     - Router violations
   * - ``top-eco-14``, every leaf step in the first round (trial)
     - -2.9
     - 3.2
     - 0
   * - ``top-eco-15``, a third functional round (trial)
     - -2.1
     - 3.2
     - 0
   * - ``top-eco-16``, final: the fifth round on the clock leaves
     - +2.5
     - 3.4 (shift), 3.5 (functional)
     - 0

On ``top-eco-16`` the top registers' clock skew at SS fell from 51.1 to 36.0 ps
and the tiles stand from -27.9 to +14.2 ps of the top registers' mean (``make
targets``).

Hold against sign-off
---------------------

With the QoS map's straps inserted at routing (``top-eco-17``), the top's
whole sign-off run failed hold at FF by 1.6 ps in both modes
(``top-signoff-17``), at ten dispatch register bits:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 558 s
           fail hold/func/FF: -0.001628 ns (at least 0), u_dispatch.delay_data[192]$_DFF_P_/QN to u_dispatch.tile_data[192]$_DFF_P_/D; 10 of 9835 endpoints miss, by 0.006414 ns in all

The path launches from the delay register under ``u_delay_gate`` and is
captured by the dispatch register under ``u_dispatch_gate``, whose clock arrives
55 ps later. This flow read it at +3.8 ps, so sign-off reads such paths 5.4 ps
worse than our 3 ps hold margin allows for. A last round now repairs hold on the
data pins of the top's own registers with an 8 ps margin, under the functional
constraints. Two trials came first:

- Under the shift constraints on every endpoint, the repair took some 2,600
  buffers, most of them on scan chain links (``top-hold-1``).
- Under the shift constraints on register data pins only, it took 1,887 (6 ps)
  and 2,186 (8 ps) buffers, and sign-off's timing then missed functional setup
  at SS by 25.4 and 30.2 ps at the collector (``top-hold-2``), since the shift
  constraints do not time those paths the same way.

Under the functional constraints the repair keeps setup's own slack. It put in
2,316 hold buffers, and the round ended with setup +3.2 ps and no router
violation (``top-eco-18``). Sign-off then met hold by +1.7 ps at FF and setup by +2.5 ps at SS (``top-signoff-18``).
