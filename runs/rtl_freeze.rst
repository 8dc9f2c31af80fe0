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
