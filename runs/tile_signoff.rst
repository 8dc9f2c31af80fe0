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
arrival, at port registers that the useful skew had clocked late
(``runs/tile_cts_route.rst``). The scan stitching had tied each chain's last QN
straight to its ``scan_out`` port. Both lengths are whole labels, and bits 22:21
of every instruction are read by no opcode, which the structure check also
listed as 16 unread inputs of ``prog_data``.

Fixes:

- hold is repaired a third time with the ports at shift mode's arrival;
- ``flow/tile/scan_stitch.tcl`` ends each chain in a ``BUFx4`` of its own;
- ``signoff/hed_tile.toml`` lists the four constant outputs and the 16 unread
  inputs under ``[[allow]]`` with their reasons.

Final run
---------

``tile-signoff-3`` read the layout of ``tile-route-3``. Only the mutants and the
record failed, besides rows that no longer failed. With ``signoff/pending``
brought up to date, ``tile-signoff-4`` read the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tile-signoff-1``
     - ``tile-signoff-3``
     - Bar
   * - setup slack, func SS (ps)
     - 10.7
     - 4.6
     - at least 0
   * - hold slack, func FF (ps)
     - 6.3
     - 5.7
     - at least 0
   * - hold slack, shift FF (ps)
     - -21.8
     - 4.7
     - at least 0
   * - clock slew at TT (ps)
     - 41.7
     - 41.6
     - at most 60
   * - port registers from the mean arrival (ps)
     - 21.6
     - 25.9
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
     - 5.74
     -
   * - placed cells
     - 28,648
     - 30,426
     -
   * - cell area (um2)
     - 4,647.5
     - 4,775.7
     -

Both worst setup and worst hold paths are header input paths. Setup at SS
ends at ``header_data[228]``, whose input carries six hold buffers for shift
mode; hold at FF ends at a port register too. Our flow reads these paths 8 ps
better than sign-off does (+12.6 ps after routing against +4.6 ps).

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 119 s
   PASS  rtl          5 of 5 items passed, 453 s
   PASS  equiv        5 of 5 items passed, 623 s
   note: 24001 markers lie in 11 rules that stock blocks break too, and are not judged
   note: static, with ideal supplies: VDD over its 18 pin shapes on M6; VSS over its 18 pin shapes on M6
   figures: ... cell_area_um2=4775.7 wire_length_um=2.4815e+05 power_mw=5.7435 period_ns=0.84
            setup_slack_ns=0.004575 hold_slack_ns=0.004741

Open
----

- ``mutants``: 25 of 30 mutants caught (83.3%, 85% needed). The five survivors
  are in the RTL's reset values and enables, and need testbench cases.
- ``record``: ``runs/signoff.csv`` holds no figures of the tile yet.
- The drop is the tile's own, fed at every M6 strap. Its share of the drop
  under the top's bumps is the top's figure.
- The DRC deck ran on 36 of the die's 80 windows.
