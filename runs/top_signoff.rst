Top sign-off
============

Each run is ``make signoff-top`` on the routed top of the run named, with
``signoff/hed_top.toml`` and the tile's views and own sign-off run. The lines
below are taken from the sign-off log.

First run
---------

``top-signoff-1`` read ``top-route-7`` (45 um spine, 4,788 router violations)
and ended FAIL. Besides the layout's misses it found four faults of the
design's own files:

.. code-block:: text

   fail final/test=workload: fails from seed1: %Error: hed_tile.sv:121: Assertion failed in
        hed_tb.dut.u_u_tile_3.unnamedblk2: 'assert' failed.
   fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output":
        s_axi_bresp[0], s_axi_rresp[0]
   fail unlisted/func: 64 crossings with no [[crossing]] entry: scan_in[31] (asynchronous) to
        u_tile_7.scan_in[3] (clk), u_tile_0.hdr_out_len[1] (asynchronous) to u_collector.hdr_out_len[1] (clk), ...
   fail hold/shift/SS: -0.088951 ns (at least 0), axi_rst_n to u_axi_reset_sync.u_sync.first_stage$_DFF_P_/D;
        156 of 12769 endpoints miss

Fixes:

- the tile's assertion judged the power-up state of a tile whose reset had not
  yet arrived, from one random start of four; it now waits for the first reset
  (the RTL freeze commit);
- the two response bits are constant because the slave answers OKAY or SLVERR
  only, and are listed under ``[[allow]]``;
- the tiles tie bits 1:0 of both counts, which have no clock arc in the tile's
  view, and functional mode never samples the scan inputs: both are listed as
  static crossings with their reasons;
- hold in shift mode had never been repaired at the top: a session after the
  tree now repairs it (Top clock tree and routing, Hold in shift mode).

Second run
----------

``top-signoff-2`` read ``top-route-12`` (60 um spine) and ended OPEN, with 21
checks passing, gate-level simulation of the final netlist among them:

.. code-block:: text

   OPEN  slack     fail setup/func/SS: -0.2215 ns, u_tile_0/qmap_addr[2] to
                   u_map_server.qos_request_address[2]$_DFF_P_/D; 1440 of 9841 endpoints miss
                   fail hold/shift/FF: -0.008094 ns, u_collector.hdr_out_data[90]$_DFF_P_/QN to
                   u_collector.hdr_out_data[88]$_DFF_P_/SI; 6 of 12769 endpoints miss
   OPEN  electrical fail slew/func/SS: 45 pins over; worst hold47990/Y 0.6046 ns (at most 0.32)
   OPEN  clocks    fail slew/func/TT: 70.738 ps (at most 60), u_map_server.label_request_valid$_DFF_P_/CLK
   OPEN  ir        fail drop/VDD: 2.2351 % (at most 1.6), 14.1 mV at u_map_server.u_qos_ram.u_macro
   OPEN  lvs       fail shorts: 18 shorts
   OPEN  routing   4 of 27 items passed, markers in the east spine at y = 443 to 449 um
   OPEN  drc       3 of 8 items passed
   PASS  gatesim   24 of 24 items passed
   SIGNOFF OPEN hed_top (not signed off): 21 passed; open: routing, ir, drc, lvs, slack, clocks,
   electrical, levels, record

The slew, clock-leaf and shift-hold items went to a scripted ECO on the routed
database (Top clock tree and routing, Final route and ECO).

Final run
---------

``top-signoff-3`` read ``top-eco-1`` and ended OPEN with 22 checks passing.
The clock slew and shift-mode hold items of the second run are closed, and
hold passes in both modes at every corner (+9.3 ps):

