RTL freeze
==========

The RTL of both levels is frozen at commit ``c5afaca``. That commit made the
last change that the runs called for: the tile's assertion of load against
write-back waits for the first reset, because the top's final-netlist
simulation stopped on it while the tile still held its power-up values. The
tile's synthesized netlist was the same byte for byte before and after it.

From this commit on, coverage runs with each level's testbench in continuous
integration (``make bench-top``, ``make bench-tile``), and a later RTL change
needs a reason from a report, a review or a failing test, cited in its commit.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Run
   * - hed_tile
     - 100% (301 of 301)
     - 100% (79 of 79)
     - tile-signoff-7
   * - hed_top
     - 100%
     - 99.3%
     - top-signoff-1 (the RTL before the freeze, which differs only in the assertion)

The bar is 90% of lines and of branches at both levels. The tile's mutant
check stays open at 25 of 30 caught (83.3%, 85% needed). The draw and its
survivors were the same before and after the freeze commit.

Pipelined column paths
----------------------

The first RTL change after the freeze answers the path report of
``top-signoff-4`` on ``top-eco-6``. Functional setup at SS missed by up to
53.2 ps at 71 of 9,841 endpoints, and every failing path was wire across the
column from the spine at mid-height:

.. code-block:: text

   OPEN  slack     fail setup/func/SS: -0.053175 ns, u_tile_0/hdr_out_valid to
                   u_collector.hdr_out_data[156]$_DFF_P_/D; 71 of 9841 endpoints miss, by 1.243 ns in all

The report gives three classes of failing paths, and each has its own change:

- Broadcast. ``tile_data``, ``tile_program`` and ``tile_valid`` ran from the
  dispatch register to ``u_tile_7`` and ``u_tile_0``, the two ends of the
  750 um column. One more register stage now follows the dispatch register, in
  two copies of the new ``hed_broadcast``: ``u_broadcast_south`` for tiles 0
  to 3 and ``u_broadcast_north`` for tiles 4 to 7. Each registers its four
  selects, and its header and program behind a clock gate that opens for a
  header of its half. Every tile gets its header one cycle later, so the map
  request slots keep their order.
- Collector. The ``hdr_out_valid`` pin of ``u_tile_0`` gated 527 AND gates of
  the merge, and the gated data then climbed the column to the output register
  in the spine (the worst path above). Each half of the column now ORs its four
  tiles into a half register, and the join ORs the two half registers, each
  gated by its half valid, into the output registers. Each half valid is held
  in nine copies, one per 64 data bits and one for the counts, error and
  valid, so that no copy drives more than 64 gates. The core reset clears the
  half valids, and ``header_sent`` still repeats the output valid.
- Reset. The core reset into ``u_dispatch.input_valid`` missed by 17.7 ps. The
  dispatcher now registers the core reset once, beside its input register, and
  that register gates the input, delay and dispatch valids and the dispatch
  counter.

The end tiles' map requests and returned map data also miss in that report.
They are left as they are, because the tile's response slot is fixed. The
tile's RTL is unchanged.

Each change adds exactly one cycle, and the broadcast and collector stages lie
on the header's path, so the top latency grows from ``L + 4`` to ``L + 6``.
The dispatcher's reset register moves the header input's reset by one cycle.
The minimum core reset stays at 5 cycles, because that register runs beside the
two of the tiles' reset path. The specification and the interface description
state the new figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL
     - This change
   * - top latency, four and three threads (cycles)
     - 42, 33
     - 44, 35
   * - first header accepted after ``rst_n`` rises in cycle ``r``
     - ``r+2``
     - ``r+3``
   * - last header accepted (and lost) after ``rst_n`` falls in cycle ``r``
     - ``r+1``
     - ``r+2``
   * - ``hdr_out_valid`` low after ``rst_n`` falls in cycle ``r``, and known from power-up
     - ``r+3``
     - ``r+4``
   * - top cells at synthesis, tiles and SRAMs as macros
     - 8,688
     - 13,371
   * - top registers at synthesis
     - 2,901
     - 5,518

The 2,617 new registers are the two broadcast stages (1,544), the two half
registers of the collector (1,054), the 18 half valid copies and the
dispatcher's reset register. The synthesis figure of this change comes from
the top's synthesis script run on it outside the build folder. It keeps all 18
copies, and each data copy drives 64 gates.

Checks on this change:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/hed_top.toml --only lock,design,bench,coverage``
     - PARTIAL with all four passing. The 12 runs pass in about 4 s together.
       Lines 100% (502 of 502), branches 99.27% (136 of 137), missing only the
       scan-mode arm of the reset synchronizer, as before.
   * - the 12 runs in the four-state simulator, four and three threads
     - 24 of 24 pass
   * - ``make sim-threads3``
     - pass
   * - ``make test-model``
     - 111 passed
   * - ``signoff run signoff/hed_top.toml --only mutants``
     - PARTIAL with mutants passing: 30 of 30 caught over all modules and 20 of
       20 in control logic, three set aside by rule and redrawn
   * - the four-state reset bench of the top on the RTL
     - pass, 593 samples, none unknown. Judged from cycle 3 as before, the
       header outputs are unknown there (5 samples), which is the one-cycle
       shift above.
   * - lint of the top's RTL in Verilator (``-Wall``)
     - no warning in the changed files. The four that remain are those of the
       frozen RTL.

Nothing that needs a layout has run on this change. Its timing is unknown
until the top is placed and routed again, with the broadcast and half
registers in their halves of the spines. Gate-level simulation, the
equivalence and RTL checks, the scan shift and the four-state reset of the
netlists wait for that layout.
