Header editor array specification
=================================

The header editor array edits the first 64 bytes of every packet of one 800G
port. It has two levels. ``hed_tile`` is a hardened edit tile, placed eight
times as ``u_tile_0`` to ``u_tile_7``. ``hed_top`` holds the dispatcher, the
microcode store, the label and QoS maps, the output collector, the AXI4-Lite
port and the clock divider. The kit is ASAP7. Timing is signed off at SS
(0.63 V, 100 C) with 5% OCV, and hold also at FF.

Ports, registers and the order of events at the ports are given in the
interface description (doc/interface.rst is its file). This document gives the
architecture, the instruction set, the schedules and the derivation of the main
sizes and margins.

Clocking
--------

We run the array at 1,190 MHz (840 ps). A minimum-size frame takes 84 bytes on
the wire, which is 672 bits, so at 800 Gb/s one frame arrives every 840 ps. The
array takes at most one header per cycle and each of the eight tiles takes one
every eight cycles.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Use
   * - ``clk``
     - top port
     - 840 ps (``func``), 10 ns (``shift``)
     - datapath, tiles, memory engine, maps
   * - ``axi_clk``
     - clock gate in ``hed_top``, enabled every other ``clk`` cycle
     - 1,680 ps
     - AXI4-Lite registers

``axi_clk`` rises with ``clk``, so the two are synchronous and every path
between them is timed. In ``shift`` mode ``scan_mode`` opens the gate on every
cycle, so ``axi_clk`` equals ``clk``.

Data representation
-------------------

A header is 64 bytes. Byte 0 is the first byte on the wire. On every 512-bit
bus and in every window, byte ``b`` occupies bits ``[511-8b : 504-8b]``, so the
header reads in network order from the most significant bit down and a field
that spans bytes is contiguous.

The window is divided into eight 64-bit words. Word ``k`` holds bytes ``8k`` to
``8k+7``. A pair is two adjacent words taken as one 128-bit value with the
lower-numbered word in the upper half. Pair ``p`` (``p`` = 0 to 3) is words
``2p`` and ``2p+1``, bytes ``16p`` to ``16p+15``, and its bit 127 is the most
significant bit of byte ``16p``. The push area is a fifth pair, ``p`` = 4, of
four 4-byte labels. Label slot ``n`` is push-area bytes ``4n`` to ``4n+3``.

Instruction set
---------------

A program is eight 32-bit instructions. Instruction ``j`` is bits
``[32j+31 : 32j]`` of the 256-bit microcode entry, which is AXI word ``j`` of
that entry.

.. list-table::
   :header-rows: 1

   * - Bits
     - NOP
     - RMM
     - PUSH, POP
     - LMAP, QMAP
   * - 31:29
     - ``000``
     - ``001``
     - ``010``, ``011``
     - ``100``, ``101``
   * - 28:26
     - ignored
     - pair ``p``
     - offset[5:3]
     - word ``k``
   * - 25:23
     - ignored
     - 25:24 source, 23 ignored
     - offset[2:0]
     - ignored
   * - 22:21
     - ignored
     - ignored
     - ignored
     - ignored
   * - 20:14
     - ignored
     - rotate ``r``
     - ignored
     - rotate ``r``
   * - 13:7
     - ignored
     - high bit ``h``
     - ignored
     - ignored
   * - 6:0
     - ignored
     - low bit ``l``
     - ignored
     - ignored

Opcodes ``110`` and ``111`` are reserved. They break a rule and otherwise act as
NOP.

RMM
   Rotate, mask and merge into pair ``p``. The operand is selected by the
   source field: 0 is pair ``p`` itself, 1 is the label-map result (39 bits in
   operand bits 38:0, the rest zero), 2 is the QoS-map result (28 bits in bits
   27:0), 3 is zero. The operand is rotated right by ``r`` bits (0 to 127). The
   mask covers bits ``l`` to ``h`` when ``l`` is at most ``h``, and bits ``l``
   to 127 with bits 0 to ``h`` when ``l`` is greater. The new pair is
   ``(rotated & mask) | (pair & ~mask)``. A pair number of 5 to 7 breaks a rule
   and writes nothing.

PUSH, POP
   Record one 4-byte label opened (PUSH) or closed (POP) at byte offset
   ``offset`` (0 to 63). The window is not changed. The ``n``-th PUSH of a
   program (``n`` from 0) inserts label slot ``n`` of the push area, and the
   labels leave in slot order, so slot 0 becomes the outermost label.

LMAP, QMAP
   Take words ``k`` and ``k+1`` (``k`` = 0 to 6) as a 128-bit value with word
   ``k`` in the upper half, rotate it right by ``r`` and write the low 11 bits
   (LMAP) or 6 bits (QMAP) into the thread's label or QoS index. A word number
   of 7 breaks a rule and writes nothing. For the top label of an untagged MPLS
   packet, bytes 14 to 17, the program uses ``k`` = 1 and ``r`` = 60. With one
   VLAN tag the label is at bytes 18 to 21, and ``k`` = 2 with ``r`` = 92 reads
   it.

