ECO 2: the AXI port at the resets
=================================

Two faults at the AXI4-Lite port of the top, both in the top alone, were found
at the ports on the RTL frozen at ``c5afaca`` with ECO 1's patch (design
review R17 and R18). ECO 2 mends them in one patch, ``eco/axi_resets.patch``,
which ``make`` applies after ECO 1's to a copy of the RTL, model and testbench
in ``build/eco2/src``. The tile does not change.

The faults
----------

- A transfer taken at the ``axi_clk`` edge that ends cycle ``r`` or ``r+1`` of
  a core reset completed its handshake at ``r+2`` or ``r+3``. The slave
  decides at an ``axi_clk`` edge from the synchronized core reset, which
  asserts in ``r+2``, and registers its readies for a whole ``axi_clk``
  cycle, so it could not see the reset in which its handshake completes. The
  engine then ended the access with SLVERR (edge ending ``r+1``) or had
  performed it in ``r+1`` (edge ending ``r``).
- A status read clears both status bits when the engine performs it. When an
  AXI reset then dropped the read's response, the core reset that bit 0 had
  reported reached no read that the master received.

The change
----------

- Two flip-flops after the core reset's synchronizer, ``core_reset_late``
  and ``engine_reset``. The memory engine, with its pending access, the
  header counters, the errored-headers counter and status bit 0, takes
  ``engine_reset``, asserted from ``r+4`` to ``r'+2`` where ``r'`` is the
  first cycle with ``rst_n`` high again. It leaves its reset one cycle after
  the datapath and not two, because the first header after a release steps
  the headers-in counter in ``r'+3``.
- The slave takes no access while ``core_reset`` or ``core_reset_late`` is
  asserted, from ``r+2`` to ``r'+2``. An access taken at the edge ending
  ``r+1`` therefore completes its handshake at ``r+3`` at the latest, while
  the engine is out of reset, and the engine sees no access before ``r'+4``.
  The datapath leaves every SRAM free from ``r+3``, so the engine performs
  every access taken before the reset by then.
- The slave keeps ``response_open`` from an access's accept to its response
  handshake, through an AXI reset's first edge, and reports
  ``response_lost`` in the cycle after that edge if the response was not
  handshaken. The engine keeps the bits that a status read returned until the
  read's handshake, and sets bit 0 again when its response is lost. Bit 1 is
  set by the AXI reset in any case.

Synthesis of the RTL with both patches gives 8,913 cells against ECO 1's
8,896, with 2,941 registers against 2,936.

Tests
-----

The testbench's timing of both resets follows the new cycles: the slave is
stopped to ``r'+2``, counters and status bit 0 take the reset at ``r+4``, a
status read counts as delivered only if its response was handshaken, and a
core reset ends every access with OKAY and its effect. Two new tests run first
in the core and AXI reset runs, since sign-off takes at most 12 runs.

- ``reset_core_axi``: a write of QoS entry 0 and a read of ``0x9004``, first
  seen at the edge ending ``r+1`` and at the edge ending ``r``, quiet and with
  the QoS map busy in ``r+1`` (and ``r+2``). Each must complete its handshake
  at ``r+3`` or ``r+2`` with OKAY, its effect or the pre-reset count, and the
  next access must be taken only from ``r'+3``. On ECO 1's RTL the case at
  ``r+1`` ends with SLVERR. The quiet case at ``r`` gives the same port
  behaviour on both RTLs, since the old engine performed it in ``r+1``; with
  the QoS map busy in ``r+1`` the old engine aborts it at ``r+2``.
- ``reset_axi_status``: the two cases of the fault (a held status read
  returning 1, lost in an AXI reset, then a read that must return 3; a read
  taken at the edge before the AXI reset pin falls and performed in that
  cycle), the same with no bit set, and a control whose response is
  handshaken at the reset's first edge, after which the bits stay cleared.

``make bench-eco2-bad`` runs both tests on ECO 1's RTL at four and three
threads, and each fails there (``reset_core_axi`` on the write first seen at
``r+1``, with SLVERR; ``reset_axi_status`` on a status read of 2 where 3 is
due). ``make bench-eco2-t3`` runs the three reset runs at three threads, and
the sign-off bench of the patched design (``make bench-eco2``) runs all 12 at
four threads. The reference model's status register follows the new rule
(``test_status_kept_when_axi_reset_drops_response``, which fails on the old
model). Four mutants of the new RTL (the engine's reset from ``r+3``, the
slave's stop ending at ``r'+1``, a handshake at the AXI reset's first edge
taken as lost, bit 0 set again when the lost read returned 0) were each
caught by these tests, in runs that were not kept.

