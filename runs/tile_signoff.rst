Tile sign-off
=============

Each run is ``make signoff-tile`` on the routed tile of the run named, with
``signoff/hed_tile.toml``. The figures are those of ``report.json``.

First run
---------

``tile-signoff-1`` read the layout of ``tile-route-1``. Setup met in every mode
and corner, and every layout and deck check passed, but the run ended FAIL on
three real items and on the rows of ``signoff/pending`` that the placed tile had
needed:

.. code-block:: text

   fail hold/shift/SS: -0.026624 ns (at least 0), hdr_in_data[282] to header_data[282]$_DFF_P_/D;
        816 of 13181 endpoints miss, by 12.77 ns in all
   fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1],
        scan_out[2], scan_out[3]
   fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output":
        hdr_out_len[0], hdr_out_len[1], hdr_out_used[0], hdr_out_used[1]

The hold misses were the shift mode's ports, which may change at the mean clock
arrival, at port registers that the useful skew had clocked late (Tile clock tree and
routing, Hold margins and port hold). The scan stitching had tied each chain's last QN
straight to its ``scan_out`` port. Both lengths are whole labels, and bits 22:21
of every instruction are read by no opcode, which the structure check also
listed as 16 unread inputs of ``prog_data``.

Fixes:

- hold is repaired a third time with the ports at shift mode's arrival;
- ``flow/tile/scan_stitch.tcl`` ends each chain in a ``BUFx4`` of its own;
- ``signoff/hed_tile.toml`` lists the four constant outputs and the 16 unread
  inputs under ``[[allow]]`` with their reasons.

Later runs
----------

``tile-signoff-2`` read ``tile-route-2``, the layout without the useful skew,
and met setup at SS by 2.4 ps. ``tile-signoff-3`` read the layout of
``tile-route-3``. Only the mutants and the record failed, besides rows that no
longer failed, and ``tile-signoff-4`` on the same layout, with
``signoff/pending`` brought up to date, ended OPEN at +4.6 ps of setup and
+4.7 ps of hold. ``tile-signoff-5`` read the final layout
of ``tile-route-4``, which no longer frees ``scan_en`` in the flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tile-signoff-1``
     - ``tile-signoff-5``
     - Bar
   * - setup slack, func SS (ps)
     - 10.7
     - 9.0
     - at least 0
   * - hold slack, func FF (ps)
     - 6.3
     - 5.9
     - at least 0
   * - hold slack, shift FF (ps)
     - -21.8
     - 5.7
     - at least 0
   * - clock slew at TT (ps)
     - 41.7
     - 41.2
     - at most 60
   * - port registers from the mean arrival (ps)
     - 21.6
     - 26.0
     - at most 42
   * - static drop (% of the supply)
     - 0.26
     - 0.30
     - at most 0.8
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
     - none
   * - power at SS (mW)
     - 5.39
     - 5.98
     -
   * - placed cells
     - 28,648
     - 30,588
     -
   * - cell area (um2)
     - 4,647.5
     - 4,800.0
     -

The worst setup path at SS is an input of the header, ``hdr_in_data[299]`` to
``header_data[299]``, whose input carries hold buffers for shift mode. The
worst hold path is in shift mode at FF and ends at ``header_data[282]``. Both
are the port registers that the useful skew clocks late. Our flow read the
routed tile 8 ps better than sign-off did on ``tile-route-3`` (+12.6 ps against
+4.6 ps) and on ``tile-route-4`` (+17.1 ps against +9.0 ps).

.. code-block:: text

   PASS  drc          3 of 3 items passed
           note: the deck ran on 36 of the die's 80 windows; --seed draws others
           note: 24223 markers lie in 11 rules that stock blocks break too, and are not judged
   OPEN  mutants      1 of 2 items passed, 1347 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   OPEN  record       0 of 1 items passed, 0 s
   figures: ... cell_area_um2=4800 wire_length_um=2.4949e+05 power_mw=5.9779 period_ns=0.84
            setup_slack_ns=0.008963 hold_slack_ns=0.005735 timed_endpoints=27456 exceptions=2
   SIGNOFF OPEN hed_tile (not signed off): 25 passed; open: mutants, record; not applicable: frozen,
            macros, antenna, rebuilt, levels, goals, faults

