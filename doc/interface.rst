Header editor array interface
=============================

This is what the array shows at its ports and registers. A value on a port in
cycle ``n`` of its clock is captured at the end of cycle ``n``. Instruction
encoding, program rules and output length are in the specification
(doc/spec.rst), sections "Instruction set", "Program rules" and "Output length".

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 840 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI reset, active low
   * - ``hdr_in_valid``
     - in
     - 1
     - ``clk``
     - a header is on ``hdr_in_*``
   * - ``hdr_in_prog``
     - in
     - 8
     - ``clk``
     - microcode entry of its program
   * - ``hdr_in_data``
     - in
     - 512
     - ``clk``
     - first 64 bytes, byte 0 in bits 511:504
   * - ``hdr_out_valid``
     - out
     - 1
     - ``clk``
     - an edited header is on ``hdr_out_*``
   * - ``hdr_out_data``
     - out
     - 512
     - ``clk``
     - edited bytes, byte 0 in bits 511:504; bytes at or beyond ``hdr_out_len`` are zero
   * - ``hdr_out_len``
     - out
     - 7
     - ``clk``
     - valid bytes of ``hdr_out_data``
   * - ``hdr_out_used``
     - out
     - 7
     - ``clk``
     - original bytes that the output replaces
   * - ``hdr_out_error``
     - out
     - 1
     - ``clk``
     - the program broke a rule
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[15:0]``
     - in, out, in
     -
     - ``axi_clk``
     - write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``axi_clk``
     - write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - ``axi_clk``
     - write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[15:0]``
     - in, out, in
     -
     - ``axi_clk``
     - read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``axi_clk``
     - read data
   * - ``axi_phase``
     - out
     - 1
     - ``clk``
     - high in each ``clk`` cycle that ends on an ``axi_clk`` edge
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - shift enable, low in functional mode
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36
     - ``clk``
     - scan chains; bits ``4i+3:4i`` belong to ``u_tile_i``, bits 35:32 to the top

A master on ``clk`` drives the AXI inputs and samples the AXI outputs only in
cycles in which ``axi_phase`` is high, and treats those cycles as its
``axi_clk`` cycles. The port has no ``AxPROT``.

Header flow
-----------

A header is accepted in every cycle in which ``hdr_in_valid`` is high and the
core is out of reset. There is no backpressure. Each accepted header leaves on
``hdr_out_*`` exactly ``L + 4`` cycles later (42 with four threads, 33 with
three), for a valid and an erroneous program alike, in the order of arrival.
``hdr_out_valid`` is low in every other cycle, and ``hdr_out_data``,
``hdr_out_len``, ``hdr_out_used`` and ``hdr_out_error`` are zero when
``hdr_out_valid`` is low.

The program is read from the microcode store in the cycle after the header is
accepted. A microcode write whose SRAM cycle comes before that read is used by
the header. A label or QoS map write whose SRAM cycle comes before the map's
read for that header is used by it. The datapath has priority, so a write
never shares a cycle with a read of the same SRAM.

Register and memory map
-----------------------

Addresses are byte addresses. Every access is a 32-bit word. An address with
bits 1:0 not zero, a write with ``s_axi_wstrb`` other than ``1111``, an address
outside the table and a write to a read-only register end with SLVERR (``10``)
and have no effect. Every other access ends with OKAY (``00``). ``s_axi_rdata``
is free with SLVERR.

