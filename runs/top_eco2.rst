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