NOP
   Does nothing.

Program rules
-------------

Every header starts with a clean context. When a header is loaded into its
thread, the push area, both map indices, both map results and the label-stack
descriptor are cleared to zero. A program that breaks any rule below raises
``hdr_out_error`` for its header.

1. At most four PUSH and at most four POP. A fifth PUSH or POP is not counted.
2. All PUSH and POP act at one offset, the offset of the first of them. A later
   one with another offset is not counted.
3. ``offset + 4 x max(pushes, pops)`` is at most 64.
4. LMAP stands only in instruction 0 and QMAP only in instruction 1. Out of its
   slot it writes no index and sends no request.
5. An RMM that selects a map result must come after that map's request: the
   program holds LMAP in instruction 0 (or QMAP in instruction 1), and the RMM
   is instruction 3 or later for the label map and 4 or later for the QoS map
   (4 and 5 with three threads). Otherwise the operand is zero.
6. When pushes exceed pops, no RMM may change a window byte at or beyond
   ``hdr_out_used``, because the realigner shifts those bytes out. The check
   uses the highest window byte under the mask of any RMM on pairs 0 to 3
   (for a mask whose lowest bit is ``b``, byte ``16p + (127-b)/8``, rounded
   down). It is made once, after the last instruction.
7. Reserved opcodes, RMM pairs 5 to 7 and map words 7 break a rule. A map
   instruction in its slot with word 7 writes no index, but its request is
   still sent, with the cleared index 0.

When ``hdr_out_error`` is high the realigner is bypassed. ``hdr_out_data`` then
carries the 64 window bytes as the program left them, ``hdr_out_len`` and
``hdr_out_used`` are 64, and the traffic manager is expected to drop the packet.

Output length
-------------

For a program that breaks no rule, with stack offset ``o``, ``u`` pushes and
``d`` pops, output byte ``i`` is:

- window byte ``i`` for ``i < o``;
- push-area byte ``i - o`` for ``o <= i < o + 4u``;
- otherwise window byte ``i - 4u + 4d`` when that is below 64, else zero.

.. list-table::
   :header-rows: 1

   * - Counts
     - ``hdr_out_len``
     - ``hdr_out_used``
   * - ``u > d``
     - 64
     - ``64 - 4(u - d)``
   * - ``u <= d``
     - ``64 - 4(d - u)``
     - 64

A program with no PUSH or POP leaves the window unshifted, with both counts at
64.

Top data flow
-------------

A value on a port in cycle ``n`` is captured at the end of cycle ``n``.

.. list-table::
   :header-rows: 1

   * - Top cycle
     - Event
   * - 0
     - header on ``hdr_in_*``, captured by the input register
   * - 1
     - microcode store reads the program; the header waits in the delay register
   * - 2
     - program word and header captured in the dispatch register with a one-hot tile select
   * - 3
     - on the selected tile's west and south pins (tile cycle 0)
   * - 3 + L
     - edited header on that tile's east pins, captured by the collector register
   * - 4 + L
     - on ``hdr_out_*``

The dispatcher gives the ``n``-th valid header after the core reset to tile
``n mod 8``. Cycles without ``hdr_in_valid`` are not counted. Tile latency is
fixed, so headers leave in the order and spacing in which they came, at most one
tile output is valid in any cycle, and the collector ORs the tile outputs, each
gated by its own valid. The top latency is ``L + 4``: 42 cycles with four
threads and 33 with three.

Tile threads and the RMW loop
-----------------------------

A tile holds ``THREADS`` contexts. Headers go to threads in turn: the tile's
``n``-th header goes to thread ``n mod THREADS``. A free-running phase counter
counts 0 to ``THREADS``-1 and is cleared by the core reset. Thread ``t`` issues
one instruction in each cycle in which the phase equals ``t``, so the
read-modify-write loop of a thread is ``THREADS`` cycles long.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S1
     - read words ``a`` and ``a+1`` of the issuing thread (``a = 2p`` for RMM,
       ``a = k`` for maps) and the selected map result
   * - S2
     - rotate right; LMAP and QMAP write their index at the end of S2
   * - S3
     - build the mask, merge
   * - S4
     - write the pair back, clock-gated by thread and pair

With three threads S3 and S4 are one stage. A thread's next S1 falls in the
cycle after its write-back, so the loop needs no forwarding and no stall.

Fixed latency
-------------

A header reaches the tile in tile cycle 0 and its thread ``t`` first issues in
the first cycle from cycle 2 on in which the phase equals ``t``. That cycle is
``2 + w``, where the wait ``w`` is 0 to ``THREADS``-1 and differs from header to
header. Instruction ``j`` enters S1 in cycle ``2 + w + j x THREADS``.