Not covered: whether the engine performs in ``r+2`` or ``r+3`` (both give the
same response cycle), the other parity of ``r'+2`` against ``axi_clk``, and a
write response handshaken at the AXI reset's first edge. The engine's abort
of a pending access under a core reset is no longer reached by any test.

The layout
----------

The low-power top is built from ECO 1's netlist (``lp-top-17``, which ``make``
rebuilt here with the same figures: -26.9 ps after routing, 10,296 cells
swapped to RVT) and takes ECO 2 on its routed database, with the machinery of
ECO 1 (``scripts/eco_patch.py``, ``flow/top/eco_change.tcl`` and
``flow/top/eco_repair.tcl``). Laid out afresh, the netlist with both patches
had landed far from the closed layout along the column, where the broadcast
to ``u_tile_7`` sets the slack.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Run
     - Change
     - Result
   * - ``lp-top-18``
     - the netlist with both patches, laid out afresh (synthesis against the
       low-power tile's routed view)
     - -126.9 ps after routing at ``u_tile_7``'s inputs (``lp-top-17``:
       -26.9 ps), -347.4 ps after the second setup round; stopped
   * - ``lp-top-19``
     - the same with release 1.1's tile view in synthesis, as ECO 1's netlist
     - -234.0 ps after routing with 35,041 cells; stopped
   * - ``lp-top-20``
     - ECO 2 on the routed database of ``lp-top-17``: 5 flip-flops, 335 gates,
       every start cell kept, repairs by new cells and buffers
     - -146.7 ps after the second functional round, on the errored-headers
       counter's carry, whose cells the power recovery had taken to RVT,
       behind the reset gate that the change adds
   * - ``lp-top-21``
     - start cells may take a lower threshold back in the functional rounds
       (``repair_timing -sequence vt_swap``), which keeps places, footprints
       and wires
     - -78.6 ps on the headers-in counter's carry: the new gates loaded its
       nets from 5 to 15 um away, because a new cell started at the mean of
       every pin on its nets and the engine reset's 51-pin net pulled it to the
       middle of the bank
   * - ``lp-top-22``
     - each net counts once in a new cell's first place, and nets of more than
       8 pins only for a cell with no other
     - +7.5 ps; but the final netlist was not equivalent to the RTL: the patch
       rewired register inputs alone, and the SRAMs' enables change too
   * - ``lp-top-23``
     - the SRAMs' and tiles' inputs rewired as registers' are (6 pins)
     - not equivalent at the label map's ``ce_in``: three gates that the top's
       repairs had left under their synthesized names with inverted inputs
       were taken for the frozen netlist's nets of those names
   * - ``lp-top-24``
     - a layout net is offered by value only where its own word equals the
       frozen net's
     - 5 flip-flops and 343 gates, 509 cells added and 378 removed; setup
       +7.6 ps, hold +4.0 ps (functional) and +4.1 ps (shift mode) in the
       flow; equivalent to the RTL with both patches
       (``make eq-final-top-lp``); scan shift of all 36 chains (55,325
       flip-flops) and four-state reset pass; in sign-off (``top-lp-signoff-4``)
       OPEN on the same items as ``lp-top-17``, but flat timing failed in
       shift mode (below)
   * - ``lp-top-25``
     - a last round pads the output ports' hold in shift mode to 24 ps
     - 339 hold buffers; flat shift-mode hold +2.4 ps at FF; equivalent to
       the RTL with both patches, scan shift and four-state reset pass
   * - ``lp-top-26``
     - a last stage centres the clock leaf ``clkbuf_leaf_34_clk`` on the VSS
       strap to its west (below)
     - 16 cells pushed aside, 40 nets routed again, no router violation;
       the netlist differs from ``lp-top-25``'s in fill alone; per-instance
       drop 1.54% on the top grid's VSS, but hold in sign-off +4.39 ps
   * - ``lp-top-27``
     - the leaf is mirrored about its input pin onto that strap instead, and
       its input net keeps its wires
     - 17 cells pushed aside, 46 nets routed again, no router violation;
       per-instance drop 1.54% on the top grid's VSS, hold +4.45 ps

