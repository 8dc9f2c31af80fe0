Tile clock tree and routing
==========================

The tile went from the committed placement (run ``tile-place-1``, +33.5 ps at SS
with ideal clocks) through the clock tree, repair at SS and FF, global and
detailed routing. Every run below is one pass of ``flow/tile/cts.tcl`` and
``flow/tile/route.tcl`` on that placement, or on a placement that differs only
as stated. Figures come from the stage summaries in ``build/tile/reports``
(``cts_summary.txt``, ``route_summary.txt``), timed with both corners loaded:
estimated wires after the tree, extracted wires after routing.

Port-enabled clock gates
------------------------

The first tree (``tile-cts-1``) kept one gate per RTL clock gate and balanced
every register to 226 to 238 ps at SS. It failed on two paths only, and by far
(lines of the setup report at SS):

.. code-block:: text

   Startpoint: hdr_in_valid (input port clocked by clk)
   Endpoint: u_header_gate.u_cell
             (rising clock gating-check end-point clocked by clk)
                           640.00  883.63 ^ input external delay
        1    2.55   16.27    4.32  887.95 ^ hdr_in_valid (in)
        3   13.21   16.59   18.34  906.30 ^ input513/Y (BUFx12f_ASAP7_75t_SL)
                    39.34   11.88  918.17 ^ u_header_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
                    28.60    1.86  917.48 ^ u_header_gate.u_cell/CLK (ICGx1_ASAP7_75t_R)
                           -25.00  892.48   clock uncertainty
                           -68.17  824.31   library setup time
                                   -93.86   slack (VIOLATED)

``hdr_in_valid`` enables the gates of the 512 header and 240 program port
registers. Its 640 ps outside delay counts from the mean register arrival, but
the gate's own clock pin sits above its subtree: the gate and three levels of
buffers over the whole west edge put it 152 ps before the last register
(``CTS-0927``). The port budget of 175 ps is then spent before the enable
arrives. The program gate missed by 47.9 ps the same way.

We fixed it in ``flow/tile/clock_gates.tcl`` and ``cts.tcl``:

- each of the two gates is copied once for every 16 neighbouring registers
  (32 and 15 copies, SLVT ``ICGx4``), and each copy drives its registers with no
  tree below it (``set_cts_config -skip_nets``);