Record and freeze runs
----------------------

``tile-signoff-6`` ran with ``--record`` and wrote the tile's figures into
``runs/signoff.csv``. ``tile-signoff-7`` ran on the same layout with the RTL of
the freeze commit, whose only change is the assertion's start, and compared its
figures with that row:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN hed_tile (not signed off): 26 passed; open: mutants; not applicable: frozen,
            macros, antenna, rebuilt, levels, goals, faults

The tile's own testbench
------------------------

Until now the tile was graded by the top's testbench through ``u_tile_0``,
where five mutants could not be seen. The tile now has a testbench of its own,
``tb/hed_tile_tb.sv`` with the reference model of ``tb/hed_tb_pkg.sv``. It
drives every tile port as the top does and checks every output in every cycle:

- each accepted header leaves exactly 38 cycles later with its data, length,
  used length and error flag, and the data outputs hold while
  ``hdr_out_valid`` is low;
- label and QoS requests stand on the pins in tile cycles 8 and 12 with their
  addresses, and both valids are low and both addresses zero in every other
  cycle;
- ``scan_out`` is low.

Map data is random in every cycle outside its response slot, and so are the
header and program ports in cycles without a header. The tile registers
``rst_n`` once and then clears synchronously (specification, Resets), so a
header is taken when ``rst_n`` was high in the cycle before, and a reset whose
first low cycle is ``q`` cuts every output and request due from ``q + 2`` on.
``designs/hed_tile.json`` names the new testbench, and the ``[[macro]]``
entries that only the top's testbench needed are gone from
``signoff/hed_tile.toml``.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
   * - ``workload``
     - 1,200 headers at the minimum spacing, each program reading both maps
   * - ``phases``
     - after each reset, headers at every offset from the phase counter and
       spacings of 8 to 15 cycles, so that every thread starts at every phase
   * - ``gaps``, ``random``
     - random programs, legal and not, 8 to 300 cycles apart, and in ``gaps``
       idle stretches of 200 to 400 cycles
   * - ``rmm``
     - every pair and source with rotate and mask edges, and chained edits
   * - ``stack``
     - one push and one pop at every offset, counts up to five at the edge
       offsets, a second offset, and rule 6 just inside and at the used length
   * - ``maps``
     - every word and rotate edge of both lookups with the index at its
       extremes, map results one instruction early, lookups out of their slot,
       reserved opcodes in every instruction
   * - ``reset``
     - a reset at every offset from 3 cycles before to 41 cycles after a
       header's arrival in full-rate traffic, then a header in the first cycle
       that the tile takes or the one before it
   * - ``reset_random``, ``mix``
     - resets of 5 to 40 cycles at random times, with the directed cases in
       ``mix``
   * - ``vectors``
     - the 252 cases of the reference model's vector file

Each check ran alone, as ``signoff run signoff/hed_tile.toml -j 4 -v --only
CHECK --out DIR`` with a scratch folder as ``DIR``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
     - Time
   * - ``design,bench``
     - PASS, 11 runs, ``bench_cycles`` 9,670
     - every run passes
     - 0.74 s of simulation for all runs
   * - ``coverage``
     - lines 100% (301 of 301), branches 100% (79 of 79)
     - at least 90%
     - 126 s
   * - ``mutants``
     - 25 of 30 caught, 19 of 20 in control logic
     - 26 and 14
     - 171 s
   * - ``gatesim``
     - 22 of 22, both netlists from four starts
     - every run passes
     - 272 s

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 171 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The new testbench catches the same 25 mutants as the top's and leaves the same
five. None of them changes a port under the stimulus that the specification
allows, which keeps a tile's headers at least eight cycles apart:

- ``u_sched.load_thread[1]`` inverted on the hold path flips bit 1 of the
  thread pointer in every cycle without a load. A scratch model of the
  scheduler over 100,000 random spacings of 8 cycles or more put every header
  on the thread two above its own, with a wait of 0 to 3 cycles, so each
  header still meets an idle thread and the fixed latency hides the wait.
- The reset value of ``u_rmw.s2_write`` makes one write-back in the third
  cycle after the reset ends. The S1 read selects are cleared, so it writes
  zeros, and it goes to thread 1, which takes the second header after the
  reset at the earliest. Every load rewrites all five pairs.