.. code-block:: text

   OPEN  slack     fail setup/func/SS: -0.22017 ns, u_tile_0/qmap_addr[2] to
                   u_map_server.qos_request_address[2]$_DFF_P_/D; 1443 of 9841 endpoints miss
                   fail output_setup/func/SS: -0.0055 ns, u_collector.hdr_out_data[421]$_DFF_P_/QN to
                   hdr_out_data[421]; 1 of 568 endpoints miss
   OPEN  electrical fail slew/func/SS: 9 pins over; worst _14233_/A1 0.3586 ns (at most 0.32)
   OPEN  lvs       fail shorts: 8 shorts
   OPEN  ir        fail drop/VSS: 2.2695 % (at most 1.6), 14.3 mV at u_map_server.u_qos_ram.u_macro
   OPEN  routing   4 of 13 items passed; Metal_Spacing/M5: 31 at y = 119.477 um, the rest at
                   x = 140 to 145 um, y = 442 to 449 um
   OPEN  drc       fail rule/M5.S.2: 4 of 'Min. vertical spacing between M5 : 40nm' at (144.35, 448.44)
   PASS  clocks    13 of 13 items passed
   PASS  coverage  3 of 3 items passed (lines 100%, branches 99.3%)
   PASS  gatesim   24 of 24 items passed
   SIGNOFF OPEN hed_top (not signed off): 22 passed; open: routing, ir, drc, lvs, slack, electrical,
   levels, record

Fourth run
----------

``top-signoff-4`` read ``top-eco-6`` (Top setup closure, first round). Setup
at SS moved from -220.2 ps at 1,443 endpoints to -53.2 ps at 71, the output
miss is gone, and the router's violations fell from 54 to the 31 along the
south pins of ``u_tile_1``. LVS, the deck's judged rules and the electrical
limits pass:

.. code-block:: text

   OPEN  slack     fail setup/func/SS: -0.053175 ns, u_tile_0/hdr_out_valid to
                   u_collector.hdr_out_data[156]$_DFF_P_/D; 71 of 9841 endpoints miss, by 1.243 ns in all
   OPEN  ir        fail drop/VSS: 2.2705 % (at most 1.6), 14.3 mV at u_map_server.u_qos_ram.u_macro
   OPEN  routing   fail rules/Metal_Spacing/M5: 31, VSS and signal wires at y = 119.477 um
   FAIL  drc       fail pending/*: nothing fails under the pending row hed_top:drc: remove the row
   FAIL  lvs       fail pending/*: nothing fails under the pending row hed_top:lvs: remove the row
   FAIL  electrical fail pending/*: nothing fails under the pending row hed_top:electrical: remove the row
   PASS  clocks    13 of 13 items passed
   PASS  gatesim   24 of 24 items passed
   SIGNOFF FAIL hed_top (not signed off): 22 passed; failed: drc, lvs, electrical; open: routing,
   ir, slack, levels, record

The three failures are the pending rows of the checks that now pass. With
those rows removed, ``top-signoff-5`` ran the whole check again on the same
layout and ended OPEN::

   SIGNOFF OPEN hed_top (not signed off): 25 passed; open: routing, ir, slack, levels, record

 Hold is met in both modes at every corner, by
1.0 ps at its closest (shift mode, FF). The deck ran on 296 of the die's
1,479 windows, as it samples them.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-3 (top-eco-1)
     - top-signoff-4 (top-eco-6)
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
   * - placed cells
     - 42,353
     - 32,232
   * - power (mW)
     - 88.6
     - 88.1

IR drop
-------

The locked limits set the SRAMs' power to the specification's 6, 4 and 1 mW
with ``macro_mw``, which the sign-off command adds to what the SRAMs' Liberty
already gives. The kit's SRAM Liberty is a placeholder with the same 3.4 mW on
the workload for all three, so the check charges the QoS map, a 14.6 x 6 um
macro, 4.4 mW where the requirements say 1 mW, and its worst drop lies at that
macro. The project's per-instance report, which takes the SRAMs at 6, 4 and
1 mW as the requirements say, stands in (see the record of the project's own
checks).

Earlier release run
-------------------

The layout before the last ECO round (``top-eco-13``, from the scripts of commit ``397596a``) ran
whole with ``--record`` (``top-signoff-9``). The tile's report that the
``levels`` check reads is ``tile-signoff-9``.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 529 s
   PASS  electrical   13 of 13 items passed, 870 s
   PASS  slack        36 of 36 items passed, 872 s
   OPEN  power        0 of 1 items passed, 784 s
   OPEN  ir           0 of 1 items passed, 784 s
   FAIL  clocks       11 of 13 items passed, 1076 s
           fail slew/func/TT: 72.418 ps (at most 60), u_map_server.qos_return_load$_DFF_P_/CLK; 11 of 2901 pins over
   PASS  routing      6 of 6 items passed, 1657 s
   PASS  mutants      2 of 2 items passed, 3409 s
   PASS  drc          3 of 3 items passed, 4239 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail hed_tile: .../signoff/hed_tile/report.json says OPEN [open: listed at the block's level]
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL hed_top (not signed off): 25 passed; failed: clocks; open: power, ir, levels;
            not applicable: frozen, antenna, rebuilt, faults, record

- Setup at SS +4.7 ps and hold at FF +0.9 ps, in both modes; 32,706 placed
  cells and 3,755 um2 of cell area; lines 100% and branches 99.3%; mutants 30
  of 30; no router or DRC violation (the deck ran on 296 of 1,479 windows).
- The clock slew check fails at TT only, on 11 pins whose worst sits on a
  BUFx8 leaf of 13 sinks spread over 96 um beside the SRAM stack. The ECO's
  leaf check, which doubles a leaf whose sinks see over 55 ps, judges SS
  alone. It was found in this last whole run, and no later layout has run; it
  is listed in ``signoff/pending``.
- Power and the drop stop on the locked limits' offset of -2.4 mW for the QoS
  map (``tool:`` rows). Over the workload window the kit's placeholder
  Liberty gives the SRAMs 3.61, 3.57 and 3.48 mW, which the offsets would bring
  to 6.21, 4.17 and 1.08 mW. The per-instance drop report stands in and passes
  (``top-ir-6``).

Under the release bars (``--release``, ``top-signoff-10``) every open item
fails, and the recorded figures match the run:

.. code-block:: text

   ERROR power        0 of 1 items passed, 1154 s
   ERROR ir           0 of 1 items passed, 1154 s
   FAIL  clocks       11 of 13 items passed, 1331 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL hed_top (not signed off): 26 passed; failed: power, ir, clocks, levels;
            not applicable: frozen, antenna, rebuilt, faults

Final runs
----------

The clock slew at TT failed on one leaf that the first ECO round had taken only
one step up (run record "Top setup closure", section Clock leaves). A fifth ECO
round resizes such leaves until they meet, on a layout that rounds one to four
give unchanged (``top-eco-16``, from the scripts of commit ``2d48e9c``). Its
whole run with ``--record`` (``top-signoff-12``) failed on one item only: the
``hed_top:clocks`` row of ``signoff/pending``, under which nothing failed any
more. The row was taken out.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 537 s
   OPEN  power        0 of 1 items passed, 888 s
   OPEN  ir           0 of 1 items passed, 888 s
   PASS  electrical   13 of 13 items passed, 930 s
   PASS  slack        36 of 36 items passed, 930 s
   FAIL  clocks       13 of 14 items passed, 1144 s
           fail pending/*: nothing fails under the pending row hed_top:clocks: remove the row
   PASS  routing      6 of 6 items passed, 1670 s
   PASS  mutants      2 of 2 items passed, 3255 s
   PASS  drc          3 of 3 items passed, 4263 s
   OPEN  levels       0 of 1 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL hed_top (not signed off): 25 passed; failed: clocks; open: power, ir, levels;
            not applicable: frozen, antenna, rebuilt, faults, record

- Clock slew at TT 46.6 ps (at most 60), at the same flip-flop
  ``u_map_server.qos_return_load``, 0 of 2,901 pins over; the top registers'
  skew 34.3 ps (51.4 ps before).
- Setup at SS +4.7 ps (``u_tile_7/hdr_out_data[499]`` to the collector), hold
  at FF +0.9 ps (``u_dispatch.delay_data[289]`` to ``tile_data[289]``), the
  same in both modes; 3,755.7 um2 of cell area; lines 100% and branches 99.3%;
  mutants 30 of 30; no router or DRC violation (296 of 1,479 windows).
- Power and the drop still stop on the locked limits' offset of -2.4 mW for the
  QoS map (``tool:`` rows; sign-off 1.6d read the ``top-eco-13`` layout the
  same way, ``top-signoff-11``).

``make signoff`` then ran on a clean checkout of commit ``9096bf6``, whose
layouts a clean checkout of ``2d48e9c`` had built equal in their DEFs to
``top-eco-16``: the tile's whole run (``tile-signoff-11``, OPEN on mutants, its
figures equal to ``tile-signoff-9``), then the top's (``top-signoff-13``):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 644 s
   PASS  electrical   13 of 13 items passed, 702 s
   PASS  slack        36 of 36 items passed, 702 s
   OPEN  power        0 of 1 items passed, 935 s
   OPEN  ir           0 of 1 items passed, 935 s
   PASS  clocks       13 of 13 items passed, 1240 s
   PASS  routing      6 of 6 items passed, 1836 s
   PASS  mutants      2 of 2 items passed, 3360 s
   PASS  drc          3 of 3 items passed, 4530 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN hed_top (not signed off): 27 passed; open: power, ir, levels;
            not applicable: frozen, antenna, rebuilt, faults

Its figures equal those of ``top-signoff-12``. The steps after it passed:
flat timing (``flat-timing-4``), the drop report (``top-ir-7``), both
final-netlist equivalences, scan shift and reset at both levels, and ``make
targets``; the whole took 105 minutes.

Under the release bars (``--release``, ``top-signoff-14``, on the same layout)
the open items fail, and nothing else does:

.. code-block:: text

   PASS  clocks       13 of 13 items passed, 998 s
   ERROR power        0 of 1 items passed, 1917 s
   ERROR ir           0 of 1 items passed, 1917 s
   PASS  drc          3 of 3 items passed, 4398 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL hed_top (not signed off): 27 passed; failed: power, ir, levels;
            not applicable: frozen, antenna, rebuilt, faults

The tile's release run (``tile-signoff-10``) stands for its unchanged layout:
FAIL on the mutant check alone.

Runs after release 1.0
----------------------

The locked limits now give the microcode store and the label map offsets of
2.39 and 0.43 mW and charge the QoS map its placeholder 3.48 mW, so the power
and drop checks ran. Their two pending rows were removed.

- ``top-signoff-15`` (``--only power,ir`` on ``top-eco-16``): power 126.8 mW,
  drop 1.90% (VDD) and 1.96% (VSS) at the QoS map. The QoS map then got straps
  of its own (run record "Top static drop and grid tracks", section The QoS map
  under the sign-off's charge).
- ``top-signoff-17`` (``make signoff SIGNOFF_OPTIONS=--record`` on a clean
  checkout of ``a65b2f4``, layout ``top-eco-17``): power, drop (1.54% and
  1.50%), DRC, LVS, routing, clocks and mutants passed, and the run failed on
  hold at FF by 1.6 ps at ten dispatch register bits. A last ECO round on hold
  followed (run record "Top setup closure, first round", section Hold against
  sign-off).
- ``top-signoff-18`` (``make signoff-top SIGNOFF_OPTIONS=--record`` in a clean
  checkout of ``be3c4dd``, layout ``top-eco-18``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 550 s
   PASS  ir           2 of 2 items passed, 1209 s
   PASS  drc          3 of 3 items passed, 3499 s
   OPEN  levels       0 of 1 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hed_top (not signed off): 28 passed; open: levels; not applicable: frozen,
            antenna, rebuilt, faults, record

- ``top-signoff-19`` (``--release`` on the same layout):

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL hed_top (not signed off): 29 passed; failed: levels; not applicable: frozen,
            antenna, rebuilt, faults

The steps after it ran one by one in the same checkout: flat timing
(``flat-timing-6``), the drop report (``top-ir-9``), both final-netlist
equivalences, scan shift and reset at both levels, and ``make targets``, all
passing.