.. list-table::
   :header-rows: 1

   * - Address
     - Contents
     - Write
     - Read
   * - ``0x0000`` to ``0x1FFF``
     - microcode store, entry ``e`` at ``32e``, word ``j`` at ``32e + 4j``
     - words 0 to 6 go into the microcode staging register; word 7 also goes
       into it and the whole register is written to entry ``e`` in one SRAM
       cycle
     - word ``j`` of entry ``e`` from the SRAM
   * - ``0x4000`` to ``0x7FFF``
     - label map, entry ``e`` at ``0x4000 + 8e``
     - word 0 (bits 31:0) goes into the label staging register; word 1
       (``wdata[6:0]`` as bits 38:32) writes the entry with the staged low word
     - word 0: bits 31:0; word 1: bits 38:32 in ``rdata[6:0]``, upper bits zero
   * - ``0x8000`` to ``0x80FF``
     - QoS map, entry ``e`` at ``0x8000 + 4e``
     - ``wdata[27:0]``
     - the entry in ``rdata[27:0]``, upper bits zero
   * - ``0x9000``
     - status
     - SLVERR
     - bit 0: a core reset has occurred since the last read of this register;
       bit 1: an AXI reset has occurred since the last read; a read clears both,
       unless an AXI reset drops its response
   * - ``0x9004``
     - headers in
     - SLVERR
     - headers accepted since the core reset, modulo 2^32
   * - ``0x9008``
     - headers out
     - SLVERR
     - headers sent on ``hdr_out_*`` since the core reset, modulo 2^32
   * - ``0x900C``
     - errored headers
     - SLVERR
     - headers sent on ``hdr_out_*`` with ``hdr_out_error`` high since the core
       reset, modulo 2^32

The headers-in counter steps one cycle after a header is accepted and the
headers-out counter in the cycle in which ``hdr_out_valid`` is high, so a read
in the same cycle as a header may or may not count it. The order is free
within those two cycles.

The errored-headers counter steps in the cycle after such a header leaves,
because one register stage carries the error flag from the collector's output
register to the memory engine. A read in the cycle of that header or in the
next may or may not count it, and the order is free within those two cycles.
The core reset clears the counter and the AXI reset does not. It exists from
release 1.1 on; in release 1.0 a read of ``0x900C`` ends with SLVERR.

A write to staging alone (microcode words 0 to 6, label word 0) and every
access to the ``0x9000`` registers takes no SRAM cycle and is performed in the
cycle in which the engine sees it. The staging registers are not reset. A
microcode or label entry should be written in full, low words first.

AXI4-Lite transfers
-------------------

The slave takes one access at a time. In a cycle of ``axi_clk`` in which it is
idle, not stopped by a reset (section Resets), and sees ``s_axi_awvalid`` and ``s_axi_wvalid`` both high,
it raises ``s_axi_awready`` and ``s_axi_wready`` together in the next cycle,
which completes both handshakes. Otherwise, if it sees ``s_axi_arvalid`` high,
it raises ``s_axi_arready`` in the next cycle. A write that arrives in the
same cycle as a read goes first. A write address without its data is not
accepted until the data arrives.

The slave hands the access to the memory engine in the cycle in which it
raises the readies, and the engine sees it in the first ``clk`` cycle of that
``axi_clk`` cycle, so the engine may perform it before the handshake has
completed. The engine performs an SRAM access in the first ``clk`` cycle,
counted from the cycle in which it sees the access, in which the datapath does
not use that SRAM. If none of 1,024 consecutive cycles is free, the access ends
with SLVERR and no effect. ``s_axi_bvalid`` or ``s_axi_rvalid`` goes high at
the first ``axi_clk`` edge later than the end of cycle A, where A is the cycle
in which the engine performs the access (the cycle after it for an SRAM read)
or ends it with SLVERR. It stays high until the matching ready is seen. The
slave is idle again from the ``axi_clk`` cycle after the response handshake.

Resets
------

