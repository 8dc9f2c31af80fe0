Tile mutant survivors
=====================

The tile's mutant check ends at 25 of 30 caught, one short of the bar, and at
19 of 20 in control logic. The survivors are 12, 13, 15, 17 and 26, and 92 in
control logic. We read the check's proofs of each survivor, ran the check again
with a longer time-out, and built a gold-against-mutant model of our own for
each survivor to read its counterexample.

The check's proofs
------------------

The check proves each survivor against the RTL from a start of zeros with free
inputs, under a CPU limit of 20 s. ``tile-mutants-1`` is ``signoff run
signoff/hed_tile.toml --only mutants`` with ``patience = 10`` at the top level
of the configuration. Its proofs decided exactly as those of
``tile-signoff-11``, the tile's part of ``make signoff`` on a clean checkout:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Proof in ``tile-mutants-1``
   * - 12
     - reset value of ``u_rmw.s2_write`` inverted
     - asserted in frame 4, 0.15 s
   * - 13
     - ``u_map_client.qos_store`` stuck at 1
     - asserted in frame 46 by random simulation, 0.07 s
   * - 15
     - reset value of ``u_decode.s1_qos`` inverted
     - asserted in frame 3, 0.03 s
   * - 17
     - ``qos_valid`` stuck at 1 in ``reads`` of ``u_decode``
     - undecided, no failure in 7 frames, then stopped at the CPU limit
   * - 26
     - ``u_sched.load_thread[1]`` inverted on the hold path
     - asserted in frame 1, 0.06 s
   * - 92
     - reset value of ``u_rmw.s3_last`` inverted
     - asserted in frame 3, 0.09 s

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 283 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Survivor 17 was the only undecided one, so the longer time-out was meant for
its proof. The command line of that proof still carries ``--cpu=20``, as in
``tile-signoff-11``, so ``patience`` does not reach the mutant proofs. We took the
setting out again.

Our own model
-------------

