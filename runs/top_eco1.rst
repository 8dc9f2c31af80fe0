ECO 1: errored-header count
===========================

ECO 1 adds the read-only register ``0x900C``, the number of headers sent with
``hdr_out_error`` high since the core reset (interface description, section
Register map). It is made as a routed block takes a late change: the frozen
RTL (``c5afaca``), the top's scripts and ``top-eco-18`` stay as they are, and
``make`` still rebuilds that layout. The change is one patch,
``eco/errcount.patch``, which ``make`` applies to a copy of the RTL, model and
testbench in ``build/eco/src``.

The change
----------

- The collector gets ``header_errored``, a copy of the output register of
  ``hdr_out_error``, so that the port register still drives its pin alone.
- The memory engine gets one register stage, ``errored_sent``, for the
  distance from the collector to the engine, and the 32-bit counter
  ``headers_errored`` behind a new clock-gate wrapper that runs for a step or
  a core reset. The count therefore steps in the cycle after the header
  leaves. The upper half steps on a flag, ``errored_low_full``, registered
  with the lower half (below).
- The AXI slave decodes ``0x900C`` as a register, and the result multiplexer
  returns the count for register address 3.

That is 35 scan flip-flops and one clock gate. Synthesis of the patched RTL
gives 8,896 cells against the frozen RTL's 8,688.

Deriving the patch
------------------

Synthesis restructures logic far from a change, so the two netlists cannot be
matched by gate names or by structure: a first structural match found 701
register inputs changed and 2,819 gates to copy. ``scripts/eco_patch.py``
matches nets by value instead. Both netlists are simulated on the same 65,536
random words at every register, macro and port, and a net of the patched
netlist whose words equal a frozen net's is taken from the routed database at
that net's driver, which keeps its name through resizing and buffering. A
register whose next state differs is rewired to its new cone.

Random words cannot see a change that needs one address out of 2^14, so the
two AXI request registers that the new decode changes (``request_register``
and ``request_error``) are named in ``flow/eco.mk``, and their cones are
copied whole, down to registers, macros and ports. A first version matched
their cones by value as well: the final netlist then failed our equivalence
check at ``s_axi_bresp[1]``, and a simulation with addresses near ``0x9000``
showed both registers' inputs differing. A second version passed that
simulation, but sign-off's equivalence check found 16 upper bits of the new
counter wrong: the carry of the lower 16 bits is almost always 0 on even
random words, and it had been matched to an old net that is too. The words
now have three parts, with ones at 1/2, 15/16 and 1/16, and a net that is
almost always 0 or 1 on them (fewer than 64 ones or zeros in 98,304) is never
matched. With both fixes the simulation of the final netlist against the
patched one finds no difference, and both equivalence checks prove it.

.. list-table::
   :header-rows: 1

   * - Part of the patch
     - Cells
   * - new registers and clock gate
     - 36
   * - new gates (result multiplexer, counter, request decode)
     - 422
   * - taps: existing nets read by several new pins, and every SRAM output
       that the new multiplexer reads, each through a buffer
     - 398
   * - clock buffer under the new clock gate, and scan enable buffer
     - 2
   * - gates and buffers swept, which only fed the rewired inputs
     - 241 removed

The rewired inputs are the data pins of ``result_data[31:0]``, found by
simulation, and of ``request_register`` and ``request_error``, named. The
new logic first read the existing nets directly. That added up to 19 loads to
single gates of the ``headers_in`` incrementer and the collector's valid, and
setup fell to -84.0 ps on ``headers_in[28]``. A net that the patch reads with
several pins is now read through one tap buffer, and a net read by one pin
takes that pin alone. An SRAM output is the exception: the label map's
``rd_out[3]`` drove the wire to the new multiplexer itself, which cost 240 ps
in the SRAM and 364 ps in the multiplexer gate, and repair made no move on it
(-43.1 ps, ``eco1-trial-7``). Every SRAM or tile output that the patch reads
now has its tap at the pin, 398 taps in all.

The layout stage
----------------