Flat timing of ``lp-top-24`` (``lp-flat-timing-4``) read -3.7 ps of hold
in shift mode at FF on 155 output ports (``hdr_out_data[141]`` worst), which
met 19.2 ps at the top. Flat timing counts output budgets from the register
nearest the whole array's mean clock arrival. The five new flip-flops moved
that mean by 0.1 ps, from 350.5 to 350.6 ps, and the reference from
``u_tile_4/g_context[2].u_context.g_pair[4].pair[4]`` to
``u_tile_3/program_data[147]``, whose clock passes the tile's program gate and
arrives 19.5 ps after the top's own reference at FF. The last round of
``lp-top-25`` pads the output ports to 24 ps in the flow, which leaves them
+2.4 ps flat and their functional setup at 53.8 ps or more (design review
R19).

The change's netlist was also compared by value with the netlist of the RTL
with both patches at every register and macro input, with no difference, by a
script that was run once and is not kept. The new flip-flops sit in the top's
chain 1 (739 flip-flops, now inverting). ECO 1's change on release 1.1's
routed top keeps its targets in ``flow/eco.mk``, outside ``make`` and CI, and
runs whole at commit ``3e2d7f0``.

Sign-off and the own checks
---------------------------

- ``top-lp-signoff-4`` (``lp-top-24``, whole, ``--record``): SIGNOFF OPEN on
  ``levels`` (the tile's mutant row) and on the goals ``own_power_mw``
  (37.949 mW) and ``placed_cells`` (31,168), both plain misses in
  ``signoff/pending``; 27 checks passed, DRC, LVS, routing, gate simulation
  and mutants (30 of 30) among them; array 112.11 mW, setup +11.4 ps, hold
  +4.45 ps; coverage 99.6% of lines and 98.6% of branches, lines 246 and 247
  of the twice-patched memory engine (the counter's upper half) not reached.
  A first run failed ``crossings``: its shift-mode entry named ``rst_n``,
  which since ECO 2 reaches no clock gate in shift mode, and matched nothing.
- ``top-lp-slack-25`` (``lp-top-25``, ``--only slack,power,goals``): slack 36
  of 36 and power pass; array 112.22 mW, own cells 38.062 mW, setup +11.4 ps,
  hold +4.45 ps.
- ``lp-checks-3`` (``lp-top-25``): final-netlist equivalence against the RTL
  with both patches, scan shift and four-state reset of the top, and the
  spare checks pass; ``make targets-lp`` fails only the routed logic cells
  (31,267 against 28,000); clock balance -23.7 to +40.1 ps within 42 ps.
- ``lp-ir-3`` (``lp-top-25``): the per-instance drop report misses the top
  grid's 1.6% on VSS with 1.63% (1.59% before ECO 2), with the top's cells
  at 38.06 mW against 37.91 mW. A miss in ``signoff/pending``; fewer or
  smaller output hold cells are not yet tried.
- ``top-lp-signoff-5`` (``lp-top-25``, whole, ``--record``): SIGNOFF OPEN on
  ``levels`` and on the goals ``own_power_mw`` (38.062 mW) and
  ``placed_cells`` (31,507), both in ``signoff/pending``; 27 checks passed,
  DRC, LVS, routing, gate simulation, drop and mutants (30 of 30) among them;
  array 112.22 mW, setup +11.4 ps, hold +4.45 ps.
- ``lp-flat-timing-6`` (``lp-top-25``): FLAT TIMING PASS on 8 checks;
  functional setup +4.9 ps at SS and hold +6.4 ps at FF, shift-mode hold
  +2.4 ps at FF.
- ``top-lp-slack-26`` (``lp-top-26``, ``--only slack,power,goals``): array
  112.219 mW, own cells 38.059 mW, setup +11.4 ps, hold +4.39 ps.
- ``top-lp-signoff-6`` (``lp-top-26``, whole, ``--record``): SIGNOFF OPEN on
  ``levels`` and on the goals ``own_power_mw`` (38.059 mW) and
  ``placed_cells`` (31,507), both in ``signoff/pending``; 27 checks passed,
  crossings, DRC, LVS, routing, gate simulation, drop and mutants (30 of 30)
  among them; array 112.22 mW, setup +11.4 ps, hold +4.39 ps.
- ``lp-flat-timing-7`` (``lp-top-26``): FLAT TIMING PASS on 8 checks;
  functional setup +4.9 ps at SS and hold +6.4 ps at FF, shift-mode hold
  +4.0 ps at FF, with the output reference again a context register of
  ``u_tile_4``.
- ``lp-ir-4`` (``lp-top-26``): IR DROP PASS on 18 rows; the top grid at 1.44%
  on VDD and 1.54% on VSS, worst tile 1.30% in all (``u_tile_4``, VDD), the
  top's cells at 38.06 mW from ``top-lp-signoff-6``.
- ``lp-checks-4`` (``lp-top-26``): final-netlist equivalence against the RTL
  with both patches, scan shift and four-state reset of the top, and the
  spare checks pass; ``make targets-lp`` fails only the routed logic cells
  (31,267 against 28,000).

- ``top-lp-slack-27`` (a DEF equal to ``lp-top-27``'s, ``--only
  slack,power,goals``): array 112.222 mW, own cells 38.062 mW, setup
  +11.383 ps, hold +4.45 ps.
- ``top-lp-signoff-7`` (``lp-top-27``, whole, ``--record``): SIGNOFF OPEN on
  ``levels`` and on the goals ``own_power_mw`` (38.062 mW) and
  ``placed_cells`` (31,507), both in ``signoff/pending``; 27 checks passed,
  crossings, DRC, LVS, routing, gate simulation, drop and mutants (30 of 30)
  among them; array 112.22 mW, setup +11.383 ps, hold +4.45 ps.
- ``lp-flat-timing-8`` (``lp-top-27``): FLAT TIMING PASS on 8 checks;
  functional setup +4.9 ps at SS and hold +6.4 ps at FF, shift-mode hold
  +4.1 ps at FF.
- ``lp-ir-5`` (``lp-top-27``): IR DROP PASS on 18 rows; the top grid at 1.44%
  on VDD and 1.54% on VSS, the leaf at 1.38% on VSS, worst tile 1.30% in all
  (``u_tile_4``, VDD), the top's cells at 38.06 mW from ``top-lp-signoff-7``.
- ``lp-checks-5`` (``lp-top-27``): final-netlist equivalence against the RTL
  with both patches, scan shift and four-state reset of the top, and the
  spare checks pass; ``make targets-lp`` fails only the routed logic cells
  (31,267 against 28,000).

The per-instance drop after ECO 2
---------------------------------

``lp-ir-3`` read 1.63% of the supply at 1.25 times the peak on the top grid's
VSS, over its 1.6% share, at the VSS pin of ``clkbuf_leaf_34_clk``, a BUFx16f
clock leaf beside the microcode SRAM that ECO 2's flip-flops took from 11 to
14 sinks (27.7 uW in sign-off, fourth of the top's cells). The next pins read
1.56% 0.7 um away along the same rail. The leaf stood at the end of its row,
from 10.53 to 11.83 um, and the last via stack of its VSS rail is the M5 strap
at 10.22 um: the rows' M1 and M2 rails are 18 nm wide, so the leaf's own
current ran along the rail to that via. The drop analysis was run on the
same layout with each change below, from the instance powers of
``top-lp-signoff-5`` (of ``top-lp-signoff-6`` for the last row):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Change
     - Top grid VSS x1.25
     - Worst pin
   * - none (``lp-top-25``)
     - 1.628%
     - ``clkbuf_leaf_34_clk``
   * - the leaf drawing nothing
     - 1.542%
     - ``rebuffer14337`` beside the column's west edge
   * - the leaf centred on the VSS strap at 10.22 um, legalized
     - 1.544%
     - ``rebuffer14337``
   * - the leaf mirrored at 9.396 um over that strap, legalized
     - 1.544%
     - ``rebuffer14337``

So the miss is the leaf's own current on its rail. The cells that ECO 2 and
the output round added in the 13 um strip from the die's west edge to the
label SRAM, 400 to 413 um high, draw 7 uW together, and the three attempts
that the miss's row foresaw (fewer or smaller output hold cells, straps near
the collector's outputs) were not needed. The last stage of
``make`` (``flow/top_lp/rail_vias.tcl``) takes each cell named in
``TOP_LP_RAIL_CELLS`` with a supply net.

Its first form (``lp-top-26``) centred the cell on the nearest strap of that
net, held it there while legalization pushed its neighbours aside, and routed
again every net of every cell that moved. The drop report passed
(``lp-ir-4``), and the array's power (112.219 against 112.222 mW), the top's
own cells (38.059 against 38.062 mW), setup (+11.4 ps) and flat timing
(``lp-flat-timing-7``: functional +4.9 and +6.4 ps, shift-mode hold +4.0
against +2.4 ps) were no worse than on ``lp-top-25``. Hold in sign-off fell
from +4.45 to +4.39 ps on the same shift-mode path (``u_dispatch.tile_data[329]``
to ``tile_data[302]`` at FF): the leaf's input net ``clknet_13_6__f_clk``,
which also feeds ``clkbuf_leaf_33_clk`` about 100 um away, was routed again whole
and now ran beside the branch of the dispatch's gated clock that clocks the
capture register, whose load rose from 26.56 to 26.63 fF in sign-off
(``top-lp-signoff-6``).

So the stage now mirrors the cell about one rectangle of each input pin,
which so stays where it was, at the place nearest its own that puts a strap
of the net under it, and routes a net again only where a pin of it on a cell
that moved keeps none of its rectangles: the leaf's output and the nets of
the cells pushed aside. The leaf stands at 9.396 um, mirrored, with the VSS
strap at 10.22 um under it and its input net kept as routed, whose first via
lands on the rectangle that stayed (``lp-top-27``). Against ``lp-top-25``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``lp-top-25``
     - ``lp-top-27``
   * - array power in sign-off (mW)
     - 112.2220
     - 112.2222
   * - the top's own cells (mW)
     - 38.0622
     - 38.0624
   * - setup in sign-off (ps)
     - +11.384
     - +11.383
   * - hold in sign-off (ps)
     - +4.45
     - +4.45
   * - flat: functional setup, functional hold, shift-mode hold (ps)
     - +4.9, +6.4, +2.4
     - +4.9, +6.4, +4.1
   * - top grid VSS in the drop report, at 1.25 times the peak
     - 1.63%
     - 1.54%

Setup and the two powers differ from ``lp-top-25``'s in the sixth
significant figure (1 fs and 0.2 uW); every other figure is equal or better.

Sign-off from a clean checkout
------------------------------

``make signoff`` run alone in a clean checkout with an empty build folder
builds each layout inside the first step that reads it. The top's layout reads
the tile's views of the routed stage, and the top's GDS, views and drop report
read the tile's final views, which are now prerequisites of their stamps.

- ``clean-make-1`` (commit ``c741517``, ``make``): both layouts in 32 minutes;
  the top's sign-off with ``--record`` OPEN with the figures of
  ``top-lp-signoff-7``, and ``runs/signoff.csv`` unchanged. Stopped while its
  release run waited.
- ``clean-signoff-1`` (commit ``c741517``, ``make signoff``): the top's GDS
  stamp found no ``build/lp/tile/views/hed_tile.lef`` and the step stopped
  before its sign-off run (exit 2). The DEFs of both layouts equal
  ``clean-make-1``'s.
- ``lp-checks-6`` (commit ``84b34ab``, in the build folder of
  ``clean-make-1``): the eleven check steps; every one passes but
  ``targets-lp``, whose result line with the failed line's name the verdict
  did not read. At ``ae8969e`` its verdict is the miss:
  ``top.logic_cells 31267 routed logic cells ... (at most 28000)``.
- ``clean-signoff-2`` (a clean checkout of ``84b34ab``, moved to ``ae8969e``
  during the top's sign-off with ``--record``; the build folder of
  ``clean-signoff-1``, whose layouts it kept; 10,591 s at four threads): the
  tile's final views and the top's GDS were built inside the top's first
  step, and every step ended with its verdict::

    OPEN signoff-tile-lp: SIGNOFF OPEN hed_tile_lp (not signed off): 27 passed; open: mutants
    OPEN signoff-top-lp-record: SIGNOFF OPEN hed_top_lp (not signed off): 27 passed; open: levels, goals
    FAIL signoff-top-lp-release: SIGNOFF FAIL hed_top_lp (not signed off): 28 passed; failed: levels, goals
    PASS flat-timing-lp: FLAT TIMING PASS: 8 checks met
    PASS ir-lp: IR DROP PASS: 18 rows within the limits
    PASS eq-final-tile-lp, eq-final-top-lp: EQUIVALENCE PASS
    PASS scan-shift-tile-lp, scan-shift-top-lp: SCAN SHIFT PASS
    PASS reset-x-tile-lp, reset-x-top-lp: RESET X PASS
    FAIL targets-lp: build/lp/targets/targets.txt: 33 lines, 1 failed: top.logic_cells 31267
         routed logic cells, 240 spare cells apart (...) (at most 28000)
    PASS spares-tile-lp, spares-top-lp: SPARES PASS

  (not-applicable lists and two pairs of lines shortened). The goals that
  fail are ``own_power_mw`` 38.062 mW and ``placed_cells`` 31,507, both in
  ``signoff/pending``; under the release bars an open item fails. The record
  passed 20 of 20 items in the release run, and the run with ``--record``
  left ``runs/signoff.csv`` unchanged. Flat timing: functional setup +4.9 ps
  at SS and hold +6.4 ps at FF, shift-mode hold +4.1 ps at FF; the drop
  report: the top grid at 1.44% on VDD and 1.54% on VSS. ``make signoff``
  exited 2, since four steps do not pass.