We copied the tile RTL, replaced each clock gate by the enable that it gates
(with ``scan_en`` ORed in, as at the gate's test pin), applied each survivor's
one-bit change by hand, and flattened both copies with Yosys. A miter compares
every output in every cycle. ABC's bounded check gives the counterexamples and
``dprove`` the proofs, both from a start of zeros. The copy without a mutant
passes the ``maps``, ``reset`` and ``phases`` runs of the tile's testbench, so
the enable form keeps the tile's behaviour.

Each miter ran under three kinds of stimulus:

- every input free, ``scan_en`` included;
- every input free but ``scan_en``, which is held low;
- the legal stimulus of the tile's testbench: ``rst_n`` low in the first five
  cycles and for at least five cycles at every reset, headers at least eight
  cycles apart, ``scan_en`` low, and header, program and map data free in
  every cycle.

.. list-table::
   :header-rows: 1

   * - Survivor
     - ``scan_en`` free
     - ``scan_en`` low
     - Legal stimulus
   * - 12
     - counterexample in cycle 6
     - no failure in 12 cycles
     - undecided after 1,779 s, no failure in 19 cycles
   * - 13
     - no failure in 200 cycles of random simulation
     - no failure in 8 cycles
     - undecided after 1,446 s, no failure in 28 cycles
   * - 15
     - no failure in 12 cycles
     - equivalent, proved in 265 s
     - equivalent, as for any input
   * - 17
     - not run
     - equivalent, proved in 423 s
     - equivalent, as for any input
   * - 26
     - counterexample in cycle 7
     - counterexample in cycle 8
     - undecided after 1,769 s, no failure in 19 cycles
   * - 92
     - counterexample in cycle 6
     - undecided after 861 s, no failure in 38 cycles
     - undecided after 855 s and 1,500 s more, no failure in 44 cycles

The counterexamples read as follows, replayed on both copies:

- 12: ``rst_n`` low in cycle 0, a header in cycle 1, ``scan_en`` high in
  cycle 2, and ``rst_n`` low again from cycle 3 with ``scan_en`` high in
  cycles 4 and 5. ``hdr_out_data`` bit 475 differs in cycle 6 while
  ``hdr_out_valid`` is low.
- 92: ``rst_n`` low in cycles 0 and 1, high in cycle 2 with ``scan_en`` high,
  and low again from cycle 3 with ``scan_en`` high in cycle 5.
  ``hdr_out_data`` bit 511 differs in cycle 6 while ``hdr_out_valid`` is low.
- 26 with ``scan_en`` free: headers in cycles 0 and 3, ``scan_en`` high in
  cycles 0 to 2 and 4 to 6, and ``rst_n`` low from cycle 4. ``hdr_out_error``
  and ``hdr_out_data`` differ in cycle 7 while ``hdr_out_valid`` is low.
- 26 with ``scan_en`` low: headers in cycles 0, 1 and 3 with no reset before
  them, then ``rst_n`` low from cycle 6. ``lmap_addr`` is 1 in the gold copy
  and 0 in the mutant in cycle 8, with ``lmap_valid`` low. With headers that
  close, the two copies load different threads at different times.

In 12 and 92 the mutant's extra write-back or extra load of R after a reset
reaches the port only because ``scan_en`` opens the output registers' clock
gate. None of these counterexamples is stimulus that the specification allows:

- ``scan_en`` is low in functional mode (Header editor array interface, Top
  ports). A high ``scan_en`` only opens the clock gates in the RTL, while in
  the final netlist it shifts the chains, so no check of the functional
  outputs can follow it.
- A tile takes at most one header every eight cycles (Header editor array
  specification, Clocking and Top data flow).
- ``rst_n`` is low for at least five cycles, and ``lmap_addr`` is zero only
  from the third edge after ``rst_n`` is sampled low (Header editor array
  interface, Resets and Tile ports). The counterexample of 26 with ``scan_en``
  low compares the address at the second edge.

Side by side over legal traffic
-------------------------------

The proofs of 12, 13, 26 and 92 under the legal stimulus did not decide, and
they start from zeros, while the testbench and the gate-level runs start from
random states. We therefore simulated each of the four beside the gold copy,
with both copies started from the same state: all zeros, or one of two random
states drawn from each register's name. The stimulus is that of the testbench:
random programs with each lookup in its slot in half of them, headers 8 to 300
cycles apart, a reset about every 600 cycles (5 cycles long, or up to 40 in a
quarter of them), and random data on every input in every cycle. Every output
was compared in every cycle from cycle 3 on, the reset windows included.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Cycles
     - Headers
     - Resets
     - Cycles with a difference
   * - 12, 13, 26, 92 (each)
     - 30,000,000
     - 1,835,658
     - 49,366
     - 0

The same harness with a caught mutant (101, ``s1_qos`` stuck at 0 outside the
reset) differs at the first QoS request, in cycle 28.

The reasons agree with the code:

- 12 zeroes at most one pair of thread 1 in the third cycle after the reset
  ends. The S1 read selects are cleared by the reset, so the merged data is
  zero. Thread 1 takes the second header after the reset, eight cycles later at
  the earliest, and its load rewrites all five pairs.
- 92 loads R once after the reset. The realigner reads R only for a header
  that arrived after the reset, and that header's last instruction loads R
  again first.
- 26 moves every header to the thread two above its own, loaded in that
  thread's own phase, so the wait and the thread change but the fixed latency
  and the map slots do not. Every fourth header still meets an idle thread.
- 13 writes the QoS data port register into the result of the thread that
  made the last QoS request, in every cycle. The register changes only in that
  request's response slot, before a header eight cycles later can move the
  thread. A thread therefore holds another header's data only before its own
  response is written, or when its program has no QMAP, and rule 5 then makes
  the operand zero.

Result
------

No survivor has a counterexample within the legal stimulus, so no test was
added and the testbench is unchanged. The bench, coverage and gate-level checks
were not rerun, since nothing that they read changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tile-signoff-11``
     - ``tile-mutants-1``
     - Bar
   * - mutants caught
     - 25 of 30
     - 25 of 30
     - 26
   * - control mutants caught
     - 19 of 20
     - 19 of 20
     - 14
   * - check time
     - 1,564 s
     - 283 s
     -

Open
----

- The mutant check stays open at 25 of 30. Survivor 17 is equivalent, but the
  check's proof stops at its 20 s CPU limit, which ``patience`` does not
  raise. Were 17 replaced by another draw, the check would reach 26 only if the
  testbench caught that draw.
- Our counterexamples of 12 and 92 need the clock gates' test pin high, which
  ``[[inserted]]`` holds low, and with it low our model found none. The check
  set neither aside, and its second analysis of each left an empty log (``spread12.log`` and ``spread92.log``
  beside the proofs), in ``tile-mutants-1`` and in ``tile-signoff-11``.
- Our proofs of 12, 13, 26 and 92 under the legal stimulus did not decide.
  Their bounded checks reach only the depths in the table, and the side-by-side
  simulation covers three starting states.