Both resets are asynchronous at the pins and are synchronized by two ``clk``
flip-flops. For a bench that changes a reset just after a ``clk`` edge, with
cycle ``r`` the first cycle at the new level, the ports behave as below.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` low from cycle ``r``
     - Headers in cycles ``r`` and ``r+1`` are accepted and then lost. From
       ``r+2`` on, headers are dropped. ``hdr_out_valid`` may be high in
       cycles ``r`` to ``r+2``, with correct data, and is low from ``r+3``
       until headers accepted after the reset leave. The AXI port keeps its
       clock. The slave takes no access at the ``axi_clk`` edges that end
       cycle ``r+2`` and later, so an access taken at the edge ending ``r``
       or ``r+1`` completes its handshake at the edge ending ``r+2`` or
       ``r+3``, and no address or data handshake completes at an edge that
       ends cycle ``r+4`` or later. The memory engine with its pending
       access, the header counters and status bit 0 see the reset from
       cycle ``r+4`` on. A response already raised stays until its
       handshake.
   * - ``rst_n`` high from cycle ``r``
     - Headers are accepted from cycle ``r+2`` on. The first goes to
       ``u_tile_0`` and its thread 0. The memory engine, the header counters
       and status bit 0 see the reset up to cycle ``r+2``. The header
       counters then read zero and count every header accepted from ``r+2``
       on. The slave takes an access again from the ``axi_clk`` edge that
       ends cycle ``r+3``, so no address or data handshake completes at an
       edge that ends cycle ``r+4`` or earlier.
   * - ``axi_rst_n`` low from cycle ``r``
     - From cycle ``r+3`` on, every AXI ready and valid output is low, a
       pending response is lost, and ``axi_phase`` is low. The engine drops an
       access that it has not performed. The datapath carries on.
   * - ``axi_rst_n`` high from cycle ``r``
     - ``axi_phase`` is high in cycles ``r+3``, ``r+5`` and so on. The AXI
       inputs are sampled first at the end of cycle ``r+3``.
   * - both
     - Both of the above. The AXI port takes a transfer at the first
       ``axi_clk`` edge at which neither reset stops it, as the rows above
       give.

Every accepted access, staging and register accesses included, is handed to
the engine. The datapath leaves every SRAM free from cycle ``r+3`` of a core
reset, so the engine performs each access taken before the reset by then,
unless its 1,024 cycles have run out, and a core reset ends no access with
SLVERR. A read that the engine has performed completes with OKAY during a core
reset, and is dropped with no response by an AXI reset. A status read dropped
in this way clears neither status bit.

The minimum lengths are 5 ``clk`` cycles for ``rst_n`` and 3 ``axi_clk``
periods (6 ``clk`` cycles) for ``axi_rst_n``. SRAM contents and staging
registers survive both resets, and an SRAM write that has been performed is
never undone. ``axi_phase`` is never high in two consecutive cycles. Status
bit 0 is set by every core reset and bit 1 by every AXI reset.

Tile ports
----------

All tile ports are on ``clk`` and registered inside the tile.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - south
     - clock; synchronous core reset, active low, from the top's fan-out register
   * - ``hdr_in_valid``, ``hdr_in_data``
     - in
     - 1, 512
     - west
     - header, tile cycle 0
   * - ``prog_data``
     - in
     - 256
     - south
     - the header's program, in the same cycle as the header
   * - ``lmap_valid``, ``lmap_addr``
     - out
     - 1, 11
     - south
     - label request; ``lmap_addr`` is zero when not valid, because the top ORs the tiles' requests
   * - ``lmap_data``
     - in
     - 39
     - south
     - label data, broadcast to every tile
   * - ``qmap_valid``, ``qmap_addr``
     - out
     - 1, 6
     - south
     - QoS request; ``qmap_addr`` is zero when not valid
   * - ``qmap_data``
     - in
     - 28
     - south
     - QoS data, broadcast to every tile
   * - ``hdr_out_valid``, ``hdr_out_data``, ``hdr_out_len``, ``hdr_out_used``, ``hdr_out_error``
     - out
     - 1, 512, 7, 7, 1
     - east
     - edited header in tile cycle ``L``; the data outputs hold their last value when not valid
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - south
     - scan

After ``rst_n`` is sampled low, ``lmap_valid`` and ``qmap_valid`` are low from
the second ``clk`` edge and ``lmap_addr`` and ``qmap_addr`` are zero from the
third, because the address registers load from the request registers that the
reset has just cleared. The top's map server is held in reset over both
cycles, so the OR of the tiles' requests is never sampled while an address is
unknown.