``flow/top/eco_change.tcl`` reads ``top-eco-18``, records every cell as a
start cell, takes the fill out, adds the patch's cells and rewires the
changed inputs, sweeps what no longer has a reader, and adds the taps. Each
new cell starts at the mean place of the cells on its nets, and the
legalizer then places only the new cells, with every start cell locked. The
new flip-flops and the clock gate take the scan enable through one buffer at
their centre, fed from the nearest flip-flop's scan enable net, since 36 more
pins on one leaf broke the slew limit (0.42 ns at SS, ``eco1-trial-6``).
Where they are clocked by ``clk`` they take the leaf of the nearest flip-flop
on the clock tree. The clock gate drives its
32 counter flip-flops and the flag through one BUFx16f at their centre, as the
tree builder left the memory engine's other gates. The 35 flip-flops go into
the chain of the nearest top flip-flop, just ahead of it, in a path from the
chain's previous net. The nets with a new, rewired or removed pin lose their
wires and are routed again, fill goes back, and the router finishes the
change. Then ``flow/top/eco_repair.tcl`` runs three rounds that add buffers
and size only new cells: the start cells are ``dont_touch`` and locked. A
round routes again every net whose pins changed and the nets of every cell
that it resized or moved, whose wires no longer meet the pins
(``eco1-trial-5``).
Hold takes the 8 ps margin of the top's last round on the change's 149
endpoints (the data, scan and enable pins of the new cells, the rewired pins
and the next link of the chain), and every other endpoint is repaired only
where it misses.

.. list-table:: Flow figures, slow corner for setup, worst hold over both corners
   :header-rows: 1

   * - Stage
     - Cells added in all
     - Nets routed again
     - Setup (ps)
     - Hold (ps)
   * - change (``1_change``)
     - 856
     - 1,344
     - -20.8
     - +0.2
   * - first functional round (``2_func``): 25 buffers, 8 hold buffers
     - 891
     - 65
     - +4.8
     - +2.0
   * - second functional round (``3_func``): 4 buffers, 2 hold buffers
     - 897
     - 20
     - +5.4
     - +2.0
   * - shift round (``6_final``): 13 hold buffers on the chain
     - 910
     - 29
     - (shift mode)
     - +2.0

The legalizer moved some of the new cells over up to 12 rows, since the
memory engine's region is full. The router left no violation in any stage.

The counter
-----------

The first ECO layout of the plain 32-bit counter missed setup by 48.7 ps on
``headers_errored[4]`` to ``headers_errored[31]``: the copied incrementer is
a ripple of 18 gates (OR3 and OR2, 45 to 50 ps each at SS), and repair made
no move on it, not with ``-remap`` nor with a higher area price. The patch now
splits the count: the lower half steps as before, the upper half steps when
the flag ``errored_low_full`` is set, and the flag is registered as the lower
half reaches ``0xFFFE``. The count is the same in every cycle. A probe of the
new block beside a plain 32-bit count (400,000 cycles, steps in 7 of 8,
a core reset after 300,000) agreed in every cycle through four wraps of the
lower half. It was run once by hand and is not kept as a check; the
equivalence checks compare the layout with the patched RTL, and the bench
checks the count on every read.

Tests of the patched design
---------------------------

- The model has the register and its tests (121 passed, ``make
  test-model-eco``).
- The testbench checks every read of ``0x900C`` against the count of headers
  that left with ``hdr_out_error`` high, with the two-cycle window. Its test
  of the counter (``errcount``: traffic with rule-breaking programs, a core
  reset in mid-traffic, an AXI reset alone, reads timed from two cycles
  before to three cycles after an errored header, and writes that must end
  with SLVERR) runs after the AXI test in the ``axi`` run, because the bench
  check allows 12 runs. Every other run reads the counter with the other
  counters. On the frozen RTL the first read of ``0x900C`` ends with SLVERR
  and the bench fails (``make bench-eco-bad``, in CI).
- Four altered copies of the patched RTL were run by hand against the test:
  counting every header, one more stage, an AXI reset that clears the count,
  and a count cleared by the first core reset alone. Each failed. A count one
  cycle early passed, as the window allows.
- Sign-off's bench and coverage on the patched RTL pass: 15 of 15 bench items,
  lines 100% (476 of 476) and branches 99.3% (139 of 140), the same uncovered
  branch as release 1.0 in the reset synchronizer (``eco1-bench-1``).
- Sign-off's mutants on the patched RTL: 30 of 30 caught, control 20 of 20
  (``eco1-mutants-1``, 742 s). One mutant of the draw lies in the changed
  result multiplexer and was caught; none survived, so no test was added.
- Weaknesses: the wrap of the count at 2^32 is tested in the model only, the
  bench cannot tell a count one cycle early from a correct one, and a read in
  the two cycles after a core reset is released accepts any count.

Trials
------

Each trial ran the whole stage on ``top-eco-18``; the run table has a row for
each.

