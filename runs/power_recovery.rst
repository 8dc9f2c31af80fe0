Power recovery
==============

Release 1.1 draws 125.52 mW at the peak workload in sign-off (``eco1-signoff-3``): eight tiles at 9.13 mW each
(``tile-signoff-14``), the top's own cells 39.04 mW, and the three SRAMs as the locked limits charge them. The
chip carries four arrays, so this work takes power and cells out of both levels without changing any function.
The RTL is the frozen RTL with the ECO 1 patch, as in release 1.1, and the testbench and its data are locked.
The low-power layouts are built beside those of release 1.1 (``flow/lp.mk``), which ``make`` still builds.

Targets
-------

Each target is a goal in the level's sign-off configuration, derived from release 1.1's figure.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.1
     - Goal
     - Derivation
   * - array power at the peak workload (top ``power_mw``)
     - 125.52 mW
     - at most 113.0 mW
     - 10% below
   * - tile power over its workload window (tile ``power_mw``)
     - 9.13 mW
     - at most 8.2 mW
     - 10% below
   * - the top's own cells (``power_mw - macro_power_mw``)
     - 39.04 mW
     - at most 35.0 mW
     - 10% below
   * - the top's routed logic cells, spares counted apart
     - 32,712
     - at most 28,000
     - about 14% below, by the count of ``scripts/targets.py``; sign-off's ``placed_cells`` counts the 240
       spare cells too, so its goal is 28,240
   * - setup and hold slack of the top in sign-off
     - +4.3 and +2.5 ps
     - no lower
     -
   * - setup and hold slack of the tile in sign-off
     - +18.2 and +4.4 ps
     - at least +10 ps and +4.4 ps
     - the tile may give setup slack for power

Where the power and the cells go
--------------------------------