.. list-table::
   :header-rows: 1

   * - Tile cycle
     - Four threads
     - Three threads
   * - 0
     - header and program on the pins
     - same
   * - end of ``1 + w``
     - context of thread ``t`` loaded
     - same
   * - ``2 + w + 4j``, ``2 + w + 3j``
     - instruction ``j`` in S1
     - same
   * - end of ``33 + w``, ``25 + w``
     - instruction 7 merged with the window into R; the thread's next header loads at this edge
     - same
   * - 37, 28
     - realigner, R to the output port register
     - same
   * - 38, 29
     - edited header on the east pins
     - same

R is loaded last at the end of cycle ``9 x THREADS``, so the realigner runs in
cycle ``9 x THREADS + 1`` and ``L = 9 x THREADS + 2``. With four threads no
stage is spare. Results come at least eight cycles apart and the realigner reads
R at most ``THREADS`` cycles after it is loaded, so one register R serves every
thread.

Map slots
---------

The label map (2048 x 39) and the QoS map (64 x 28) are single-port SRAMs in the
top, shared by all ``8 x THREADS`` contexts. A program whose instruction 0 is
LMAP sends one label request, and one whose instruction 1 is QMAP sends one QoS
request, each at a fixed tile cycle. The request port register loads the
thread's index one cycle after the latest possible index write (``w`` =
``THREADS``-1). Headers reach the tiles in distinct cycles, so requests reach
each map in distinct cycles and need no arbiter.

The top registers the request beside the SRAM, reads the SRAM in the next cycle,
registers the data and drives it to every tile, three cycles after the request
was on the tile pins. Each tile knows from a shift register of its own requests
when data is its own, captures it in an input port register and writes it into
the thread's map result at the end of the next cycle.

.. list-table:: Four threads
   :header-rows: 1

   * - Map
     - Index written (end of)
     - Request port register loads (end of)
     - Request on pins
     - Data on tile pins
     - Result written (end of)
     - First RMM that may use it
   * - label
     - ``3 + w``, at most 6
     - 7
     - 8
     - 11
     - 12
     - instruction 3
   * - QoS
     - ``7 + w``, at most 10
     - 11
     - 12
     - 15
     - 16
     - instruction 4

.. list-table:: Three threads
   :header-rows: 1

   * - Map
     - Index written (end of)
     - Request port register loads (end of)
     - Request on pins
     - Data on tile pins
     - Result written (end of)
     - First RMM that may use it
   * - label
     - ``3 + w``, at most 5
     - 6
     - 7
     - 10
     - 11
     - instruction 4
   * - QoS
     - ``6 + w``, at most 8
     - 9
     - 10
     - 13
     - 14
     - instruction 5

The first usable instruction is the first whose S1 falls after the result is
written for every ``w``: with four threads instruction 3 reads in cycle
``14 + w`` against a result written at the end of 12.

Memories and the AXI4-Lite port
-------------------------------

The AXI4-Lite slave runs on ``axi_clk``. It takes one access at a time and
hands it to the memory engine, which runs on ``clk``, through a request toggle
and an acknowledge toggle. The engine performs the access in the first cycle in
which the datapath does not use that SRAM. The datapath uses the microcode
store in top cycle 1 of every valid header and each map in the cycle after a
request is registered. An access that finds no free cycle within 1,024 core
cycles ends with SLVERR and has no effect. The register map, the staging
registers and the ordering against headers are given in the interface
description.

The divider's phase flip-flop toggles on every ``clk`` cycle. While the
synchronized AXI reset is asserted it is cleared and the clock gate is held
open, so that the AXI registers are cleared on every ``clk`` edge. ``axi_phase``
is a ``clk`` register next to the AXI pins. It is high in each ``clk`` cycle
that ends on an ``axi_clk`` edge outside the AXI reset, and low while the AXI
reset is in effect, so it is never high in two consecutive cycles. A master on
``clk`` uses it as its clock enable.

Resets
------

``rst_n`` and ``axi_rst_n`` are asynchronous, active low. Each is synchronized
on ``clk`` by two flip-flops in the top and then used as a synchronous reset.
The core reset reaches the tiles through one fan-out register in the top and the
tile's own input register.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_n``
     - input, delay and dispatch valid bits, the dispatch counter, the tiles'
       valid, phase, thread and context state, the collector valid, the map
       request registers; two cycles later the memory engine's pending
       access, the header counters and status bit 0
     - 5 ``clk`` cycles: synchronizer 2, fan-out and tile registers 2, clear 1
   * - ``axi_rst_n``
     - the AXI registers, the divider phase, ``axi_phase``, the engine's access
       that is not yet performed (dropped, with no response)
     - 3 ``axi_clk`` cycles (6 ``clk`` cycles): synchronizer 2, clear 1, rounded
       up to whole ``axi_clk`` cycles