.. list-table::
   :header-rows: 1

   * - Run
     - What it showed
     - Fix
   * - ``eco1-trial-1``
     - the new flip-flops' scan enables were left unconnected, and the
       equivalence check refused the netlist
     - every new scan flip-flop takes a scan enable
   * - ``eco1-trial-2``
     - the request registers' cones matched by value; equivalence failed at
       ``s_axi_bresp[1]``
     - the named registers' cones are copied whole
   * - ``eco1-trial-3``
     - sign-off's equivalence found 16 upper counter bits wrong
     - words of three densities, and no match on a net almost always 0 or 1
   * - ``eco1-trial-4``
     - the 32-bit ripple carry missed setup by 48.7 ps
     - the counter's upper half steps on a registered flag
   * - ``eco1-trial-5``
     - open wires at resized cells (67 nets without parasitics), 8 ports read
       ahead of their input cells, register names that power analysis could
       not find
     - nets of resized cells routed again, ports read behind any buffer,
       escaped names
   * - ``eco1-trial-6``
     - scan enable slew 0.42 ns on one leaf
     - one scan enable buffer for the new cells
   * - ``eco1-trial-7``
     - label map outputs driving the long wire to the new multiplexer,
       -43.1 ps
     - taps at SRAM and tile outputs

Sign-off of the ECO layout
--------------------------

The final layout is ``eco1-layout-1`` (the scripts of commit ``2597047``).
Sign-off ran on it by groups, in two runs side by side, and not as one whole
run (``eco1-signoff-1``): ``--only timing,logic``, and ``--only power,ir,lvs``.

.. code-block:: text

   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  crossings    6 of 6 items passed, 77 s
   PASS  equiv        6 of 6 items passed, 158 s
   PASS  rtl          6 of 6 items passed, 158 s
   PASS  frozen       5 of 5 items passed, 183 s
   PASS  electrical   13 of 13 items passed, 280 s
   PASS  parasitics   3 of 3 items passed, 280 s
   PASS  slack        36 of 36 items passed, 281 s
   PASS  corners      11 of 11 items passed, 281 s
   PASS  clocks       13 of 13 items passed, 538 s
   PASS  exceptions   3 of 3 items passed, 538 s
   PASS  constrained  19 of 19 items passed, 539 s
   PASS  sdc          20 of 20 items passed, 540 s
   figures: synth_cells=8885 setup_slack_ns=0.004297 hold_slack_ns=0.002508
   PASS  power        3 of 3 items passed, 334 s
   PASS  lvs          7 of 7 items passed, 457 s
   PASS  ir           2 of 2 items passed, 1028 s
   figures: power_mw=125.52

Setup is +4.3 ps at SS and hold +2.5 ps, clock slew 46.0 ps at TT, as on
``top-eco-18``. Power is 125.52 mW, and the drop 1.55% (VDD, 9.75 mV) and
1.50% (VSS, 9.48 mV) at the QoS map, against 1.54% and 1.50% before. The frozen check gives 910 cells added, 241 removed (all
listed in the configuration), none resized and none moved, and 2,538 nets
rerouted.

The targets of the configuration are derived from the stage: no start cell
may move or change size, since the start cells are locked and
``dont_touch``. The patch adds 858 cells by construction (36 registers and
the clock gate, 422 gates, 398 taps, the clock buffer and the scan enable
buffer), and repair may add a tenth of that again, so at most 944 cells are
added (910 were). The stages unroute 1,458 nets (1,344, 65, 20 and 29), and
the router also rewires neighbours of those, so at most twice that, 2,916,
may be rerouted (2,538 were).

The groups left out of ``eco1-signoff-1`` then ran on the same layout and
build folder, in two runs side by side (``eco1-signoff-2``): ``--only
function`` (the patched RTL's bench, coverage, gate simulation and mutants)
and ``--only layout,decks,goals``.

.. code-block:: text

   PASS  design       14 of 14 items passed, 31 s
   PASS  bench        15 of 15 items passed, 628 s
   PASS  coverage     3 of 3 items passed, 632 s
   PASS  gatesim      24 of 24 items passed, 684 s
   PASS  mutants      2 of 2 items passed, 1223 s
   PASS  placement    4 of 4 items passed, 50 s
   PASS  grid         7 of 7 items passed, 325 s
   PASS  lvs          7 of 7 items passed, 490 s
   PASS  power        3 of 3 items passed, 622 s
   PASS  macros       19 of 19 items passed, 823 s
   PASS  ir           2 of 2 items passed, 1331 s
   PASS  routing      6 of 6 items passed, 1548 s
   PASS  drc          3 of 3 items passed, 4271 s
   ERROR goals        0 of 5 items passed, 0 s

The bench passes all 12 runs on the final patch, and the mutants check
catches 30 of 30 and 20 of 20 in control logic. Coverage is 99.6% of lines
(478 of 480) and 98.6% of branches (140 of 142): the two lines not reached
are the step of the counter's upper half (``hed_mem_engine.sv`` lines 231 and
232, ``headers_errored[31:16]``), which needs 65,535 errored headers and which
no bench run sends; it was shown only by the 400,000-cycle probe of the
counter split above, not by the bench, and stays a listed weakness. The other
branch not reached is the reset synchronizer's, as before the ECO. The routing
check finds 0 of 38,078 signal nets open and no short, the DRC deck nothing in
the GDS, and placement, grid and macros nothing. The goals check has no
figures in a run by groups (cells moved, added and resized come from the
frozen check, throughput from the bench), so its error here says nothing of
the goals; they are judged in the whole runs of release 1.1.