- The reset value of ``u_decode.s1_qos`` makes one QoS index write after the
  reset, of the rotator's zero output. The request then carries index 0, as
  it does with no index written.
- ``u_map_client.qos_store`` stuck at 1 reloads a thread's QoS result from the
  data port register in every cycle. That register only changes in a response
  slot, so a thread holds another header's QoS data only before its own
  response is written (end of tile cycle 16, before instruction 4 reads it)
  or when its program has no QMAP, and rule 5 then makes the operand zero.
- ``u_decode.qos_valid`` stuck at 1 in ``reads`` lets instructions that write
  nothing read a pair into S2. Without a write or a pair operand, nothing
  reads it.

The control survivor, the reset value of ``u_rmw.s3_last``, loads R once after
a reset, and R is loaded again for every header before the realigner reads it.

Two points came up while writing the testbench:

- Two cycles after ``rst_n`` falls, the output registers still take the result
  whose valid the reset has cut, so ``hdr_out_data`` can change while
  ``hdr_out_valid`` is low. The interface description (Tile ports) says that
  the data outputs hold their last value when not valid. The testbench leaves
  that one cycle unchecked, and the top's collector gates every tile output by
  its valid.
- The final netlist carries the stitched chains on ``scan_out``. The testbench
  shifts for 16 cycles at the start of each run, while ``rst_n`` is still low,
  and compares ``scan_out`` only where it does not move, which is in the RTL
  and the synthesized netlist.

A copy of the tile RTL whose QoS data register loads one cycle early fails all
11 runs, in the simulator and in Verilator. ``make bench-tile`` no longer
requires the tile's design file to name the top's testbench.

Shift budgets and the workload window
-------------------------------------

The tile's shift-mode ports, but ``scan_in`` and ``scan_out``, keep the
functional 40 ps (``tile-route-5``), and the power check takes the mean over
the window of full issue that the tile's testbench prints.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tile-signoff-7``
     - ``tile-signoff-8``
     - ``tile-signoff-9``
   * - placed cells
     - 30,588
     - 28,595
     - 28,595
   * - setup, hold (ps)
     - +9.0, +5.7
     - +18.2, +4.4
     - +18.2, +4.4
   * - power (mW)
     - 5.98, whole run
     - 5.57, whole run
     - 9.13, window
   * - drop (% of 0.63 V)
     - 0.30
     - 0.30
     - 0.35
   * - verdict
     - OPEN: mutants
     - FAIL: record (figures changed)
     - OPEN: mutants, recorded

.. code-block:: text

   SIGNOFF OPEN hed_tile (not signed off): 26 passed; open: mutants; not applicable: frozen,
            macros, antenna, rebuilt, levels, faults, record

Under the release bars (``--release``, ``tile-signoff-10``) the same layout
fails on the mutant check alone, since an open item fails there:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL hed_tile (not signed off): 27 passed; failed: mutants; not applicable: frozen,
            macros, antenna, rebuilt, levels, faults

Survivors read, and the runs after release 1.0
----------------------------------------------

The survivors' proofs and counterexamples were read one by one (run record
"Tile mutant survivors", ``tile-mutants-1``). None has a counterexample within
the legal stimulus, so the testbench and the layout stay as they were, and the
pending row now gives each survivor's verdict. Both runs below are on
``tile-route-5`` at commit ``a65b2f4``.

- ``tile-signoff-12``, under ``--release``: FAIL on the mutant check alone,
  record 17 of 17.
- ``tile-signoff-13``, the tile's part of ``make signoff
  SIGNOFF_OPTIONS=--record`` on a clean checkout: OPEN on the mutant check
  alone, with the same 15 figures recorded.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1438 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hed_tile (not signed off): 26 passed; open: mutants; not applicable: frozen,
            macros, antenna, rebuilt, levels, faults, record

Open
----

- ``mutants``: 25 of 30 mutants caught (83.3%, 85% needed), also with the
  tile's own testbench. No survivor has a counterexample within the stimulus
  that the specification allows (run record "Tile mutant survivors").
- The drop is the tile's own, fed at every M6 strap. Its share of the drop
  under the top's bumps is the top's figure.
- The DRC deck ran on 36 of the die's 80 windows (``tile-signoff-9``).