``make power-breakdown`` splits each level's sign-off power into components and counts its cells by role, from
the sign-off runs and routed layouts of release 1.1. Its tables ("Power and cells of hed_tile" and "Power and
cells of hed_top_errcount") add up to the sign-off figures. The main lines:

.. list-table::
   :header-rows: 1

   * - Level
     - Component
     - mW
     - Cells
   * - tile
     - clock tree cells and gates
     - 1.31
     - 419
   * - tile
     - register clock pins (estimate from the Liberty CLK tables)
     - 1.51
     - 6,548 registers
   * - tile
     - registers, the rest
     - 1.64
     -
   * - tile
     - realigner, rotate and merge logic
     - 2.77
     - 11,179
   * - tile
     - hold cells (2,184 at scan inputs, 0.12 mW; 1,199 at D, 0.53 mW)
     - 0.64
     - 3,384
   * - tile
     - leakage (LVT 0.36, SLVT 0.17)
     - 0.53
     -
   * - top
     - broadcast repeaters, 17.5 mW of it switching their wires
     - 20.95
     - 10,401
   * - top
     - collector chains
     - 5.34
     - 7,907
   * - top
     - clock tree cells and register clock pins
     - 5.68
     - 343
   * - top
     - hold cells
     - 0.77
     - 5,289

At the top, the broadcast from the dispatch register's 512 bits to the eight tiles changes on every header and
runs the height of the column, so its wires set the power. Half of their capacitance lies to neighbouring wires
(50.9 of 103.7 pF in the release's extraction). The top's 32,712 routed cells are 2,936 registers, 3,657
synthesized and collector gates, 12,996 repair buffers (6,745 of them from timing-driven placement and 4,958
from the slew repair on global routes), 2,563 rebuilt gates, 5,289 hold cells and 2,886 scan inverters.

Stage power
-----------

Each low-power stage is judged by its power on the workload before sign-off. The testbench's workload run on the
patched RTL is dumped (``make`` with ``simulate_dump``) and cut to its window of full issue, 2,961.42 to
5,026.14 ns, for each level's ports (``scripts/vcd_window.py``). The router simulates the stage's netlist from
those ports and reports its power at SS, on estimated wires before routing and extracted ones after. On release
1.1's routed tile this read 9.04 mW against sign-off's 9.13 mW, with each group within 0.1 mW. At the top it
reads low, 33.3 mW of own cells against 39.04 mW, because the tiles, as timing models, drive no activity into the
collector: it serves to compare stages, not as a figure.

.. list-table:: Tile stages, the same estimate on release 1.1's layout and on ``lp-tile-5`` (mW), before the input budgets were shortened
   :header-rows: 1

   * - Stage
     - Release 1.1
     - Low power
   * - placement
     - 6.94
     - 6.32
   * - clock tree
     - 8.49
     - 7.44
   * - routed
     - 9.04
     - 7.75

The tile
--------

The tile keeps release 1.1's synthesis and floorplan, so its outline, pins and pin order stay, and its abstract
is the one that the top uses. Three changes make its power:

- Placement and every repair price the workload's power from the tile's dump, with 1% of power worth 1% of area,
  so that the nets that switch most are kept short.
- Placement and setup repair give the slack beyond their target to area and power, since the tile had 18 ps in
  hand.
- Regular-threshold cells are free for every repair, and delay cells of both thresholds for hold inside the tile.

Together these took the tile from 9.13 to 7.82 mW in sign-off (``lp-tile-7``). Most of the gain shows at placement
(0.62 mW, all in the logic) and at the clock tree (1.05 mW against release 1.1's tree stage). In ``lp-tile-5`` the
repair behind the tree took 1,813 cells to another threshold and 1,581 to a smaller size, and the repair on global
routes 631 and 164 more. Keeping the input paths fast for the top and 10 ps of setup cost 0.06 mW of that
(``lp-tile-7`` against ``lp-tile-5``).

The tile's sign-off figures, each run with ``--only slack,clocks,electrical,power``:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Power (mW)
     - Setup (ps)
     - Hold (ps)
     - Result
   * - ``lp-tile-1``
     - the three changes, no spares
     - 7.675
     - +14.9
     - +6.1
     - electrical fails: three scan-enable pins at 0.3266 ns against 0.32
   * - ``lp-tile-2``
     - spares; slew repair on global routes keeps 10% in hand
     - 
     - -1.1
     - 
     - setup fails at ``scan_in[0]`` into its first flip-flop's scan input, padded for shift-mode hold by two
       regular-threshold delay cells (134 ps)
   * - ``lp-tile-4``
     - the port round pads with buffers alone
     - 7.692
     - +4.7
     - +6.3
     - the same path still 4.7 ps, padded by a delay cell in the first round
   * - ``lp-tile-5``
     - paths from input ports wait for the port round
     - 7.755
     - +12.2
     - +5.7
     - all four checks pass, but the top misses on its views (below)
   * - ``lp-tile-6``
     - the repairs take every input budget 35 ps shorter than the constraints
     - 7.861
     - +9.7
     - +5.6
     - the top keeps its input paths; setup 0.3 ps under the tile's 10 ps, at ``scan_in[1]`` into its first
       flip-flop
   * - ``lp-tile-7``
     - setup repair aims at 10 ps instead of 5 ps
     - 7.818
     - +11.6
     - +6.0
     - all four checks pass; its views serve the top

Priced for power, the tile's input paths took 30 ps more of their budget than release 1.1's: the largest setup
time at ``hdr_in_data`` in the SS view rose from -18.1 to +11.8 ps. The tile's own constraints allow that, but
the top had closed its broadcast on the time that release 1.1's tile left, and on the views of ``lp-tile-5`` the
top missed setup by 146 ps after routing (``lp-top-4``). The repairs of the low-power tile therefore take the
input budgets 35 ps shorter than the constraints give (the sign-off constraints are unchanged), which brings that
setup time to -29.9 ps.

The chain inputs bound the tile's setup: ``scan_in`` is padded for hold in shift mode, where it may change at the
mean clock arrival, and the same path is timed for setup in functional mode with 640 ps outside the tile. The
first flip-flop of each chain is clocked through a copy of the program port's clock gate and its 20 ps delay
buffer, so the padding that hold at FF needs takes most of the functional window at SS.

Tried and dropped:

- ``repair_timing -recover_power`` on global routes, with a setup margin of 18 ps: the repair was taken back
  (no area saved or slack lost), and the layout stayed as it was.
- An input margin of 25 ps in place of 35 ps, since the views of ``lp-tile-7`` keep 12 ps more at ``hdr_in_data``
  than release 1.1's: the routed stage power read 7.86 mW against 7.80 mW, so no gain within the spread of
  placement.
- A clock slew aim of 55 ps in place of 50 ps, for fewer tree buffers: 7.88 mW, no gain, and the routed clock
  slew rose from 51 to 53 ps.

Threshold swap on the routed tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A last stage on the routed tile (``flow/tile_lp/recover.tcl``) swaps cells with setup slack to the next higher
threshold of the same size and footprint, SLVT to LVT and then LVT to RVT, so that no wire changes and the
extraction stands. Registers go too: a regular-threshold ``SDFHx1`` takes about 8% less energy at its clock pin
at SS than the LVT one, and the register clock pins draw 1.5 mW of the tile's 7.8 mW. Three kinds of cell keep
their threshold:

- every cell on a path from an input port or to an output port (4,070 cells), so that the timing views that the
  top closes on keep their port arcs;
- every cell that a clock's source reaches before a register's clock pin (597 cells). The first trial
  (``lp-tile-8``) kept the clock cells by their names alone and swapped a plain delay buffer in front of a copy of
  the header port's clock gate, which moved the clock of the input ports' registers by 7 ps in the views;
- spare cells.

Cells go in groups of 200, most slack first, with the threshold stepping down from 200 to 20 ps. A group is taken
back whole if the tile's worst setup slack inside (port paths aside) falls below 4.9 ps, its start in this flow,
or hold below 5.0 ps. At the end the port paths' own slack must stay within 0.5 ps of its start, or the stage
fails; with the port paths' cells let go as well (``TILE_RECOVERY_KEEP_PORTS=0``, run ``tile-recover-bad``) their
setup fell from -8.3 to -39.5 ps in the flow and the stage failed.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells swapped
     - Stage power (mW)
     - Sign-off
   * - ``lp-tile-7`` (none)
     - 0
     - 7.80
     - 7.818 mW, setup +11.6 ps, hold +6.0 ps
   * - ``lp-tile-8`` (clock cells by name)
     - 91 SLVT to LVT, 4,569 LVT to RVT
     - 7.58
     - 7.597 mW, setup +10.9 ps, hold +6.3 ps (``--only slack,clocks,electrical,power``); dropped for the clock
       shift in its views
   * - ``lp-tile-9``
     - 91 SLVT to LVT, 4,522 LVT to RVT
     - 
     - see "Sign-off of the low-power layouts"

From 80 ps down every group was taken back: the worst path inside stays at its start of 4.9 ps in the flow, and
any group that slows it at all goes back. Sign-off read the tile's worst setup at +11.6 and +10.9 ps where this
flow reads 4.9 ps inside the tile; the floor keeps the flow's reading, since the tile keeps 10 ps in sign-off.

The top
-------

The top is laid out afresh from the patched RTL's netlist, with the scripts of release 1.1's top and its rounds
on the routed database (``flow/top_lp``), spare cells, and a last round that recovers power. The runs so far:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``lp-top-1``
     - power priced at every stage, regular-threshold cells free
     - the broadcast took regular-threshold cells (33,981 in all), and setup missed by 218.7 ps after routing,
       against 38.2 ps for release 1.1's top at the same stage; stopped
   * - ``lp-top-2``
     - power priced at every stage, regular-threshold cells kept out
     - the setup repair on global routes added 10,642 buffers (release 1.1: 65), and setup missed by 101.3 ps after
       routing; stopped
   * - ``lp-top-3``
     - power priced at placement only; spares; the broadcast's nets at twice the spacing; release 1.1's tile views
     - setup -40.8 ps after routing and -3.0 ps after the last hold round; the broadcast's coupling stayed at
       52.2 pF (50.9 pF at release 1.1), so the spacing gained nothing; the stage power read 46.0 mW against
       44.3 mW on release 1.1's ECO layout; ``repair_timing -recover_power`` changed no cell at that slack
   * - ``lp-top-4``
     - no pricing and no spacing; the views of ``lp-tile-5``
     - setup -146.1 ps after routing, at the tiles' ``hdr_in_data``: the tile's input paths had taken 30 ps more
       (the tile section); stopped
   * - ``lp-top-5``
     - the views of ``lp-tile-6``
     - setup -127.7 ps after routing; hold at the tiles' ``lmap_data`` 110 ps short on global routes, which the
       hold repair did not mend; stopped
   * - ``lp-top-6``
     - the views of ``lp-tile-7``; every hold repair pads only the ends that miss its margin
     - setup -26.9 ps after routing (release 1.1: -38.2 ps) and +8.0 ps after the last hold round, hold +3.2 ps in
       the flow; 3,051 hold cells against 5,289; the swap took 9,236 cells at 200 ps, and the step to 150 ps cost
       48.4 ps and was taken back whole
   * - ``lp-top-7``
     - the same layout; the swap in groups of 500
     - 10,236 cells swapped, setup +8.1 ps and hold +3.1 ps in the flow, stage power 43.1 mW; 30,477 routed logic
       cells
   * - ``lp-top-8``
     - on the views of ``lp-tile-8``; the repair on global routes without its repair of slew and load limits,
       which had buffered 4,405 nets (4,495 buffers) of which 272 broke a limit
     - placement -3.9 ps (``lp-top-7``: +87.1 ps) and route -158.5 ps with 35,412 cells, -284.9 ps after the last
       hold round; stopped, and the limit repair restored
   * - ``lp-top-9``
     - on the final views of ``lp-tile-9``, whose port arcs lie within 0.4 ps of ``lp-tile-7``'s
     - route -75.5 ps (``lp-top-7``: -26.9 ps); the second setup round ended at -174.3 ps on one collector path;
       stopped
   * - ``lp-top-10``
     - on the tile's views before its swap, which give ``lp-top-7``'s layout through the first rounds; a hold margin
       of 5 ps in shift mode at the tiles' inputs; the swap held to setup and hold floors of 6 and 3 ps, with every
       cell of the clock network kept
     - 12,236 cells swapped; array 112.0 mW and setup +10.3 ps in sign-off, but hold +1.4 ps in shift mode from
       ``axi_rst_n`` into its synchronizer, whose swapped first stage took 7.6 ps of hold time
   * - ``lp-top-11``
     - the cells that input ports reach kept from the swap too; 7 ps at the tiles' inputs
     - 11,435 cells swapped; hold -0.03 ps in sign-off on the same path: the round of clock leaves and the swap
       move its clocks, and no round after them timed shift mode
   * - ``lp-top-13``
     - a last hold round in shift mode after the swap
     - hold +1.9 ps at ``u_tile_3``'s ``hdr_in_data``: the round for the tiles' inputs set their pins aside with
       the registers' data pins, since the timer takes a tile's view for a register
   * - ``lp-top-14``
     - the tiles' pins taken out of the set-aside ends by name; 6 ps at the tiles' inputs
     - setup +10.5 ps and hold +3.1 ps in sign-off (``--only slack``); 11,469 cells swapped, 3,063 hold cells,
       30,489 routed logic cells
   * - ``lp-top-16``
     - the swap keeps every cell on a path to an output port too (4,482 port-path cells kept, 10,296 swapped), and
       the output ports get their 12 ps back after the swap and in the last round; run on a copy of the layout
     - flat timing meets all eight checks (functional hold +6.4 ps, shift hold +3.2 ps at FF), where ``lp-top-14``
       missed shift hold at three output ports by 1.1 ps; but hold +2.3 ps in sign-off at a scan link of the
       collector, whose registers now stay LVT (+3.2 ps in this flow, against the last round's 3 ps)
   * - ``lp-top-17``
     - the last round's margin in shift mode at 4 ps
     - see "Sign-off of the low-power layouts"
   * - ``lp-top-12``
     - a third try at the cells: placement prices a percent of the period at 10% of cell area in place of 20%
     - placement +90.3 ps with 21,531 cells (21,829 at 20%), but route -163.3 ps with 38,575 cells, 13,367 of them
       buffers on the broadcast (about 10,150 before); stopped

Power priced in the repairs costs the top more than it saves, because its power lies in the broadcast's wires,
which any repair of the column's timing must drive, and not in cells that the repairs can shrink.

A swap of threshold voltage shows what the cells can give. On release 1.1's ECO layout with its extracted wires,
the 20,531 LVT cells whose setup slack exceeded 60 ps took their regular-threshold cells, which lowered the stage
power from 44.3 to 43.4 mW and left the worst setup slack at +5.4 ps. Taken in one step down to 25 ps, the swap
broke setup by 27.2 ps, since cells on one path slow each other. The last round of the low-power top therefore
swaps in steps from 200 ps down to 20 ps, in groups of 500 cells with the most slack first, and takes back each
group that costs the worst slack more than 0.5 ps. On ``lp-top-7`` every group below 150 ps did, so the swap
stopped at 10,236 cells. From ``lp-top-10`` on, groups of 200 go back only when setup falls below 6 ps or hold
below 3 ps (the top's sign-off goals are 4.3 and 2.5 ps), which took the swap to 11,469 cells (``lp-top-14``);
from 80 ps down
every group still went back. Three kinds of cell keep their threshold: the clock network, found by tracing
each clock to the registers' clock pins (the names alone missed a plain delay buffer in the tile), every cell
that an input port reaches, since shift mode lets every input change at the mean clock arrival and this round
times functional mode alone, and spare cells. The swap gains little at the top: its cells leak 0.3 mW in all,
and their energy lies mostly in the wires they drive.

The top's flow follows small changes far. The tile's swap keeps its port arcs within 0.4 ps, yet on its final
views the top routed 49 ps worse than on the views before it (``lp-top-9`` against ``lp-top-7``), and missed by
174 ps after the setup rounds. The top is therefore laid out on the tile's views as routed, before the swap
(``build/lp/tile/route_views``), and signed off, timed flat and handed off on the final ones.

Sign-off of the low-power layouts
---------------------------------

The recovered tile (``lp-tile-9``) had one whole sign-off run with ``--record`` (``tile-lp-signoff-2``): OPEN on
the mutant check alone, 25 of 30 as before, with 26 checks passed, its three goals among them: 7.600 mW, setup
+11.6 ps and hold +6.3 ps. Its final netlist is proved equivalent to the RTL, its chains shift, and the four-state
reset and spare checks pass (``lp-checks-1``).

The top had two whole runs with ``--record`` on the tile's final views and run. On ``lp-top-14``
(``top-lp-signoff-2``, 68 minutes) it failed on two goals alone, the top's own cells at 37.88 mW and 30,729
placed cells, with ``levels`` open on the tile's mutant row and 27 checks passed. Flat timing then missed hold in
shift mode at three output ports by 1.1 ps (``lp-flat-timing-2``), which ``lp-top-16`` and ``lp-top-17``
mend. The two goals are plain misses in ``signoff/pending`` after three attempts each (the top's table above:
``lp-top-1`` to ``lp-top-3``, ``lp-top-7`` and ``lp-top-15`` for power; ``lp-top-6``, ``lp-top-8`` and
``lp-top-12`` for cells).

The rebuilt top, ``lp-top-17`` (commit ``184fed3``, the flow of ``516b722``), had one whole run with ``--record``
on the same tile (``top-lp-signoff-3``, 67 minutes): OPEN on ``levels`` and on the two goals in
``signoff/pending``, with 27 checks passed, DRC, LVS, routing, drop, gate simulation and the mutant check among
them. Flat timing passes all eight checks (``lp-flat-timing-3``), the per-instance drop report passes on 18
rows (``lp-ir-2``), and the final netlist, scan shift, four-state reset and spare checks pass
(``lp-checks-2``); ``make targets-lp`` fails only the top's routed logic cells.

.. code-block:: text

   OPEN  goals        4 of 6 items passed, 0 s
           fail own_power_mw: 37.907 (at most 35) [open: ...]
           fail placed_cells: 30731 (at most 28240) [open: ...]
   SIGNOFF OPEN hed_top_lp (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna,
   rebuilt, faults, record


.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Low power
     - Goal
   * - array power at the peak workload
     - 125.52 mW
     - 112.06 mW (-10.7%)
     - at most 113.0 mW
   * - tile power
     - 9.13 mW
     - 7.60 mW (-16.8%)
     - at most 8.2 mW
   * - the top's own cells
     - 39.04 mW
     - 37.91 mW (-2.9%)
     - at most 35.0 mW, missed
   * - the top's routed logic cells
     - 32,712
     - 30,491, and 240 spares
     - at most 28,000, missed
   * - setup at the top and in the tile
     - +4.3 and +18.2 ps
     - +10.4 and +11.6 ps
     - at least +4.3 and +10 ps
   * - hold at the top and in the tile
     - +2.5 and +4.4 ps
     - +4.4 and +6.3 ps
     - at least +2.5 and +4.4 ps
   * - flat setup, functional hold and shift hold
     - +4.6, +4.4 and +2.0 ps
     - +4.9, +6.4 and +4.2 ps
     - no lower

The tiles give 12.2 of the 13.5 mW that the array saves, eight times 1.53 mW. The top's own cells give 1.1 mW:
the broadcast's wires, which draw 16.8 mW of them in switching alone, stay as they were (generated tables
"Power and cells of hed_top_lp" and "... hed_tile_lp" in ``runs/lp``, ``make power-breakdown-lp``).

Spare cells
-----------

Both low-power layouts carry spare cells for metal-only changes, placed after the timing-driven placement and
before the clock tree (``flow/spares.tcl``). A group holds two INVx1, a NAND2x1, a NOR2x1, an AOI22x1, an OAI22x1,
an AO22x1 (the kit has no multiplexer cell, so this gate and an inverter of the group stand in for one) and two
DFFHQNx1, all LVT, with one TIELOx1 that holds every input, the flip-flops' clock and data pins included. The
outputs stay open, and the flip-flops are in no chain. The gates and ties are kept from every repair by
``set_dont_touch``; the flip-flops sit on the tie net, which the tree builder does not take as a clock.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Check
   * - tile
     - 25, on a 5 by 5 grid over the core
     - 250
     - ``make spares-tile-lp``: tied, open and off the clock; with the power table of ``lp-tile-7``, 1.03 uW of
       leakage and no internal or switching power
   * - top
     - 24, in eight rows across the west spine, against the tiles' west edges and in the east spine
     - 240
     - ``make spares-top-lp``: tied, open and off the clock; with the power table of ``top-lp-signoff-3``, no
       internal or switching power

The flow's own stage checks leave out clock pins that sit at a constant, and the floorplan and scan-chain checks
leave spare flip-flops out of the chains. The early sign-off check found nothing to report on them.

Open
----

- The top's own power and its routed logic cells miss their goals, plain misses in ``signoff/pending``: the
  broadcast's wires set the first, and the repeaters along the column (about 9,000 from the timing-driven
  placement and 4,500 from the limit repair on global routes) the second.
- Release 1.2 is not cut: ``make`` builds the low-power layouts and ``make signoff`` signs them off, but the one
  whole run from a clean checkout with ``--record`` and ``--release`` has not been made.
