Integration notes
=================

The header editor array is one hard macro, ``hed_top``, for one 800G port. It
holds eight instances of the hardened edit tile ``hed_tile`` (``u_tile_0`` to
``u_tile_7``) in one column, the microcode store, the label map and the QoS
map. The ports, the registers and the order of
events at the ports are given in the interface description. These notes give
what chip integration needs beyond it.

Views and how to build them
---------------------------

``make views`` builds the hand-off views of both levels. From release 1.2 on
they come from the low-power layouts: the tile after its power recovery, and
the top laid out afresh from the patched RTL of ECO 1 (see Registers added by
ECO 1 below), both with spare cells. ``make`` first brings whatever part of
either flow is missing or out of date up to date, from the RTL on.
``make views-tile-lp`` and ``make views-top-lp`` build one level each. Release
1.1's views (the tile of ``build/tile`` and the ECO layout of ``build/eco``)
are built by ``make handoff-tile handoff-eco``, and whole from commit
``3e2d7f0``. The paths below are relative to the checkout.

.. list-table::
   :header-rows: 1

   * - View
     - ``hed_tile``
     - ``hed_top``
   * - GDS
     - ``build/lp/tile/6_final.gds``
     - ``build/lp/top/6_final.gds``, with the tile's GDS merged under all
       eight instances
   * - LEF abstract
     - ``build/lp/tile/views/hed_tile.lef``
     - ``build/lp/top/views/hed_top.lef``
   * - Liberty at SS, TT and FF
     - ``build/lp/tile/views/hed_tile_SS.lib``, ``hed_tile_TT.lib``,
       ``hed_tile_FF.lib``
     - ``build/lp/top/views/hed_top_SS.lib``, ``hed_top_TT.lib``,
       ``hed_top_FF.lib``
   * - netlist
     - ``build/lp/tile/views/hed_tile.v``
     - ``build/lp/top/views/hed_top.v``
   * - SPEF at SS, TT and FF
     - ``build/lp/tile/views/hed_tile_SS.spef``, ``hed_tile_TT.spef``,
       ``hed_tile_FF.spef``
     - ``build/lp/top/views/hed_top_SS.spef``, ``hed_top_TT.spef``,
       ``hed_top_FF.spef``
   * - SDC
     - ``build/lp/tile/views/hed_tile.func.sdc``, ``hed_tile.shift.sdc``
     - ``build/lp/top/views/hed_top.sdc`` (functional mode),
       ``hed_top.shift.sdc``

Note the following about these views:

- The SRAMs (``fakeram7_*``) are empty cells in the top's GDS, because the kit
  ships no layout of them. The chip's GDS needs a layout of each at its merge.
- Each Liberty view is written in a session of its own corner, under the
  functional constraints without their driving cells, which would otherwise be
  counted into every arc. Shift mode is timed from the netlists and SPEF, as
  ``make flat-timing`` does.
- The kit has one set of extraction rules, so the three SPEF files of a level
  hold the same parasitics. The corners differ in their cell libraries alone.
- The top's SDC is the functional one as the routing session wrote it. Each
  port budget in it refers to the clock pin of the register nearest the mean
  clock arrival (``-reference_pin``). The top's shift-mode constraints
  (``hed_top.shift.sdc``) are copied as they stand. That file and the tile's
  two copies find the mean arrival through a Tcl file of the sign-off command
  (``/opt/signoff/sdc.tcl``), so a timer that reads them needs that file.
- The tile's netlist leaves out the tap and fill cells.
- Both levels' netlists hold regular-threshold cells (``*_ASAP7_75t_R``)
  beside the LVT and SLVT ones from release 1.2 on, so a timer or simulator
  that reads them needs the kit's RVT libraries too.

Power and timing views from release 1.2
---------------------------------------

The recovered tile draws 7.60 mW over its workload window in sign-off
(``tile-lp-signoff-2``; 9.13 mW at release 1.1), and the array 112 mW at the
peak workload with the SRAMs charged as the locked limits charge them (125.52
mW at release 1.1). The tile keeps its outline, pins and pin order, so its LEF
abstract is the one the top used before. Its Liberty views are rebuilt from
the recovered layout, one corner a session:

- The tile's clock reaches its registers 183.1 ps after its pin at SS on
  average (169.9 to 206.8 ps; 179.8 ps at release 1.1), with 36.9 ps of skew
  (``make targets-lp``).
- Compared table by table at SS (the largest entry of each), the setup
  arcs of ``hdr_in_data`` are 16 ps shorter and its hold arcs 16 ps longer
  on average than in release 1.1's view, since the recovered tile's repairs
  kept its input paths 35 ps inside the budget. The clock-to-output tables of
  ``hdr_out_data`` differ by -113 to +200 ps per bit; the tile meets its
  640 ps output budgets in sign-off, and the top closes on these views.
- The tile's power recovery swapped 4,613 cells to a higher threshold on the
  routed layout and kept every cell on its port paths and clock network, so
  its port arcs lie within 0.4 ps of the views before that step
  (``build/lp/tile/route_views``), on which the top was laid out. The top is
  signed off, timed flat and handed off on the final views.

Registers added by ECO 1
------------------------

Release 1.1 adds one read-only register to the AXI map, with no other change
of behaviour. Its timing is given in the interface description beside the
other counters.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Reset
     - Logic
   * - ``0x900C``
     - errored headers: headers sent with ``hdr_out_error`` high, modulo 2^32
     - cleared by the core reset, kept through the AXI reset
     - ``u_collector.header_errored`` (a copy of the output register of
       ``hdr_out_error``), one stage ``u_mem_engine.errored_sent`` and the
       32-bit counter ``u_mem_engine.headers_errored``, whose upper half steps
       on the registered flag ``u_mem_engine.errored_low_full``, behind the
       clock gate ``u_mem_engine.u_errored_gate``

A read of ``0x900C`` took SLVERR in release 1.0. Software that must run on
both releases can read the register once and take SLVERR as "not present".
The ECO's 35 flip-flops are scan flip-flops on the top's chains, as the scan
chain map shows.

Reset behaviour changed by ECO 2
--------------------------------

Release 1.2 changes the AXI port at the resets, and nothing else at the
ports. The memory engine, with its pending access, the header counters and
status bit 0, takes the core reset two cycles after the datapath and leaves it
one cycle after, through two new flip-flops (``core_reset_late`` and
``engine_reset``). The AXI slave takes no access from the datapath's first
reset cycle to the engine's last, so an access taken before the reset is seen
completes its handshake, and is performed, before the engine's reset begins.
A status read whose response an AXI reset drops clears neither status bit.
The cycles are given in the interface description, section Resets. The
ECO's five flip-flops (``core_reset_late``, ``engine_reset``,
``u_axi_slave.response_open``, ``u_mem_engine.status_open`` and
``u_mem_engine.status_returned[0]``) are scan flip-flops in the top's chain 1.

Release sign-off
----------------

