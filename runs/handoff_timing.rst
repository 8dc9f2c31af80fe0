Hand-off timing
===============

The worst path of each level and of the flat array, by mode, corner and check,
on the layouts of release 1.0: the tile of ``tile-route-5`` (sign-off run
``tile-signoff-11``), the top of ``top-eco-16`` (``top-signoff-13``) and both
together (``flat-timing-4``), all from ``make signoff`` on a clean checkout.
Slacks are in ps. The level runs time each level
by itself, the top with the tile's Liberty views. The flat runs link the tile's
netlist and parasitics under all eight instances, with the top's constraints,
and count every port budget from the whole array's mean clock arrival.

The tile
--------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Worst setup path
     - Hold
     - Worst hold path
   * - func, SS
     - +18.2
     - ``scan_in[2]`` to ``program_data[74]``
     - +17.1
     - ``hdr_in_data[136]`` to ``header_data[136]``
   * - func, TT
     - +58.6
     - ``hdr_in_valid`` to the header clock gate ``u_header_gate.u_cell_31``
     - +9.7
     - ``u_realign.hdr_out_data[93]`` to ``u_realign.hdr_out_data[285]`` (SI)
   * - func, FF
     - +78.5
     - as at TT
     - +4.4
     - as at TT
   * - shift, SS
     - +4,818.2
     - ``scan_in[2]`` to ``program_data[74]``
     - +17.1
     - as in func
   * - shift, FF
     - +4,878.5
     - ``hdr_in_valid`` to ``u_header_gate.u_cell_31``
     - +4.4
     - as in func

The top
-------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Worst setup path
     - Hold
     - Worst hold path
   * - func, SS
     - +4.7
     - ``u_tile_7`` to ``u_collector.hdr_out_data[499]``
     - +8.5
     - ``u_dispatch.input_data[7]`` to ``u_dispatch.delay_data[7]``
   * - func, TT
     - +144.0
     - the label map's read port to ``u_mem_engine.result_data[26]``
     - +7.1
     - ``u_dispatch.input_data[473]`` to ``u_dispatch.delay_data[473]``
   * - func, FF
     - +189.0
     - the label map's read port to ``u_mem_engine.result_data[8]``
     - +0.9
     - ``u_dispatch.delay_data[289]`` to ``u_dispatch.tile_data[289]``
   * - shift, SS
     - +3,634.1
     - ``scan_in[29]`` to ``u_tile_7``
     - +8.5
     - as in func
   * - shift, FF
     - +4,165.6
     - ``u_tile_7`` to ``scan_out[29]``
     - +0.9
     - as in func

The flat array
--------------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Worst setup path
     - Hold
     - Worst hold path
   * - func, SS
     - +4.2
     - ``u_dispatch.tile_data[183]`` to ``u_tile_7/header_data[183]``
     - +9.7
     - ``u_dispatch.input_data[7]`` to ``u_dispatch.delay_data[7]``
   * - func, FF
     - +178.1
     - the label map's read port to ``u_mem_engine.result_data[8]``
     - +3.5
     - ``u_dispatch.delay_data[289]`` to ``u_dispatch.tile_data[289]``
   * - shift, SS
     - +3,559.8
     - ``scan_in[29]`` to ``u_tile_7/program_data[97]`` (SI)
     - +9.1
     - ``u_dispatch.tile_data[260]`` to ``u_dispatch.delay_data[403]`` (SI)
   * - shift, FF
     - +4,104.2
     - ``u_tile_7/program_data[234]`` to ``scan_out[29]``
     - +3.4
     - ``u_dispatch.delay_data[61]`` to ``u_axi_slave.request_data[15]`` (SI)

Inside the tiles the flat runs read setup at SS +41.7 ps and hold at FF
+4.4 ps, and across the tile boundary setup at SS +4.2 ps (top to tile) and
+4.5 ps (tile to top, ``u_tile_0``'s valid into the collector), hold at FF
+13.6 and +17.6 ps. Each session's summary is
``build/flat/MODE_CORNER/summary.txt``, and sign-off's reports lie under
``build/signoff/hed_tile/timing`` and ``build/signoff/hed_top/timing``.
