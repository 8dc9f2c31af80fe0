Design review
=============

The header editor array edits the first 64 bytes of every packet of one 800G
port, with eight hardened edit tiles under a top that holds the dispatcher, the
microcode store, the label and QoS maps, the collector and the AXI4-Lite port.
Its plan was reviewed against the requirements before design work started. The
reviewers worked concrete cases through it at limits, errors, resets and mode
changes, recomputed its budgets, and reported only faults that they could show
with a failing case.

Every finding was fixed in the specification. DR-11 to DR-13 came from later
work on the program rules and the AXI clocking and were reviewed in the same
way. The last column names the testbench runs by their ``+test=`` value and the
other checks by name.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Item
     - Finding
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The AXI port had neither ``axi_clk`` nor its phase at the boundary. A
       master that divides ``clk`` on the other phase launches ``AWVALID``
       with no slack left at the top's capture edge and samples the responses
       half a period early.
     - serious
     - ``axi_phase``, a ``clk`` register, is high in each cycle that ends on
       an ``axi_clk`` edge and is the master's clock enable. Its budget is
       420 ps against ``clk``.
     - axi, reset_axi (both release phases), sign-off timing of ``axi_phase``
       and ``s_axi_*`` in ``func``
   * - DR-2
     - The divider's phase flip-flop had no workable reset. Left unreset it is
       unknown in a four-state simulation, and so are ``axi_clk`` and every
       AXI output. Reset by the core reset, ``axi_clk`` stops during a core
       reset and the AXI registers are never cleared when ``axi_rst_n`` is
       released first.
     - serious
     - Only the synchronized AXI reset clears the divider, and the gate is
       held open while it is asserted. The core reset never touches it.
     - four-state simulation, reset_core, reset_axi
   * - DR-3
     - An AXI reset during a starved access left the access pending. Under
       full traffic a microcode write that waits for a free SRAM cycle
       survives the reset, is performed later, and its completion answers an
       unrelated access.
     - serious
     - The AXI reset drops an access that is not yet performed. An access
       that finds no free SRAM cycle within 1,024 core cycles ends with SLVERR
       and has no effect.
     - starve, reset_axi
   * - DR-4
     - A map index that crosses a pair boundary could not be read. The low 11
       bits of the top label of an untagged MPLS packet (bytes 14 to 17) lie
       in bytes 15 and 16, which are in pairs 0 and 1, and ``LMAP`` read one
       aligned pair.
     - serious
     - ``LMAP`` and ``QMAP`` read any two adjacent words ``k`` and ``k+1``.
     - maps, vectors (labels at bytes 14 and 18, both maps)
   * - DR-5
     - The map slots held only if the index is written at the end of S2. With
       ``w`` = 3 an index written in S3 or S4 reaches the request pins after
       the label slot in tile cycle 8, and the header merges a stale label.
     - serious
     - The index is written from the rotator at the end of S2, and the request
       port register loads at the end of tile cycles 7 and 11 with four
       threads.
     - workload (every program reads both maps, so ``w`` takes every value)
   * - DR-6
     - The realigner's length rules broke at the end of the window. Four
       pushes at offset 60 lose three labels and bytes 60 to 63, and
       ``hdr_out_used`` = 48 makes the traffic manager repeat bytes 48 to 59.
       Two pops at offset 60 remove bytes 56 to 59.
     - serious
     - A program must keep offset + 4 x max(pushes, pops) within 64 bytes. A
       program that does not, or that breaks another rule, raises
       ``hdr_out_error`` and leaves with defined bytes.
     - stack, vectors (offsets 48, 52 and 60 with one to four pushes and pops)
   * - DR-7
     - The three-thread tile latency was given as 28. With ``w`` = 2
       instruction 7 loads R at the end of cycle 27, so the realigner runs in
       cycle 28 and the header leaves in cycle 29.
     - minor
     - L = 9 x ``THREADS`` + 2 (38 or 29), and the top adds 4.
     - every testbench run (latency of each header), vectors with both
       ``THREADS`` values
   * - DR-8
     - A status bit for a waiting AXI access could never be read, because the
       read waits behind the starved access.
     - minor
     - The bit was removed. A starved access ends by the limit of DR-3.
     - starve
   * - DR-9
     - The top's estimate did not add up. Counted from the plan, its own
       cells are nearer 16,000 than 14,000 (repeaters 6,000, collector 4,700,
       registers 1,800, SRAM hold buffers 1,400, AXI and maps 800).
     - minor
     - The plan states the corrected count. The ceiling of the top's limit is
       unchanged.
     - the first synthesis count of both levels
   * - DR-10
     - M7 runs north to south, so it cannot carry west-east links over the
       tiles.
     - minor
     - West-east links use the channels, where they take about 355 of 770
       horizontal tracks. M7 over the tiles carries north-south runs and the
       supply straps.
     - the top's global-route congestion map
   * - DR-11
     - With more pushes than pops, the realigner shifts the last window bytes
       out, so an edit there was lost without an error. One ``PUSH`` at
       offset 14 gives ``hdr_out_used`` = 60, and an ``RMM`` on byte 62 never
       reaches the output.
     - serious
     - Program rule 6 raises ``hdr_out_error`` when the highest byte under the
       mask of any ``RMM`` on pairs 0 to 3 is at or beyond ``hdr_out_used``.
     - stack, vectors
   * - DR-12
     - While the AXI reset held the clock gate open, ``axi_phase`` was high in
       consecutive cycles, so a master on ``clk`` that uses it as its clock
       enable ran at twice the ``axi_clk`` rate.
     - serious
     - ``axi_phase`` is low while the AXI reset is in effect and is never high
       in two consecutive cycles (the specification, section "Memories and
       the AXI4-Lite port").
     - reset_axi, reset_both
   * - DR-13
     - A thread kept its push area and map results from its previous packet.
       A ``PUSH`` with no ``RMM`` into the push area inserted old labels, and
       an ``RMM`` that read a map result before it arrived got the old or the
       new value depending on ``w``.
     - serious
     - Every header starts with a clean context, in which the push area, map
       indices, map results and stack descriptor are cleared at load. Under
       program rule 5 a map result used before its first usable instruction
       reads as zero and raises ``hdr_out_error``.
     - context, maps, vectors
   * - DR-14
     - The 45 um west spine left an 11.7 um gap between the SRAM stack and
       tiles 2 to 4. The input and dispatch registers, the SRAMs' hold cells
       and the broadcast to the tiles' west pins all passed through it, and
       after repair on global routes it asked for up to 151% of its tracks.
       The route of ``top-route-7`` ended with 4,788 violations there and
       -319.9 ps of setup slack.
     - serious
     - The west spine is 60 um wide and the gap 26.7 um, so the die is
       160.0 um wide. The same flow then routed with 94 violations
       (``top-route-9``).
     - the top's route records

Findings from reading the landed layout
---------------------------------------

A second reading, of the landed layouts and their scripts rather than the
plan, gave seven findings, a reading of release 1.0 three more (R8 to R10),
a reading of the layouts after it two more (R11 and R12), a reading of
release 1.1's power and cell counts two more (R13 and R14), the power
recovery's runs two more (R15 and R16), tests at the AXI port two more
(R17 and R18), and ECO 2's layout two more (R19 and R20). Each is listed with its fix and with the check or run that now
shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Item
     - Finding
     - Severity
     - Fix
     - Shown by
   * - R1
     - The top missed setup at SS by 53.2 ps at 71 endpoints
       (``top-signoff-4``), all on wire across the 750 um column: the
       broadcast to the end tiles, the collector bits of ``u_tile_0`` behind a
       valid that gates 527 gates, and the core reset into the dispatcher.
       Useful skew on the end tiles repaired it without removing the cause.
     - serious
     - A register stage per half of the column on the broadcast and the
       collector, and a reset register in the dispatcher, were built and
       withdrawn: the stages did not route in the 20 um east spine (the RTL
       freeze notes, ``top-route-15`` and ``top-route-16``). The frozen RTL
       closes with the ECO's two functional rounds on extracted wires, with
       each tile's clock held within 38 ps of the top's registers.
     - sign-off setup +4.7 ps at SS (``top-signoff-9``) and flat setup
       +4.1 ps (``flat-timing-3``)
   * - R2
     - The channels' M5 and M6 supply straps ended wherever their pitch fell,
       0.17 to 1.6 um below the tiles. Under ``u_tile_1`` the wires into the
       south pins passed the strap ends and the router left 31 M5 spacing
       violations.
     - moderate
     - The tiles' grid carries a halo of four rows at their south and north
       edges, so every channel strap stops one halo from the tiles above and
       below it (1.06 um or more after trimming) in all eight channels.
     - no router violation since ``top-route-14``, and the routing check of
       ``top-signoff-9``
   * - R3
     - The per-instance drop report added the tile's own drop at the
       workload's power to the top's drop at 1.25 times.
     - moderate
     - Both shares are scaled by 1.25.
     - ``make ir-report-bad``, which must see the report fail on a tile at
       0.70% (0.875% scaled)
   * - R4
     - The tile was graded only through the top's testbench, where five
       mutants cannot be seen.
     - moderate
     - The tile has a testbench of its own at its ports, from the
       specification and the interface description.
     - the tile's coverage (100% of lines and branches) and mutant checks; the
       same five survive and stay listed as open
   * - R5
     - About 3,000 hold buffers per tile padded functional inputs to the
       shift mode's 0 ps, though shift mode never samples a D pin and the top
       drives those inputs from its own registers.
     - moderate
     - The tile's shift budget is the functional 40 ps on every port but
       ``scan_in`` and ``scan_out``, in the constraints, the repair and the
       sign-off configuration.
     - the tile's route and sign-off records: 30,588 to 28,595 cells, and
       5.98 to 5.57 mW over the whole workload run, with the drop at 0.30%
       in both
   * - R6
     - The top's functional constraints set the SI pins false without a proof.
     - minor
     - The equivalence of each level's final netlist with ``scan_en`` low
       against its RTL runs in ``make`` (``eq-final-tile``,
       ``eq-final-top``) and is named beside the exception.
     - both checks prove the final netlists equivalent
   * - R7
     - Flat hold in shift mode at FF missed by 5.7 ps at ``scan_out[3]``,
       where a tile's last chain flip-flop drives a top output directly and
       the budget counts from the whole array's mean clock arrival.
     - minor
     - The tile's chain ends keep 15 ps of hold margin in the tile's repair.
     - flat hold in shift mode at FF +3.4 ps (``flat-timing-3``)
   * - R8
     - The top's power and drop were never judged in sign-off. The limits gave
       the QoS map a negative power offset, which the check refused, and the
       per-instance drop report stood in. Once the check ran, it read 1.90%
       (VDD) and 1.96% (VSS) at the QoS map, which it charges the kit's
       placeholder 3.48 mW at one point (``top-signoff-15``).
     - moderate
     - The QoS map has M5, M6 and M7 straps of its own, halfway between the
       top's, with its M7 on the M8 straps over the macro. They go in at the
       start of routing, so the placement and clock tree stay as they were.
     - the sign-off power and drop checks, 1.54% (VDD) and 1.50% (VSS) at
       the QoS map (``top-signoff-18``), and ``make ir-top`` (``top-ir-9``)
   * - R9
     - The tile's five mutant survivors were argued to be unreachable, but the
       check's proofs had found counterexamples for four of them and run out
       of time on the fifth, and nobody had read them.
     - moderate
     - Each counterexample was rebuilt on a model of our own and read. All
       need ``scan_en`` high, a reset shorter than five cycles or headers
       closer than eight cycles. Survivors 15 and 17 are equivalent with
       ``scan_en`` low, and 12, 13, 26 and 92 ran 30 million cycles of legal
       traffic each beside the RTL without a difference. No test was added,
       and the check stays open at 25 of 30.
     - the run record "Tile mutant survivors" (``tile-mutants-1``) and the
       pending row of the mutant check
   * - R10
     - The release's verdict list called a step ``pass`` when its command
       exited 0, so an open sign-off read as passed, and the equivalence
       steps showed a ``touch`` command in place of their result.
     - minor
     - Each step's verdict (PASS, OPEN or FAIL) comes from its result line
       and exit status, a step with no result line fails, and the equivalence
       and drop steps print their result also when they are up to date.
       ``make signoff`` fails unless every step passes.
     - ``make verdicts-bad``, on an open run, a failed run, a step with no
       result line, a pass line before an error exit and a missed target
   * - R11
     - The figures of ``top-eco-18`` came from the top's run and each later
       step run one by one, in a clean checkout whose build folder held the
       earlier stages. A release's figures must come from one whole run.
     - moderate
     - Release 1.1 is one whole ``make signoff`` from a clean checkout of its
       commit, with an empty build folder: it builds the tile, the top to
       ``top-eco-18`` and the ECO, then runs the tile's sign-off, the ECO's
       configuration with ``--record`` and then ``--release``, and every own
       check.
     - ``release-1.1``: ``make signoff`` once and whole on a clean checkout
       of ``3e2d7f0`` with an empty build folder, 3 h 32 min; its layouts
       equal ``tile-route-5``, ``top-eco-18`` and ``eco1-layout-1`` (run
       record "ECO 1: errored-header count", section Release 1.1)
   * - R12
     - The README opened with one paragraph of some 300 words that mixed the
       design, the state of sign-off and the history of the runs.
     - minor
     - The README opens with what the design is in a few sentences, the one
       picture of the ECO layout and the targets table. The status is a short
       list of what is closed and open, each item with its run and commit.
     - the README
   * - R13
     - No record gave either level's power by component, so release 1.1's
       125.52 mW could not be traced to the cells and wires that draw it.
     - moderate
     - ``make power-breakdown`` splits each level's sign-off power into the
       clock network, the registers, the logic by function and leakage by
       threshold voltage, and counts the cells by role. The tables add up to
       the sign-off figures. At the top, the broadcast repeaters draw 20.9 of
       the 39.0 mW of its own cells, 17.5 mW of it switching their wires.
     - the generated tables "Power and cells of hed_tile" and "Power and
       cells of hed_top_errcount" (``make power-breakdown``, from
       ``tile-signoff-14`` and ``eco1-signoff-3``), and the run record
       "Power recovery"
   * - R14
     - The top's own logic routed to 32,712 cells from 8,885 synthesized, 3.7
       times, against the 14,000 that the requirements estimate: 12,996
       repair buffers along the column, 5,289 hold cells, 2,563 rebuilt
       gates and 2,886 scan inverters. The last hold round alone added 2,316
       hold cells, padding ends that already met its margin narrowly.
     - moderate
     - Open. The low-power top pads only the ends that miss each round's hold
       margin and takes delay cells of both thresholds, which brings the hold
       cells to 3,065 and the routed logic cells to 30,491 (``lp-top-17``),
       still over the 28,000 that release 1.2 aims at. The buffers along the
       column remain: without the repair of limits on global routes, or with
       placement pricing time at half the area, the route stage took more
       cells, not fewer (``lp-top-8``, ``lp-top-12``). A plain miss in
       ``signoff/pending``.
     - the run record "Power recovery", section The top, and ``make
       targets-lp``
   * - R15
     - The top's layout follows small changes in the tile's views far. The
       tile's power recovery keeps its port arcs within 0.4 ps, yet on its
       final views the top routed at -75.5 ps against -26.9 ps and ended
       174 ps short (``lp-top-9`` against ``lp-top-7``).
     - moderate
     - The top is laid out on the tile's views as routed, before its power
       recovery, and signed off, timed flat and handed off on the final
       views, which differ from those by at most 0.4 ps at any port.
     - ``lp-top-14`` on ``build/lp/tile/route_views`` and its sign-off on the
       final views; the run record "Power recovery", section The top
   * - R16
     - Shift mode was not timed after the round of clock leaves and the
       power recovery's swap, which move capture clocks and the mean clock
       arrival from which every port budget counts. Hold from ``axi_rst_n``
       into its synchronizer fell to -0.03 ps at FF in sign-off
       (``lp-top-11``). The round for the tiles' inputs also set their pins
       aside with the registers' data pins, since the timer takes a tile's
       view for a register, and padded nothing (``lp-top-13``).
     - serious
     - A last hold round in shift mode follows the swap, and the tiles' input
       pins are taken out of the set-aside ends by name.
     - the top's sign-off (``top-lp-signoff-3``) and flat timing
       (``lp-flat-timing-3``) of ``lp-top-17``
   * - R17
     - An access that the slave takes at the ``axi_clk`` edge ending cycle
       ``r`` or ``r+1`` of a core reset, before the synchronized reset is
       seen, completed its handshake at ``r+2`` or ``r+3``, inside the reset
       of the engine that serves it. The engine ended it with SLVERR and no
       effect (edge ending ``r+1``) or had performed it (edge ending ``r``).
     - serious
     - ECO 2: the memory engine with its counters and status takes the core
       reset two cycles after the datapath and leaves it one cycle after,
       and the slave takes no access from the datapath's first reset cycle to
       the engine's last.
     - ``+test=reset_core`` (its first part) at four and three threads, which
       fails on ECO 1's RTL (``make bench-eco2-bad``)
   * - R18
     - A status read whose response an AXI reset dropped had already cleared
       both status bits, so the core reset that bit 0 reported reached no
       read that the master received.
     - moderate
     - ECO 2: the engine keeps the bits that the read returned and sets them
       again when the slave reports the response lost.
     - ``+test=reset_axi`` (its first part) at four and three threads, which
       fails on ECO 1's RTL (``make bench-eco2-bad``)
   * - R19
     - Flat timing counts the output budgets from the register nearest the
       whole array's mean clock arrival. ECO 2's five flip-flops moved that
       mean by 0.1 ps and the reference from a context register of
       ``u_tile_4`` to a program register of ``u_tile_3`` behind its clock
       gate, 19.5 ps later at FF than the top's own reference (8.8 ps
       before), and 155 output ports missed hold in shift mode by up to
       3.7 ps flat while meeting 19.2 ps at the top (``lp-top-24``).
     - moderate
     - A last round pads the output ports' hold in shift mode to 24 ps (339
       hold buffers). The reference can move again with any change of the
       top's clock sinks.
     - flat timing of ``lp-top-25`` (``lp-flat-timing-5``)
   * - R20
     - The top's rows carry their supply on M1 and M2 rails 18 nm wide, with
       a via stack at each M5 strap. A strong cell at a row's end, past the
       last via of its rail, sends its own current along the rail: the
       16-drive clock leaf ``clkbuf_leaf_34_clk``, 0.9 um past its last VSS
       via beside the microcode SRAM, read 1.63% of the supply at 1.25 times
       the peak on the top grid's VSS, against its 1.6% share, and the same
       layout read 1.54% with that cell drawing nothing (``lp-top-25``).
     - moderate
     - A last stage mirrors that leaf about its input pin onto the VSS strap
       to its west, so that its input wire stays as routed. Other strong
       clock buffers stand at row ends too; none is over the share.
     - the per-instance drop report of ``lp-top-27`` (``lp-ir-5``)