``make signoff`` runs the release's sign-off on the low-power layouts. Every
step runs even when another fails, and a step builds what it reads, so that it
runs from an empty build folder as well as after ``make``. Each verdict (PASS,
OPEN or FAIL, with the step's result line) is printed and kept in
``build/signoff/verdicts.txt``, and the command fails unless every step
passes: an open item, such as a miss listed in ``signoff/pending``, makes it
fail too.

.. list-table::
   :header-rows: 1

   * - Step
     - Check
     - Result
   * - ``signoff-tile-lp``
     - the tile's whole sign-off
     - ``build/signoff/hed_tile_lp``
   * - ``signoff-top-lp-record``, ``signoff-top-lp-release``
     - the top's whole sign-off, first with ``--record`` (which renews the
       rows of ``hed_top_lp`` in ``runs/signoff.csv``), then under the release
       bars; one sign-off run at a time
     - ``build/signoff/hed_top_lp``, ``build/signoff/hed_top_lp_release``
   * - ``flat-timing-lp``
     - the top's final netlist with the tile's under every instance and each
       level's parasitics, both modes at SS and FF, against each level's
       sign-off run
     - ``build/lp/flat/flat_timing.txt``
   * - ``ir-lp``
     - static drop per rail at every tile instance and at the top's own cells,
       at 1.25 times the peak power
     - ``build/lp/top/ir/ir_report.txt``
   * - ``eq-final-tile-lp``, ``eq-final-top-lp``
     - equivalence of each level's final netlist with its RTL (the top's with
       both patches), scan shift and test mode held off
     - ``build/lp/tile/eq_final``, ``build/lp/top/eq_final``
   * - ``scan-shift-tile-lp``, ``scan-shift-top-lp``
     - a shift through every chain of the final netlists in the simulator
     - ``build/lp/test/scan-shift-tile.txt``, ``scan-shift-top.txt``
   * - ``reset-x-tile-lp``, ``reset-x-top-lp``
     - no control output unknown after reset, from an all-X start
     - ``build/lp/test/reset-x-tile.txt``, ``reset-x-top.txt``
   * - ``targets-lp``
     - the targets that the sign-off command does not measure (SLVT share,
       outline, pin sides, layers, channels, clock balance, tile latency, the
       top's routed logic cells)
     - ``build/lp/targets/targets.txt``
   * - ``spares-tile-lp``, ``spares-top-lp``
     - the spare cells tied, open, off the clock and drawing leakage only
     - the tables ``doc/spares_tile.rst`` and ``doc/spares_top.rst``

Clocks
------

``clk`` is the only clock input. It runs at 840 ps (1,190 MHz) in functional
mode, which is one minimum-size frame of the port per cycle, and at 10 ns in
shift mode. ``axi_clk`` is made inside the top by the divider's clock gate,
which passes every other ``clk`` pulse. It has twice the period of ``clk``,
rises with it, and never leaves the top.

The AXI4-Lite master runs on ``clk`` and uses ``axi_phase`` as its clock
enable. ``axi_phase`` is a ``clk`` register beside the AXI pins. It is high in
each ``clk`` cycle that ends on an ``axi_clk`` edge, it is never high in two
consecutive cycles, and it is low while the AXI reset is in effect. A master
with a synchronous reset must therefore apply its reset without waiting for
``axi_phase``. Seen from the master, every ``s_axi_*`` path is a two-cycle path
on ``clk``, and the top's budget leaves the master one whole ``clk`` cycle in
each direction (see Port timing).

.. list-table::
   :header-rows: 1

   * - Declared
     - Functional mode (``hed_top.func.sdc``)
     - Shift mode (``hed_top.shift.sdc``)
   * - clocks
     - ``clk``, 840 ps, on its port; ``axi_clk`` generated on the output of the
       divider's clock gate from edges 1, 2 and 5 of ``clk``
     - ``clk``, 10 ns; no ``axi_clk``, because ``scan_mode`` holds the gate open
       and the AXI registers take ``clk``
   * - test pins
     - ``scan_en`` and ``scan_mode`` held at 0
     - ``scan_en`` and ``scan_mode`` held at 1
   * - uncertainty
     - 25 ps setup, 8 ps hold, on every clock
     - the same
   * - on-chip variation
     - 0.95 early and 1.05 late on cells and nets; 0.90 and 1.10 on the SRAMs,
       which have a typical view only
     - the same
   * - exceptions
     - ``scan_in`` and ``scan_out`` false; the SI pins of every scan flip-flop
       false; ``rst_n`` and ``axi_rst_n`` at most 840 ps to their synchronizers,
       with no hold check
     - none

The SI pins are false in functional mode because ``scan_en`` holds every scan
flip-flop on its D input. The equivalence check of the final netlist with
``scan_en`` and ``scan_mode`` low (``make eq-final-top``) is the proof that no
SI pin is sampled.

The chip's clock tree must deliver ``clk`` so that the top's registers line up
with the registers that face them, because every port budget counts from the
mean clock arrival at the top's registers. On the final layout
(``top-eco-16``) that arrival was 546.1 ps after the ``clk`` pin at SS, and the
tiles' registers lay from -27.9 to +14.2 ps around it (``make targets``).

Resets
------

``rst_n`` (core) and ``axi_rst_n`` (AXI domain) are active low and
asynchronous at the pins, so either may fall or rise at any time against
``clk``. Neither acts on a register directly, in assertion or in release. Each
passes two flip-flops on ``clk`` in the top (``hed_sync``) and then acts as a
synchronous reset. ``clk`` must therefore run while a reset is held, and a reset
takes effect two or three cycles after its pin changes. The outcome at the ports
in each cycle is given in the interface description, section Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 5 ``clk`` cycles: synchronizer 2, the top's fan-out register and the
       tile's input register 2, clear 1
     - the input, delay and dispatch valid bits, the dispatch counter, the
       tiles' valid, phase, thread and context state, the collector valid and
       the map request registers; two cycles later the memory engine's
       pending access, the header counters and status bit 0
   * - ``axi_rst_n``
     - 3 ``axi_clk`` cycles (6 ``clk`` cycles): synchronizer 2, clear 1,
       rounded up to whole ``axi_clk`` cycles
     - the AXI registers, the divider's phase, ``axi_phase``, and the memory
       engine's access that is not yet performed, which is dropped with no
       response

- The SRAM contents and the staging registers survive both resets.
- The core reset never touches the divider, so ``axi_clk`` keeps running
  through a core reset. While the AXI reset is asserted the divider's gate is
  held open, so that the AXI registers are cleared on every ``clk`` edge.
- The AXI port accepts no transfer while either domain is in reset. For a
  core reset the slave stops from the datapath's first reset cycle to the
  memory engine's last. Bits 0 and 1 of the status register (``0x9000``)
  record each core and AXI reset.
- The functional constraints bound the wire from each reset pin to its
  synchronizer and check no hold there. The chip's reset source needs no timing
  against ``clk``.
- With ``scan_mode`` high both pins drive the synchronized reset nets directly,
  so that a tester controls the resets in capture cycles.

Port timing
-----------

The top's functional budgets are the specification's (section Boundary
budgets). The header ports and ``axi_phase`` are registered beside their pins.
An input budget is how late after the clock
edge the outside may still change the input, and an output budget is how much
of the next cycle the outside keeps. Both count from the mean clock arrival at
the top's registers. A minimum of 0 ps means the outside may change a port at
that mean arrival itself.

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Outside delay, max (ps)
     - Outside delay, min (ps)
     - Left inside (ps)
   * - ``hdr_in_valid``, ``hdr_in_prog``, ``hdr_in_data``
     - in
     - ``clk``
     - 336
     - 0
     - 840 - 336 - 25 = 479
   * - ``hdr_out_valid``, ``hdr_out_data``, ``hdr_out_len``, ``hdr_out_used``,
       ``hdr_out_error``
     - out
     - ``clk``
     - 380
     - 0
     - 840 - 380 - 25 = 435
   * - ``axi_phase``
     - out
     - ``clk``
     - 420
     - 0
     - 840 - 420 - 25 = 395
   * - ``s_axi_*`` inputs
     - in
     - ``axi_clk``
     - 840
     - 0
     - 1,680 - 840 - 25 = 815
   * - ``s_axi_*`` outputs
     - out
     - ``axi_clk``
     - 840
     - 0
     - 1,680 - 840 - 25 = 815
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``clk``
     - 0, false path
     - 0
     - not timed in this mode
   * - ``rst_n``, ``axi_rst_n``
     - in
     - none
     - at most 840 ps from the pin to the synchronizer
     - no hold check
     -
   * - ``scan_en``, ``scan_mode``
     - in
     - static
     - held at 0
     -
     -

In shift mode every input and output, ``scan_in`` and ``scan_out`` included,
has an outside delay of at most 5,000 ps and at least 0 ps against the 10 ns
``clk``. The tester drives and samples the scan ports at half the period.
``scan_en`` and ``scan_mode`` are held at 1.

Both modes time every input as driven by a ``BUFx4_ASAP7_75t_L`` and every
output with a 10 fF load, and the sign-off configuration assumes the same at
every port. A weaker driver, a longer wire or a larger load at the chip must be
counted in the chip's share of the budget.

The tile's ports face the top's registers alone. Each gets 640 ps of outside
delay in functional mode and a 4 fF load, which leaves the tile 175 ps, as
derived in the specification, section Boundary budgets.

Scan chains
-----------

Every flip-flop of both levels is a scan flip-flop with an inverted output
only, so each stage inverts. The chains are stitched by location after a first
global placement, four in each tile and four in the top. Each takes a quarter
of its level's flip-flops from west to east and starts and ends near its pins
on the south edge. ``scan_in`` and ``scan_out`` pass through the top with
buffers alone, so the first and last stage of a tile's chain are the tile's
own.

.. list-table::
   :header-rows: 1

   * - Port bits
     - Level
     - Instance
     - Chains of the level
     - Flip-flops each
     - Lockup latches
     - Output sense
   * - ``4i`` to ``4i+3`` (``i`` = 0 to 7)
     - ``hed_tile``
     - ``u_tile_i``
     - 0 to 3, in bit order
     - 1,637
     - 0
     - inverted
   * - 32
     - ``hed_top``
     -
     - 0
     - 734
     - 0
     - true
   * - 33
     - ``hed_top``
     -
     - 1
     - 739, of them ECO 2's 5
     - 0
     - inverted
   * - 34, 35
     - ``hed_top``
     -
     - 2, 3
     - 734
     - 0
     - true

The 36 chains hold 55,325 flip-flops. The longest has 1,637, so a full load
takes 1,637 shift cycles, 16.4 us at 10 ns. No lockup latch is needed, because
each chain lies within one level and shifts on ``clk`` alone. With
``scan_mode`` high the divider's gate is open, so the AXI registers shift on
``clk`` too. Hold on the chain links is repaired and timed in shift mode.

The scan chain map lists every chain with its first and last flip-flop. It is
generated from the final netlists by ``make scan-map``, and ``make
scan-shift-top`` shifts through all 36 chains of the same netlists.

Supply
------

The array is fed from a lattice of bumps over the whole top, VDD and VSS
alternating in both directions.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - pitch
     - 50 um in both directions
   * - bump ``(i, j)``
     - centred at ``x = 25 + 50i``, ``y = 25 + 50j`` um from the top's origin
   * - net
     - VDD where ``i + j`` is even, VSS where it is odd
   * - pad opening
     - 16 um
   * - on the 160.0 x 862.9 um die
     - 3 columns (x = 25, 75 and 125 um) and 17 rows (y = 25 to 825 um), 51
       bumps, 26 VDD and 25 VSS

Each pad lies over one VDD and one VSS M9 strap, centred 1.3 um west and east of
the bump. A bump feeds the strap of its own net at four points, 2 and 6 um
north and south of its centre, which gives 104 VDD and 100 VSS feed points.
These are the sources of the sign-off drop check and of the project's drop
report, and ``make check-floorplan-top`` fails when the two differ from the
lattice of the die. The top's supply pins are VDD and VSS on M9.

.. list-table::
   :header-rows: 1

   * - Level
     - Layers
     - Use
   * - ``hed_tile``
     - M1, M2
     - cell rails
   * - ``hed_tile``
     - M5 vertical, M6 horizontal
     - straps every 5.4 um; the M6 straps cross the whole core and are the
       tile's supply pins
   * - ``hed_top``
     - M1, M2
     - rails of the top's own rows
   * - ``hed_top``
     - M5 vertical, M6 horizontal
     - straps in the spines, the channels and over the SRAMs, stopping one halo
       (1.08 um) short of every tile edge
   * - ``hed_top``
     - M7 vertical
     - straps over the whole die, landing on the tiles' M6 pins
   * - ``hed_top``
     - M8 horizontal, M9 vertical
     - pairs every 6.25 um over the whole die, one pair under each row and
       column of bumps; power only

The SRAMs take their supply on M4 rails from the top's M5 straps. The tile
pitch is not a multiple of the bump pitch, so each tile sits at its own offset
under the bumps. Strap widths, via rules, track shares and each tile's offset
are in the grid plan.

The static drop limit is 3% per rail at 1.25 times the peak workload's power,
for the tile's and the top's drops added. The tile's grid has 0.8% of it and
the top's grid 1.6%.

SRAM power
----------

.. list-table::
   :header-rows: 1

   * - SRAM
     - Instance
     - Macro
     - Power (mW)
   * - microcode store, 256 x 256
     - ``u_dispatch.u_ucode_ram.u_macro``
     - ``fakeram7_256x256``
     - 6
   * - label map, 2048 x 39
     - ``u_map_server.u_label_ram.u_macro``
     - ``fakeram7_2048x39``
     - 4
   * - QoS map, 64 x 28
     - ``u_map_server.u_qos_ram.u_macro``
     - ``fakeram7_64x28``
     - 1

The SRAMs have no characterized power, so these are the specification's
figures. The kit's SRAM Liberty is a placeholder, which gives each of the three
about 3.4 mW on the workload whatever its size. The sign-off configuration
therefore adds 2.6, 0.6 and -2.4 mW to the placeholder's figure to reach the
specified totals, and the project's drop report takes 6, 4 and 1 mW directly.
Every power and drop figure of the top that includes the SRAMs is an estimate.
The SRAM timing also rests on a typical view, which the constraints derate by
10% where the cells get 5%.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - ``THREADS``
     - Tile latency ``L``
     - Top latency ``L + 4``
     - At 840 ps
   * - 4 (this release)
     - 38 cycles
     - 42 cycles
     - 35.28 ns
   * - 3
     - 29 cycles
     - 33 cycles
     - 27.72 ns

The top latency counts from the cycle in which a header is on ``hdr_in_*`` to
the cycle in which its edited header is on ``hdr_out_*``. It is the same for
every header, with a valid or an erroneous program, and headers leave in the
order in which they came. There is no backpressure.

The array takes one header in every ``clk`` cycle. The dispatcher gives the
n-th valid header to tile n mod 8, and each tile takes one header every eight
cycles and issues one instruction per cycle, eight per program. At 1,190 MHz
that is 1.19 billion headers per second, which is 800 Gb/s of minimum-size
frames (84 bytes on the wire). The testbench's sustained workload run measured
800 Gb/s with one header out per cycle. The throughput does not depend on
``THREADS``.

Spare cells
-----------

Both levels carry spare cells for changes in metal alone. They stand in
groups of ten, each with two ``INVx1``, a ``NAND2x1``, a ``NOR2x1``, an
``AOI22x1``, an ``OAI22x1``, an ``AO22x1`` (the kit has no multiplexer cell,
so this gate and an inverter of the group make one) and two ``DFFHQNx1``, all
LVT, with one ``TIELOx1`` that holds every input of the group, the
flip-flops' clock and data pins included. Their outputs are open and the
flip-flops are in no scan chain. Every cell of group ``N`` is named
``spare_N_*``, so that a script finds them, and none takes a clock buffer.
They were placed after the timing-driven placement and before the clock tree,
and every repair after that kept them. ``make spares-tile-lp spares-top-lp``
checks that they are tied, open, off the clock and, from the sign-off power
table, draw leakage alone, and rewrites the two tables below from the final
layouts. A group's place is the centre of the box around its cells, from the
die's lower left corner.

The tile has 25 groups (250 cells) on a 5 by 5 grid over its core:

.. include:: spares_tile.rst

The top has 24 groups (240 cells) in eight rows, in the west spine, against
the tiles' west edges and in the east spine:

.. include:: spares_top.rst

What is still open
------------------

The open items and their latest figures are kept in the status section of the
README and in ``signoff/pending``.