- every other gate becomes an LVT ``ICGx2`` (10 ps faster and 12 ps less setup
  than the RTL's RVT ``ICGx1``);
- each copy is clocked through one ``BUFx2``, about 20 ps after the tree
  balanced it, so its registers lie up to 26.4 ps after the mean arrival.

Copies of 32 registers (``tile-cts-2``) still missed by 11.7 ps and left a
clock slew of 95.3 ps at SS at their registers, so the copies were halved.

Hold margins and port hold
--------------------------

Hold buffers grow quickly with the margin, because most scan chain links (QN
straight to the next SI) sit within 10 ps of their check. On the tree of
``tile-cts-3``, with one margin for every path and the functional port delays,
repair gave:

.. list-table::
   :header-rows: 1

   * - Hold margin
     - Hold buffers
     - Utilization
   * - 8 ps
     - 2,141
     - 62.7%
   * - 10 ps
     - 2,929
     - 63.5%
   * - 12 ps
     - 3,982
     - 64.6%
   * - 15 ps
     - 5,112
     - 66.0%

The first whole sign-off (``tile-signoff-1``) then failed hold in shift mode at
816 port registers by up to 26.6 ps. Shift mode lets every port change at the
mean arrival (``-min 0``, against 40 ps in functional mode), and the data pins
of the scan flip-flops keep their hold checks while ``scan_en`` is high. The
flow had repaired hold with the functional port delays only.

``flow/tile/repair.tcl`` now repairs hold in three rounds: every path with 6 ps
(the chain links), the data pins with 10 ps (the 4 to 6 ps that flat timing
adds, with room), and the ports with shift mode's earliest arrival and 2 ps.

The useful skew costs hold buffers on the header and program inputs. We tried
the layout without it, with ``hdr_in_valid`` moved a third up the west edge to shorten its
wires instead (``tile-cts-4``, ``tile-route-2``): setup at SS fell to +3.5 ps
after routing and +2.4 ps at sign-off (``tile-signoff-2``), for about the same
area, so the skew stayed and the pin went back to its slot.

Up to ``tile-route-3`` the flow also freed ``scan_en`` from the SDC's case
analysis, to have the chain links timed. The SI pins' hold checks apply at any
value of ``scan_en`` (sign-off's functional hold report ends at SI pins too),
so the freed enable only added checks that no mode has. ``tile-cts-6`` and
``tile-route-4`` time exactly the SDC's functional mode, with shift mode's port
arrival for the last round.

Routing
-------

Global routing runs on M2 to M6 with a quarter of each layer held back. After
the repair it ends with 2 gcell edges one track over that reserve and none over
the layers' capacity, at (28, 57) um among the context bands:

.. code-block:: text

   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   	comment: capacity:21 usage:21 congestion:1
   	bbox = (27.9300, 56.4300) - (28.5000, 57.0000) on Layer -

The total demand is 46% of the derated resources, with M4 and M6 the fullest
at 53%. The detailed router went from 4,621 violations to none in its sixth
iteration. Fill and decap go in before detailed routing, so the router sees
the decap cells' M1 shapes. The kit has no antenna rules, and
``check_antennas`` finds nothing.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - Cell area (um2)
     - Notes
   * - ``tile-cts-1``
     - tree
     - -93.9
     - 12.0
     -
     -
     - one gate per RTL gate, 12 ps hold margin, 4,115 hold buffers
   * - ``tile-cts-2``
     - tree
     - -11.7
     -
     -
     -
     - copies of 32 registers
   * - ``tile-cts-3``
     - tree
     - 6.0
     - 10.0
     - 28,096
     - 4,591.1
     - copies of 16, useful skew, 10 ps for every path
   * - ``tile-route-1``
     - routed
     - 7.7
     - 6.4
     - 28,647
     - 4,647.5
     - failed shift hold at sign-off
   * - ``tile-cts-4``
     - tree
     - -0.1
     - 6.2
     - 29,685
     - 4,744.2
     - no useful skew, ``hdr_in_valid`` moved, hold in three rounds
   * - ``tile-route-2``
     - routed
     - 3.5
     - 0.4
     - 30,204
     - 4,792.6
     - +2.4 ps setup at sign-off
   * - ``tile-cts-5``
     - tree
     - 0.4
     - 6.1
     - 29,868
     - 4,761.2
     - hold in three rounds, scan outputs buffered
   * - ``tile-route-3``
     - routed
     - 12.6
     - 5.0
     - 30,425
     - 4,775.6
     - +4.6 ps setup at sign-off
   * - ``tile-cts-6``
     - tree
     - 0.7
     - 5.8
     - 29,848
     - 4,771.0
     - functional mode as the SDC has it
   * - ``tile-route-4``
     - routed
     - 17.1
     - 3.9
     - 30,587
     - 4,800.0
     - final layout, 65.9% utilization

From ``tile-cts-4`` on, the hold figures count the ports with shift mode's 0 ps.
On the final layout the clock reaches the registers at 181.5 ps on average at
SS, 136.1 ps at TT and 110.5 ps at FF, with the slowest register clock edge at
40.4 ps at TT and port registers at most 26.4 ps from the mean at SS
(``views_clock_*.txt``, without the clock port's driving cell). The tree holds
287 buffers, and repair added 4,694 hold buffers after the tree and 1,142 on
the global routes.

Unchecked
---------

- The equivalence checker proves the placed netlist, not the routed one. On the
  routed netlist it gave no answer, since it finds no partner for the copied
  gates. Sign-off's ``equiv`` and ``rtl`` checks prove the routed netlist.
- The useful skew is one fixed cell for every copy, not measured against the
  port skew bar. A tree that lands the copies later than this one would need a
  look at ``port_offset_ps_SS`` in the route summary.
