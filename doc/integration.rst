Integration notes
=================

The array is one hard macro per 800G port, ``hed_top``, with the eight
``hed_tile`` macros inside it. The chip places four of them. These notes give
what chip integration needs beyond the interface description.

Clocks and resets
-----------------

- ``clk`` is the only clock input, 840 ps. ``axi_clk`` is made inside the top
  and never leaves it.
- The AXI4-Lite master runs on ``clk`` and uses ``axi_phase`` as its clock
  enable. ``axi_phase`` leaves its register 420 ps before the next edge at the
  latest, and the ``s_axi_*`` inputs are sampled against ``axi_clk`` with
  840 ps of outside delay, a full ``clk`` cycle.
- ``axi_phase`` is low while the AXI reset is in effect. A master with a
  synchronous reset must apply it without waiting for ``axi_phase``.
- ``rst_n`` and ``axi_rst_n`` are asynchronous and are synchronized inside. They
  must be held for at least 5 ``clk`` cycles and 6 ``clk`` cycles.
- ``scan_mode`` and ``scan_en`` are tied low in functional mode.

Timing budgets at the pins
--------------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside delay
     - Clock
   * - ``hdr_in_*``
     - 336 ps
     - ``clk``
   * - ``hdr_out_*``
     - 380 ps
     - ``clk``
   * - ``s_axi_*``
     - 840 ps in and out
     - ``axi_clk``
   * - ``axi_phase``
     - 420 ps
     - ``clk``

Every port is registered next to its pin. The budgets count from the mean
clock arrival at the top's registers.

Power and bumps
---------------

The top's supply is fed from the bump lattice of the specification, section
"Power and bumps", on its M9 straps. M8 and M9 carry power only, and signals end
on M7. The SRAM power figures are assumed (6, 4 and 1 mW), so every drop figure
of the array is an estimate.

Views
-----

``make handoff-tile`` writes the tile's GDS, LEF, Liberty for SS, TT and FF,
netlist, SPEF and SDC into ``build/tile``. The top's views are written by
``make handoff-top``. The Liberty views are written one corner per session from
constraints without driving cells.

Test
----

Each tile has four scan chains and the top four of its own, on
``scan_in[35:0]`` and ``scan_out[35:0]``. Chains invert, because the scan
flip-flops have only an inverted output.
