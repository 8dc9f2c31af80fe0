Project's own checks
====================

These checks cover what the sign-off command does not: the scan chains, a
four-state reset, flat timing across the hierarchy, the drop at each tile
instance, and the targets that no sign-off check measures. Each has bad inputs
in ``tests/cases`` that it must reject, and continuous integration runs those.
The first section gives every check on the final layouts, the tile of
``tile-route-5`` and the top of ``top-eco-18``, each step of ``make signoff``
run on its own in a clean checkout of commit ``be3c4dd``. The sections after it keep the
detail of the runs on the earlier layouts (the tile of ``tile-route-4`` and the
top of ``top-eco-6``), as the figures there say.

On the ECO layout
-----------------

The top's checks on the layout of ECO 1 (``eco1-layout-1``, commit
``2597047``), each step run on its own in the working checkout, with the tile
of ``tile-route-5`` (``eco1-checks-1``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - final netlist against the patched RTL, ``scan_en`` low
     - equivalent, from a reset of 8 cycles
     - ``make eq-final-eco``
   * - scan shift, all 36 chains
     - pass: 55,320 flip-flops, the top's chain 2 now 760 long with the ECO's
       35, no mismatch
     - ``make scan-shift-eco``
   * - four-state reset
     - pass, 598 samples, none unknown or wrong
     - ``make reset-x-eco``
   * - targets that sign-off does not measure
     - 32 lines, none failed: top SLVT 0.0% of 32,712 logic cells, channels
       11.862 and 11.904 um, tiles -17.0 to +22.9 ps from the top registers'
       mean, tile latency 38 cycles
     - ``make targets-eco``
   * - flat timing, functional mode
     - setup at SS +4.6 ps, hold at FF +4.4 ps, no endpoint failing
     - ``make flat-timing-eco`` (``flat-timing-7``)
   * - flat timing, shift mode
     - hold at SS +5.7 ps and at FF +2.0 ps, no endpoint failing
     - ``flat-timing-7``

The release run of 1.1 (``release-1.1``, a whole ``make signoff`` in a clean
checkout of commit ``3e2d7f0``) ran each of these again on the same layout,
with the same results (``flat-timing-8``, ``eco1-checks-2``), and the
per-instance drop report of the ECO layout (``make ir-eco``, ``eco1-ir-1``):
IR DROP PASS on all 18 rows, with the top's cells at 39.04 mW from the
record run's workload and the SRAMs at 6, 4 and 1 mW; 1.51% (VDD) and 1.50%
(VSS) for the top's cells and SRAMs, and 1.46% in all at the worst tile
(``u_tile_4``, VDD, with its own 0.43%).

On the final layouts of release 1.0 and after
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - scan shift, all 36 chains
     - pass: 32 tile chains of 1,637 flip-flops and 4 top chains of 725 or 726,
       no mismatch
     - ``make scan-shift-top``, ``scan-shift-tile``
   * - four-state reset
     - pass at both levels
     - ``make reset-x-top``, ``reset-x-tile``
   * - final netlist against the RTL, ``scan_en`` low
     - equivalent at both levels, from a reset of 4 (tile) and 8 (top) cycles
     - ``make eq-final-tile``, ``eq-final-top``
   * - flat timing, functional mode
     - setup at SS +3.3 ps, hold at FF +4.1 ps, no endpoint failing
     - ``flat-timing-6``
   * - flat timing, shift mode
     - hold at SS +8.2 ps and at FF +3.5 ps, no endpoint failing
     - ``flat-timing-6``
   * - per-instance drop at 1.25 times the peak
     - top cells and SRAMs 1.51% (VDD) and 1.46% (VSS), worst tile
       1.46% in all with its own 0.43%; ``IR DROP PASS`` (estimate: SRAMs
       at 6, 4 and 1 mW)
     - ``top-ir-9``
   * - targets that sign-off does not measure
     - 32 lines, none failed: SLVT 7.3% (tile) and 0.0% (top), tile outline
       1.199 and 55.8% at the floorplan, pin sides and layers, channels 11.86 and
       11.90 um, tiles -13.8 to +26.1 ps from the top registers' mean, tile
       latency 38 cycles
     - ``make targets``

Flat timing on the final layouts first missed hold by 6.0 ps at 117
``hdr_out_data`` ports in functional mode and by 5.1 ps at 12 AXI outputs in
shift mode (both at FF), against output budgets that count from the whole
array's mean clock arrival, 8.8 ps after the top's own. The top's ECO now gives
the output ports 12 ps of hold margin in both modes (the top's closure record,
section ECO rounds). The earlier miss at ``scan_out[3]`` (-5.7 ps in
``flat-timing-2``) is gone, since the tile's chain ends keep 15 ps of hold
margin: it read +11.1 ps on ``top-eco-11``, and in ``flat-timing-3`` and
``flat-timing-4`` every hold end in shift mode at FF meets by 3.4 ps or more.

Scan shift
----------

``make scan-shift-top`` traces each chain from its ``scan_in`` bit to its
``scan_out`` bit through the top's netlist and the tile's under every instance,
then shifts a random sequence 256 bits longer than the longest chain through
all 36 chains at once in the simulator, with the kit's cell models and no
timing, and compares every output bit in every cycle.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flip-flops each
     - Inverting
     - Bits compared each
     - Mismatches
   * - 0 to 31 (tiles)
     - 1,637
     - yes
     - 257
     - 0
   * - 32 to 34 (top)
     - 725
     - yes
     - 1,169
     - 0
   * - 35 (top)
     - 726
     - no
     - 1,168
     - 0

55,285 flip-flops lie on the chains, and none is left off. The bad inputs (a
scan enable tied low inside chain 2, a scan input fed from logic in chain 1)
fail as they should. The simulation has no delays, so shift timing is left to
the sign-off run's shift mode.

Four-state reset
----------------

``make reset-x-top`` starts the final netlists from all-X, holds both resets for
their minimum lengths and checks every control output in every cycle from the
reset outcome that the interface description gives (cycle r+3). 598 samples
were checked, none unknown or wrong. ``s_axi_rdata`` stays unknown while
``s_axi_rvalid`` is low, and ``scan_out`` in functional mode, which both are
allowed to. The tile alone (``make reset-x-tile``, 233 samples) brings its
request valids low at r+2 and its map addresses to zero at r+3, as the interface
description now says; the first run had checked the addresses at r+2 and failed
on them.

Targets
-------

``make targets`` (``build/targets/targets.txt``) measured:

.. list-table::
   :header-rows: 1

   * - Target
     - Measured
     - Verdict
   * - SLVT share
     - tile 11.9% of logic cells (10.2% of all instances), top 0.0%
     - pass
   * - tile outline and utilization
     - 1.199, 55.8% at the floorplan, 65.9% routed
     - pass
   * - tile pin sides and layers
     - every port group on its edge, M1 to M6
     - pass
   * - top layers
     - signals on M1 to M7, M8 and M9 supply only
     - pass
   * - channels
     - 11.862 um between tiles, 11.904 um under tile 0
     - pass
   * - tile latency
     - 38 cycles for all 575 headers of ``gaps`` and all 2,500 of ``workload``
     - pass
   * - clock insertion and skew at SS
     - tile 181.5 ps mean, 38.5 ps skew; top clk 520.8 ps mean, 49.2 ps skew;
       101.8 ps over all 55,195 registers of the array
     - reported
   * - clock balance of the tiles
     - tiles from -23.5 to +39.8 ps of the top registers' mean arrival
       (``top-eco-1``: -57.0 to +3.7 ps)
     - pass, within 42 ps

The requirements set no figure for the tiles' balance. The check holds each
tile's registers to the top registers' mean arrival within the bar that
sign-off applies to port registers (the larger of 5% of the period and 30 ps,
42 ps for ``clk``), because both levels count their port budgets from their own
mean arrival.

An input that is missing or can't be read fails each line that needs it as
not measured, and the report still ends with its result line. ``make
targets-bad`` checks this with a tile LEF that is not there: the top's cell
counts, both channels and the clock balance must fail so, and the script of
commit ``c741517`` failed that case by stopping without a result line.

Flat timing
-----------

``make flat-timing`` (runs ``flat-timing-1`` on ``top-eco-1`` and
``flat-timing-2`` on ``top-eco-6``) times the top's final netlist with
the tile's linked under all eight instances, each level's own parasitics
(``read_spef -path`` for every tile) and the top's constraints, one session for
each mode and corner, and compares the result with each level's sign-off run.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - flat-timing-1 (ps)
     - flat-timing-2 (ps)
     - Top alone, top-signoff-4 (ps)
     - Tile alone (ps)
   * - func SS setup
     - -210.5 (1,744 endpoints)
     - -42.4 (63 endpoints)
     - -53.2
     - +9.0
   * - func FF hold
     - -3.7 (34 endpoints)
     - +4.7
     - +4.8
     - +5.9
   * - shift SS hold
     - -2.2 (1 endpoint)
     - +12.7
     - +16.8
     - +16.8
   * - shift FF hold
     - -3.7 (33 endpoints)
     - -5.7 (1 endpoint)
     - +1.0
     - +5.7

Inside the tiles, flat hold agreed with the tile alone within 0.6 ps, and no
path runs from one tile to another. The setup misses are the top's own long
paths (on ``top-eco-6`` tile to top -42.4 ps, top to tile -40.1 ps). The hold
misses lie at the top's ports: in flat timing the port budgets count from the
mean arrival of every register, the tiles' 52,000 included, which lies 4 to
10 ps from the top's own mean, so the ports' hold moves by that much. On
``top-eco-6`` the one miss is the output ``scan_out[3]`` from the last
flip-flop of a chain in ``u_tile_0`` (-5.7 ps in shift mode at FF).
