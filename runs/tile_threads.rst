Tile size and the choice of THREADS
===================================

The first synthesis of the tile was run at both accepted thread counts, with
the same script, libraries (SS, LVT with SLVT where needed) and constraints.
The three-thread netlist came from a copy of the RTL with the tile's default
changed, built by ``make sim-threads3``'s copy step.

.. list-table::
   :header-rows: 1

   * - THREADS
     - Cells
     - Registers
     - Cell area (um2)
     - Estimated miss at 840 ps
   * - 4
     - 22,053
     - 6,548
     - 3,586
     - 26 ps
   * - 3
     - 19,341
     - 5,453
     - 3,041
     - not recorded

The requirements estimate 26,000 instances per tile. Four threads come nearer,
and placement, scan repair and the clock tree bring the placed tile to 24,810
cells and the routed tile to about 30,000, so THREADS stays at 4. Throughput
does not depend on the choice. Both values pass the testbench (the three-thread
build with ``+threads=3``, latency 33).

The estimate's miss was not acted on in the RTL. The placed tile met 840 ps
with +33.5 ps of setup slack at SS (runs table, tile placement), so the miss
was the synthesis estimate's, not the layout's.

The top's own logic synthesized to 8,689 cells with the tile as a black box,
against 14,000 in the requirements and 16,000 in the plan. Placement then adds
repeaters on the broadcast and the collector (see the top's placement record).