Release 1.1: the whole run
--------------------------

Release 1.1 is commit ``3e2d7f0``. ``make signoff`` ran once, whole, in a
clean checkout of that commit with an empty build folder (``release-1.1``),
from 03:07:41 to 06:39:43 UTC on 2026-12-25: 12,722 s, 3 h 32 min wall time,
with the tools at four threads. It built the tile, the top to ``top-eco-18``
and the ECO, whose DEFs (tile, top and ECO) and patched synthesis netlist are
byte for byte those of ``tile-route-5``, ``top-eco-18`` and
``eco1-layout-1``, and then ran each step. Its verdicts
(``build/signoff/verdicts.txt``):

.. code-block:: text

   OPEN signoff-tile: SIGNOFF OPEN hed_tile (not signed off): 27 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   OPEN signoff-eco-record: SIGNOFF OPEN hed_top_errcount (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record
   FAIL signoff-eco-release: SIGNOFF FAIL hed_top_errcount (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults
   PASS flat-timing-eco: FLAT TIMING PASS: 8 checks met
   PASS ir-eco: IR DROP PASS: 18 rows within the limits
   PASS eq-final-tile: EQUIVALENCE PASS: hed_tile final netlist equivalent to its RTL (build/tile/eq_final/run.log)
   PASS eq-final-eco: EQUIVALENCE PASS: hed_top final netlist equivalent to its RTL (build/eco/eq_final/run.log)
   PASS scan-shift-tile: SCAN SHIFT PASS
   PASS scan-shift-eco: SCAN SHIFT PASS
   PASS reset-x-tile: RESET X PASS
   PASS reset-x-eco: RESET X PASS
   PASS targets-eco: build/eco/targets/targets.txt: 32 lines, 0 failed

``make signoff`` exits non-zero, as it must while any verdict is not PASS.
The tile's run (``tile-signoff-14``) is OPEN on its mutant check alone (25 of
30), as in ``tile-signoff-13``. The ECO configuration with ``--record``
(``eco1-signoff-3``) is OPEN on ``levels`` alone, which reads the tile's
OPEN report; it wrote the configuration's figures into ``runs/signoff.csv``.
With ``--release`` (``eco1-signoff-4``) every check passes but ``levels``:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  lock         1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 278 s
   PASS  slack        36 of 36 items passed, 1240 s
   PASS  power        3 of 3 items passed, 1524 s
   PASS  clocks       13 of 13 items passed, 1799 s
   PASS  coverage     3 of 3 items passed, 1860 s
   PASS  bench        15 of 15 items passed, 1861 s
   PASS  ir           2 of 2 items passed, 2049 s
   PASS  routing      6 of 6 items passed, 2272 s
   PASS  gatesim      24 of 24 items passed, 2393 s
   PASS  mutants      2 of 2 items passed, 3530 s
   PASS  drc          3 of 3 items passed, 4414 s
   SIGNOFF FAIL hed_top_errcount (not signed off): 30 passed; failed: levels;
            not applicable: antenna, rebuilt, faults

(The 15 other checks, size to lvs, pass as well.) The figures of both runs
are those of ``eco1-signoff-1`` and ``eco1-signoff-2``: setup +4.3 ps at SS,
hold +2.5 ps (shift mode, FF), clock slew 46.0 ps at TT; power 125.52 mW;
drop 1.55% VDD and 1.50% VSS at the QoS map; 910 cells added, 241 removed,
none moved or resized, 2,538 nets rerouted, so the goals pass (at most 944
added and 2,916 rerouted); coverage 99.6% of lines and 98.6% of branches;
mutants 30 of 30 and 20 of 20; 0 of 38,078 nets open; DRC clean.

The steps after them: flat timing (``flat-timing-8``) has functional setup
+4.6 ps at SS and hold +4.4 ps at FF, shift hold +5.7 ps at SS and +2.0 ps at
FF. The per-instance drop report (``eco1-ir-1``), with the top's cells at
39.04 mW from the record run's workload and the SRAMs at 6, 4 and 1 mW, gives
1.51% VDD and 1.50% VSS for the top's cells and SRAMs and 1.46% in all at the
worst tile (``u_tile_4``, VDD), within the limits on all 18 rows. Both
final-netlist equivalences, scan shift at both levels (36 chains, 55,320
flip-flops), the four-state reset at both levels and the 32 target lines
pass (``eco1-checks-2``).

After the run, ``make views`` in the same checkout built the hand-off views
of the tile and of the ECO layout from these layouts.
