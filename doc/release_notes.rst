Release 1.0
===========

Release 1.0 hands over the header editor array at both levels: the edit tile
``hed_tile`` with four threads, and the top ``hed_top`` with eight tiles, the
microcode store, the label and QoS maps, the collector and the AXI4-Lite port.
The RTL is the one frozen at commit ``c5afaca``, with a top latency of
``L + 4``, 42 cycles.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Contents
   * - design
     - the RTL of both levels, one module per file, with wrappers for the
       SRAMs, clock gates and synchronizers, and simulation models of the SRAMs
       and the clock gate cell
   * - views
     - for each level GDS (the top's with the tiles merged), LEF, Liberty at SS,
       TT and FF, netlist, SPEF at each corner and SDC, built by ``make views``
       (integration notes, section Views and how to build them)
   * - constraints
     - SDC of each level in functional and shift mode
   * - flow
     - synthesis, floorplan, scan swap and stitching, power grid, placement,
       clock tree, routing, ECO and view scripts of each level, driven by make,
       with the tool-specific parts under ``tools/``
   * - scripts
     - bump lattice and bump map, per-instance drop report, flat timing
       comparison, floorplan and target checks, scan chain tracer and scan chain
       map, GDS merge, pictures
   * - checks
     - the sign-off configuration of each level, the self-checking testbench of
       the top and the tile's own testbench, the reference model and its tests,
       the project's own checks, continuous integration (``make ci``) and the
       release sign-off (``make signoff``)
   * - documents
     - specification, interface description, design review, integration notes,
       grid plan, scan chain map, and the run table and records

Changes since the first full pass
---------------------------------

The first full pass took both levels to GDS and views, and both whole sign-off
runs ended OPEN. These changes followed.

Top setup closure
~~~~~~~~~~~~~~~~~

The layout of the first pass (``top-eco-1``) missed setup at SS by 220 ps. We
made four changes to the top's flow (run record "Top setup closure, first
round"):

- Every hold repair of the top mends only the ends that miss its margin. In a
  trial on global routes this took 935 hold cells in place of 4,024, and the
  worst map request path had carried eight of them.
- The collector chains take the tiles' valids alone, and the join gate ahead of
  each output register applies the core reset. The reset had run 612 um for
  9 um between the two registers.
- The clock tree balances the tiles' clock pins against the top's registers,
  with up to four buffers in front of a tile whose registers would be clocked
  early.
- Two ECO rounds run on the routed database, a shift-mode round and then a
  functional one. The functional round moves a tile's clock by one delay
  buffer where the paths on one side of the tile miss by 28 ps more than on
  the other, and repairs setup and hold on the extracted wires. It comes last
  because the shift-mode round's slew repair had put weak buffers on the
  broadcast (-51.8 ps became -102.4 ps in the other order).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``top-signoff-3`` on ``top-eco-1``
     - ``top-signoff-4`` on ``top-eco-6``
   * - setup WNS at SS (ps)
     - -220.2
     - -53.2
   * - failing setup endpoints
     - 1,443
     - 71
   * - hold WNS, worst mode and corner (ps)
     - +9.3
     - +1.0
   * - router violations
     - 54
     - 31
   * - LVS shorts
     - 8
     - 0
   * - pins over the slew limit
     - 9
     - 0

A second functional round on the first one's extracted wires, tried on
``top-eco-6`` as ``top-eco-7``, moved setup on the router's extraction from
-45.1 ps to -27.6 ps, and it is now part of the flow. The last rounds gained
three guards from sign-off and flat timing (run record "Top setup closure",
section ECO rounds):

- slew is repaired once more with ``scan_en`` free and a 15% margin, because
  sign-off judges the scan enable tree, which case analysis hid from repair
  (one leaf at 0.36 ns against 0.32 ns);
- the output ports keep 12 ps of hold margin in both modes, because flat timing
  counts their budgets from the whole array's mean clock arrival;
- a tile's clock moves only where its registers stay within 38 ps of the top's.

That layout (``top-eco-13``) met setup by 4.7 ps at SS and hold by 0.9 ps
at FF in sign-off (``top-signoff-9``), and the flat array by 4.1 and 3.4 ps
(``flat-timing-3``), but one clock leaf failed the slew limit at TT (next
section).

Clock leaves
~~~~~~~~~~~~

Sign-off read 72.4 ps of clock slew at TT, against 60 ps, at 11 of 2,901 clock
pins, all on one leaf that drives the clock pins of two SRAMs beside eleven
flip-flops (57 fF). The first ECO round had taken it one step up, from BUFx4 to
BUFx8, and no further. Taking every step there moved the functional rounds'
result to -2.9 ps (``top-eco-14``), and a third functional round did not bring
it back (``top-eco-15``). A fifth ECO round, after the others, now resizes each
leaf still over 55 ps at SS until it meets, and repairs hold on the paths that
its sinks launch, with the rest of the layout left as it was (run record "Top
setup closure", section Clock leaves). On the final layout (``top-eco-16``) the
clock slew at TT is 46.6 ps and the top registers' skew 34.3 ps, setup +4.7 ps
at SS and hold +0.9 ps at FF in sign-off (``top-signoff-13``), and the flat
array meets by +4.2 ps (setup) and +3.4 ps (hold, ``flat-timing-4``).

Tile shift-mode budgets
~~~~~~~~~~~~~~~~~~~~~~~

In shift mode only ``scan_in`` and ``scan_out`` meet the tester, and they may
change at the mean clock arrival. Every other tile port meets a register of the
top, which shifts on the same clock, so those ports keep the functional 40 ps
hold budget. The hold repair at the tile's ports no longer pads the functional
inputs to 0 ps. The ``scan_out`` pins keep 15 ps of hold margin, because flat
timing counts their budget from the mean clock arrival of the whole array. The
routed tile went from 30,588 to 28,595 cells and from 5.98 to 5.57 mW over the
whole workload run, with its drop unchanged at 0.30% (``tile-signoff-8``).

Grid halo at the tile edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's M5 and M6 straps stop one halo (four rows, 1.08 um) short of each
tile's south and north edges. Left to the strap pitch, they had ended 0.17 to
1.6 um below the tiles, and under ``u_tile_1``, where they came closest, the
router left 31 M5 spacing violations along the tile's south pins
(``top-eco-6``). Every layout since has routed with no violation. At the west
and east edges the straps run on to the tiles: a halo there raised the top's
VSS drop to 1.83% (``top-ir-5``).

Per-instance drop report
~~~~~~~~~~~~~~~~~~~~~~~~

- The report takes the tiles by their exact instance names. The delay buffers
  in front of the tiles' clock pins had been counted as tiles, with the tile's
  own drop added, and are now counted with the top's cells.
- The tile's own drop, from its sign-off run at the workload's power, is now
  scaled to 1.25 times the peak power like the top's share. The last recorded
  report (``top-ir-4``) added it unscaled, 0.30%, to the top's drop at each
  tile. On the final layout every row passes (``top-ir-7``): the top's cells
  and SRAMs 1.50% (VDD) and 1.54% (VSS), the worst tile 1.47% in all.
- The report ends in a verdict line, and continuous integration runs it on a
  bad case (a tile at 0.70%, 0.875% once scaled) that must fail.

Final-netlist equivalence
~~~~~~~~~~~~~~~~~~~~~~~~~

``make eq-final-tile`` and ``make eq-final-top`` prove each level's final
netlist equal to its RTL, with ``scan_en`` (and at the top ``scan_mode``) held
low. Both sides start from a reset. In the tile it is held for 4 cycles,
because the tree's copies of each clock gate leave registers that only the
reset pairs. At the top both resets are held for 8 cycles, which pass the
synchronizers and the tiles' reset registers. Until then only the placed tile was proved, and the routed tile
gave no answer. These checks stand behind the functional constraints' false
paths to the SI pins, and both are steps of ``make signoff``.

The tile's own testbench
~~~~~~~~~~~~~~~~~~~~~~~~

The tile had been graded by the top's testbench through ``u_tile_0``. It now
has a testbench of its own at its ports, written from the specification and
the interface description, with eleven runs (run record "Tile sign-off",
section The tile's own testbench).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 11 runs pass
   * - coverage
     - lines 100% (301 of 301), branches 100% (79 of 79)
   * - gate-level simulation
     - 22 of 22, both netlists from four starts
   * - mutants
     - 25 of 30 caught, 19 of 20 in control logic

The mutant check stays at 25 of 30, with the same five survivors as under the
top's testbench. None of them changes a tile port under the stimulus that the
specification allows.

Pipelined column, tried and withdrawn
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every setup miss of ``top-signoff-4`` lay on wire across the 750 um column. We
tried an RTL with one more register stage in each half of the column for the
broadcast, a collector register per half with replicated half valids, and the
core reset registered in the dispatcher. The top latency grew from ``L + 4`` to
``L + 6``, and the RTL checks passed, but the layout did not route.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement of the new stages
     - Result
   * - ``top-route-15``
     - free
     - the stages drifted toward mid-height; 27,071 router violations and
       -103.9 ps on the flow's extraction
   * - ``top-place-6``, ``top-route-16``
     - held between the middle tiles of each half
     - +148.7 ps at placement, but global routing asked for up to 658% of the
       tracks in the 20 um east spine; stopped before detailed routing

The change was withdrawn, and the frozen RTL stays (run record "RTL freeze",
section Pipelined column paths, tried and withdrawn).

Flow, limits and documents
~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``make views`` builds both levels' views and ``make signoff`` runs the
  release's sign-off, listing each step's verdict. For this release a clean
  checkout built both layouts, equal in their DEFs to the working build, and
  ``make signoff`` there passed all eleven steps (tile OPEN, top OPEN, flat
  timing, drop report, both equivalences, scan shift and reset at both levels,
  targets) in 105 minutes.
- ``make`` now runs ``make signoff`` after the layouts, since the drop report
  takes the top's workload power from its sign-off run and the flat timing
  compares with both levels' runs; the layouts alone no longer run the drop
  report.
- The sign-off power check of both levels averages the workload run over its
  window of full issue, which both testbenches print, where it had averaged the
  whole run with its loading. The tile's power rose from 5.57 to 9.13 mW and its
  drop from 0.30% to 0.35% on the window (``tile-signoff-9``).
- The limits are copied unchanged from the locked set. They include the SRAM
  power offsets that bring each SRAM to its specified total in the sign-off
  drop check, and the tile's die-area goal.
- ``make bump-map`` draws the bump lattice over the final layout with each
  tile's offset, and ``make scan-map`` writes the scan chain map from the final
  netlists.
- The integration notes are rewritten for chip integration.

After release 1.0
-----------------

Release 1.0 was not signed off, and neither is the layout that follows it:
the tile's mutant check holds both levels open. These changes were made on the
layout of release 1.0 and go into release 1.1.

- The locked limits now give only the microcode store and the label map a
  power offset (2.39 and 0.43 mW), and charge the QoS map its placeholder
  3.48 mW, 2.5 mW over the specified 1 mW. The sign-off run's power and drop
  checks therefore ran for the first time, and the two pending rows that had
  stood for them were removed.
- The drop check failed at the QoS map (1.90% on VDD, 1.96% on VSS, against
  1.6%). The QoS map now has M5, M6 and M7 straps of its own, inserted at the
  start of the top's routing (grid plan, section SRAMs). The placement and
  clock tree are those of release 1.0, and the five ECO rounds close as
  before (``top-eco-17``).
- On that layout sign-off missed hold at FF by 1.6 ps at ten dispatch register
  bits, on paths between two clock gates' trees that it reads 5.4 ps worse
  than our flow. A sixth ECO round repairs hold on the data pins of the top's
  own registers with an 8 ps margin under the functional constraints (run
  record "Top setup closure, first round", section Hold against sign-off). The
  current layout is ``top-eco-18``, and the tile's is unchanged.
- The tile's five mutant survivors were read one by one (run record "Tile
  mutant survivors"). None has a counterexample within the legal stimulus, the
  testbench is unchanged and the mutant check stays open at 25 of 30.
- ``make signoff`` labels each step PASS, OPEN or FAIL from its result line
  and fails unless every step passes. ``make signoff SIGNOFF_OPTIONS=--record``
  records both levels.

Release 1.1
-----------

Release 1.1 is commit ``3e2d7f0``: release 1.0 with the changes above and its
first late functional change, ECO 1, made on the routed top. Its figures come
from one whole ``make signoff`` on a clean checkout of that commit with an
empty build folder (run ``release-1.1``, 3 h 32 min; run record "ECO 1:
errored-header count", section Release 1.1). The commits after it add that
run's records and figures (``runs/``, ``runs/signoff.csv``, README and
documents) and change no source, script or configuration. What changed from
1.0:

- The QoS map's own M5, M6 and M7 straps, which bring the top's drop at the
  QoS map from 1.90% and 1.96% to 1.54% (VDD) and 1.50% (VSS) in sign-off
  (``top-signoff-18``, grid plan section SRAMs).
- The sixth ECO round, hold on the top's own register data pins with an 8 ps
  margin, which took the sign-off hold at FF from -1.6 ps (``top-signoff-17``)
  to +1.7 ps (``top-signoff-18``).
- ECO 1, the errored-headers register at ``0x900C`` (interface description,
  section Register map; integration notes, section Registers added by ECO 1).
  The frozen RTL and the top's layout ``top-eco-18`` stay as they are, and the
  change is one patch (``eco/errcount.patch``) that ``make`` applies to a copy
  and then makes on the routed database as a stage of its own (run record
  "ECO 1: errored-header count"). The top's sign-off configuration for it is
  ``signoff/hed_top_errcount.toml``, and the hand-off views of the top come
  from the ECO layout. In the release run its sign-off passes every check but
  ``levels``, which reads the tile's open mutant check (``eco1-signoff-3``
  with ``--record``, ``eco1-signoff-4`` with ``--release``); flat timing,
  the per-instance drop report and the own checks pass (``flat-timing-8``,
  ``eco1-ir-1``, ``eco1-checks-2``).

After release 1.1
-----------------

These changes go into release 1.2. The power recovery takes power and cells
out of both levels without changing any function (run record "Power
recovery"), and ECO 2 mends two faults of the AXI port at the resets (run
record "ECO 2: the AXI port at the resets"). The RTL is the frozen RTL with
the patches of ECO 1 and ECO 2, and the testbench and its data are locked, so
ECO 2's patch carries its test changes as ECO 1's did. ``make`` now builds the
low-power layouts of both levels (``build/lp/tile`` and ``build/lp/top``), and
``make signoff`` signs them off; release 1.1 stays buildable from commit
``3e2d7f0``, and its layouts by their own targets (``make handoff-tile
handoff-eco``).

- Power by component and cells by role for each level, from the sign-off
  runs (``make power-breakdown``, ``make power-breakdown-lp``; design review
  R13).
- The tile keeps release 1.1's synthesis, floorplan, outline and pins. Its
  placement and repairs price the power of the workload's window of full
  issue, give the slack beyond their target to power with regular-threshold
  cells free, and keep the input paths 35 ps shorter than the constraints so
  that the top keeps its time at the tile's inputs: 9.13 to 7.82 mW in
  sign-off (``lp-tile-7``, ``tile-lp-signoff-1``).
- A threshold swap on the routed tile, which keeps every cell on its port
  paths and clock network: 7.82 to 7.60 mW in sign-off, setup +11.6 ps and
  hold +6.3 ps (``lp-tile-9``, ``tile-lp-signoff-2``).
- The top is laid out afresh from ECO 1's netlist, on the tile's views as
  routed before its swap (design review R15). Its hold repairs pad
  only the ends that miss their margin (3,065 hold cells against 5,289), and a
  last round swaps cells with setup slack to regular threshold, held to
  floors of 6 ps of setup and 3 ps of hold, with the clock network and the
  cells that input ports reach kept. A last hold round in shift mode follows
  it (design review R16).
- Spare cells at both levels for changes in metal alone: 25 groups (250
  cells) in the tile and 24 groups (240 cells) at the top (integration notes,
  section Spare cells), checked by ``make spares-tile-lp spares-top-lp``.
- The project's own checks read the low-power layouts: flat timing, the
  per-instance drop report, the final-netlist equivalences, scan shift,
  four-state reset and targets, which now also hold the top's routed logic
  cells to 28,000 with spare cells counted apart (``make cells-bad``).
- ECO 2 (``eco/axi_resets.patch``, applied after ECO 1's; design review R17
  and R18). The memory engine, with its pending access, counters and status,
  takes the core reset two cycles after the datapath and leaves it one cycle
  after, and the AXI slave takes no access from the datapath's first reset
  cycle to the engine's last, so no handshake completes while the engine is
  in reset and the first header after a reset is still counted. A status read
  whose response an AXI reset drops clears neither status bit. The interface
  description gives the new reset cycles, and the core and AXI reset runs of
  the testbench start with a test of each fault.
- The low-power top takes ECO 2 on its routed database, as release 1.1's top
  took ECO 1: the patch is derived by value from the two netlists and made
  with every start cell in place, then repaired in two functional rounds and
  a shift-mode hold round, and a last round pads the output ports' hold in
  shift mode to 24 ps for flat timing's reference (design review R19). Laid
  out afresh from the netlist with both patches, the top had ended 127 to
  347 ps short along the column.
- A last stage of the top mirrors one 16-drive clock leaf, which stood at
  a row's end past the last via of its VSS rail, about its input pin onto the
  VSS strap beside it, with its input wire kept as routed,
  so that the per-instance drop report keeps the top grid within its 1.6%
  share (1.54% on VSS; design review R20).
- ``make signoff`` runs from an empty build folder as well as after
  ``make``: the top's GDS, views and drop report build the tile's final views
  that they read, and the verdict of the target report names each miss with
  its figure (integration notes, section Release sign-off).
- Tried and dropped, each with its run in the run record: power priced in
  the top's repairs, twice the spacing on the long nets along the column,
  ``repair_timing -recover_power``, the repair on global routes without its
  limit repair, and a lower price of time in area at the top's placement.

Known issues
------------

The open items of this release, and the sign-off state of each level, are
listed in the status section of the README.