The memory engine, which serves the AXI port, takes the core reset through two
more flip-flops (``core_reset_late`` and ``engine_reset``): from two cycles
after the datapath to one cycle after the datapath's release, one cycle shorter
than the datapath's. The slave takes no access from the datapath's first reset
cycle to the engine's last. An access taken before the slave sees the reset
therefore completes its handshake before the engine's reset begins, and the
first header after the release, whose count step falls one cycle after the
datapath's release, is counted. The datapath leaves every SRAM free from its
second reset cycle, so the engine performs every such access before its own
reset, and the abort of a pending access with SLVERR is not reached.

The SRAM contents and the staging registers survive both resets. The AXI port
accepts no transfer while either domain is in reset. The core reset never
touches the divider. Reset behaviour at the ports is in the interface
description.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop (``SDFHx*``, QN only, so chains invert).
``scan_en`` selects shift and is the test enable of every clock gate.
``scan_mode`` opens the divider's gate and passes ``rst_n`` and ``axi_rst_n``
straight to the synchronized reset nets, so that resets are controllable from
the pins during test. Each tile has four chains, brought out on
``scan_in[4i+3:4i]`` and ``scan_out[4i+3:4i]`` for ``u_tile_i``. The top's own
four chains use bits 35 to 32. The chains are stitched by location after a
first global placement, so the RTL ties ``scan_out`` low.

Clock gates are ``ICGx*`` cells behind the wrapper ``hed_clock_gate``. The tile
gates each context pair by thread and pair, each program buffer by thread, the
input port registers, R and the output port register by their load enables. The
SRAMs sit behind ``hed_sram_*`` wrappers and the reset synchronizers behind
``hed_sync``.

Floorplan
---------

Tile: about 77 x 92 um, a rectangle 1.2 times as tall as wide at 56% starting
utilization. ``hdr_in_*`` is on the west edge, ``hdr_out_*`` on the east edge,
and ``prog_*``, ``lmap_*``, ``qmap_*``, ``scan_*``, ``clk`` and ``rst_n`` on the
south edge. The 512-bit path runs west to east: input port registers at the
west edge, the context pairs bit-sliced in bands with the rotator and merge
between them, R, the realigner and the output port registers at the east edge.
Signals and grid use M1 to M6.

Top: 160.0 x 862.9 um. The tiles stand in one column in R0, with 12 um
channels between them and a 12 um channel under tile 0, so the tile pitch is
107.7 um. A 60 um west spine holds the input, delay and dispatch registers, the
three SRAMs stacked at mid-height and mirrored so that their pins face the
column, the map registers and the AXI block. A 20 um east spine holds the
collector, whose OR chain runs from both ends to the output register at
mid-height. Signals use up to M7, which runs north to south. West-east links
use the channels. M8 and M9 carry power only.

Boundary budgets
----------------

Every path across the tile boundary starts and ends at a register. The top
owns the wire, so a tile port gets 640 ps of outside delay in ``func`` mode and
keeps 840 - 640 - 25 = 175 ps for its own buffer, clock-to-output or setup.
A port register sits within 10 um of its pin, so 175 ps is three times what it
needs at SS. The top's share, 640 ps, covers a clock-to-output of about 60 ps
and up to 500 um of repeated wire. Top I/O budgets are the requirements':
``hdr_in_*`` 336 ps, ``hdr_out_*`` 380 ps, ``s_axi_*`` 840 ps each way against
``axi_clk``, and ``axi_phase`` 420 ps against ``clk``.

Size
----

.. list-table::
   :header-rows: 1

   * - Item (per tile, four threads)
     - Flip-flops
   * - input port registers (header 513, program 256)
     - 769
   * - contexts, 4 x (640 window and push area, 256 program, 124 map and stack)
     - 4,080
   * - RMW stages S1 to S4
     - 700
   * - R and descriptor
     - 660
   * - output port registers
     - 530
   * - map ports, shift registers, control
     - 150

About 6,900 flip-flops. With scan flip-flops and the muxes of the RMW loop and
the realigner the tile is expected at 22,000 to 26,000 instances. The first
synthesis decides ``THREADS`` (runs/ records both counts).

Power and bumps
---------------

Bumps lie on a 50 um lattice over the whole array, VDD and VSS in a
checkerboard: bump ``(i, j)`` at ``x = 25 + 50i``, ``y = 25 + 50j`` um from the
top's origin is VDD where ``i + j`` is even. The static drop limit is 3% per
rail at 1.25 times peak power for tile and top drops added. We give the tile
0.8% and the top 1.6% of the supply, which leaves 0.6% spare. The SRAMs count
as 6, 4 and 1 mW, so every drop figure is an estimate.
