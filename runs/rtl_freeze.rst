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

Pipelined column paths, tried and withdrawn
-------------------------------------------

The path report of ``top-signoff-4`` on ``top-eco-6`` put every setup miss of
the top (up to 53.2 ps at 71 of 9,841 endpoints) on wire across the 750 um
column from the spine at mid-height: the broadcast to ``u_tile_7`` and
``u_tile_0``, the collector bits of ``u_tile_0`` behind a valid that gates 527
AND gates, and the core reset into ``u_dispatch.input_valid`` (-17.7 ps). We
changed the RTL at each cause:

- one more register stage after the dispatch register, in two copies
  (``u_broadcast_south`` for tiles 0 to 3, ``u_broadcast_north`` for tiles 4
  to 7), so that every tile got its header one cycle later and the map slots
  kept their order;
- each half of the column merged into a half register of the collector, and a
  join of the two halves, each gated by one of nine copies of its half valid
  (64 gates a copy);
- the core reset registered once inside the dispatcher.

The top latency grew from ``L + 4`` to ``L + 6`` and the minimum core reset
stayed at 5 cycles. Specification, interface description, model and both
benches were brought along, and the twelve bench runs, coverage (lines 100%,
branches 99.3%), the top's mutants (30 of 30) and the four-state reset bench
passed on the RTL. Synthesis gave 13,371 cells and 5,518 registers against
8,688 and 2,901.

The layout did not take it:

.. list-table::
   :header-rows: 1

   * - Run
     - Placement of the new stages
     - Result
   * - ``top-route-15``
     - free: the placer drew both broadcast copies and both collector halves
       toward the spine at mid-height (median y 370 and 494 um for the
       broadcast, 293 and 561 um for the collector halves), since their one
       input comes from there and their outputs span the half wherever they
       stand
     - 27,071 router violations, 13,045 overflow markers, -103.9 ps on the
       flow's extraction, 43,447 cells
   * - ``top-place-6``, ``top-route-16``
     - each stage held in a region between the two middle tiles of its half,
       the broadcast in the west spine and the collector halves in the east
       spine
     - +148.7 ps at placement, but global routing asked for up to 658% of the
       tracks in the 20 um east spine beside the collector halves (chains from
       both ends meeting at 528 registers, whose outputs then climb to the
       output register), with 15% of the die over capacity; stopped before
       detailed routing
