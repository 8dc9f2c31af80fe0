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

Open
----

- ``mutants``: 25 of 30 mutants caught (83.3%, 85% needed). The five survivors
  are in the RTL's reset values and enables, and need testbench cases.
- The drop is the tile's own, fed at every M6 strap. Its share of the drop
  under the top's bumps is the top's figure.
- The DRC deck ran on 36 of the die's 80 windows.
