reset-offsets-1: both resets by offset on every part
====================================================

Release 1.9 adds the cases of both resets together to the testbench of every
part and changes no part. The outcome of both resets is specified by their
offset d (specification, Both resets together), the testbench checks it at
every offset, and two planted faults show that the new cases catch what the
old ones passed. The runs below are on commits 378f3b4 (testbench), 1bd9d94
(faults) and 2dc73cf (four-state reset check), at seed 1 where the sign-off
command sets it.

The table
---------

The table in the specification was derived from the RTL of 1.0 and of the
1.7 and 1.8 copies, and confirmed by a scratch probe testbench in the
simulator that is not part of the project: 252 runs (three sources, three
length pairs, the four phase combinations of the cfg reset and seven start
states, d over -24 to 32 as each pair needs), 102,420 outcome checks and
52,812 port checks, with no difference from the table. The reading that
preceded it held. Two points were added: the STOPPED event after a window
symbol needs RUN still clear when the symbol has drained, and the skid buffer
holds exactly two beats at d = -L and 1-L. Only ``cfg_clk`` flip-flops read
the ``cfg_rst_n`` pin, so the two phases give the same outcome at every d.

The same work found three statements of the interface document wrong, and
they were corrected: the STOPPED rule for both resets, ``STATUS`` after both
resets (it reads 1 until a window symbol drains), and the table-access row
for a core reset after the serving edge, which gives SLVERR to a read when
``core_rst_n`` is low at W+1 or W+2.

==============  ============  =============  ============
Lengths         d <= -L-1     d = -L, 1-L    d >= 2-L
==============  ============  =============  ============
core 8, cfg 4   d <= -9       d = -8, -7     d >= -6
core 8, cfg 8   d <= -9       d = -8, -7     d >= -6
core 16, cfg 4  d <= -17      d = -16, -15   d >= -14
Outcome         symbol with   two beats      nothing
                old settings  wait, event
                                at C0+5
==============  ============  =============  ============

The testbench
-------------

The reset run (``reset_sweep``, ``reset_sweep+events`` from 1.1 on) gains
the offset sweep, the sweep nested in the tone-transfer check and the
``irq`` check at the first cfg edge of a cfg reset. Each part runs the same
cases.

- Offset sweep: 278 cases. The three length pairs, d from -L-2 (the core
  reset wholly before the cfg reset) to 2Lc+12 (past the TONE read after
  the cfg reset), two cfg phases at each d, and d = -10 to -5 crossed with
  six start states in an order drawn from the seed: idle with RUN set, a
  symbol in ingest, processing, draining, stopped with a TONE write in
  flight, and stopped with no access. Every start state has each event bit
  pending and enabled, and every other offset takes one start state drawn
  from the seed. Each case holds a beat
  valid from the end of the core reset, raises a TONE read in the first
  cycle after the cfg reset, then runs a bypass symbol with ITERATIONS 0,
  and compares one summary line with the line built from the table.
- Nested transfer sweep: 3,488 TONE transfers (1,744 writes, 1,744 reads),
  each length pair, every d and both phases, with the handshake 0 to 14
  cycles before C0.
- ``irq``: low from the first cfg edge at which the registered cfg reset is
  low, with every event bit pending and enabled, for the cfg reset alone
  and in every case of the offset sweep.

The outcome lines of the RTL agreed with the table at every case of every
part, so no case fails and nothing is listed in ``signoff/pending`` for this
release.

============================  ==========  ==========  ==========  ==========  ==========
Figure                        1.0         1.1         1.4         1.7         1.8
============================  ==========  ==========  ==========  ==========  ==========
Reset run before (s)          0.07-0.10   0.23-0.46   0.29-0.40   0.24-0.42   0.28-0.48
Reset run after (s)           4.17        3.87        4.10        4.17        4.32
All twelve runs after (s)     8.4         9.5         10.0        11.1        10.9
============================  ==========  ==========  ==========  ==========  ==========

Times are Verilator's wall time in the sign-off's bench logs, with three
sign-off runs sharing the machine; quiet runs of the reset run took 3.9 to
5.7 s. The sign-off's limit is 40 s for all runs together. The 1.0 reset run
went from 15,256 to about 912,000 simulated cycles. ``signoff run ... --only
lock,design,bench`` passed on all eight configurations, and ``--only
coverage,mutants`` on 1.0 and 1.8 gave lines and branches 100% and 100% and
mutants 29 of 30 and 18 of 20 on both, the same survivors as in 1.8.

Each new check was seen to fail: the ``irq`` check on the planted fault
below; the offset table on ``accept_reset_lost``; the window symbol's
settings on the sequencer part of ``iterations_late.patch`` (``LAST_ITERATIONS``
6 at d = -9); the nested transfer check on a copy whose expectation was set
back to the old interface rule (fails at d = -9 with the handshake six edges
before C0).

The four-state reset check
--------------------------

The reset check on the synthesized and final netlists now makes every event
pending and enabled (SYMBOL_DONE from a symbol with ITERATIONS 0, FRAMING,
and STOPPED on 1.7 and 1.8) and checks ``irq`` for the cfg reset alone and
at 19 offsets of both resets (d = -9 to 9), exact on both sides of the edge
at which it must fall. It passed on both netlists of every part, 8 phases
each, in 2.8 to 4.1 s per netlist. It failed on netlist copies with ``irq``
forced high or delayed by one ``cfg_clk`` or ``core_clk`` cycle, and on the
1.0 netlist judged as a part with the STOPPED event.

Planted faults
--------------

``irq_late_at_cfg_reset`` clears ``irq`` one ``cfg_clk`` cycle late at a cfg
reset and is planted in the sign-off of 1.0 to 1.6. ``accept_reset_lost``
takes the reset off the sequencer's ``accept`` flip-flop, which then leaves
a core reset holding the RUN of its last edge, and is planted in the
sign-off of 1.7 and 1.8. With both resets at their minimum lengths and RUN
set on an idle engine, it changes ``EVENTS`` only at d = -6, and it raises
``s_axis_tready`` one edge early after every core reset that ends with RUN
set. The first proposal, ``accept`` held through the core reset, was already
caught by the 1.8 testbench at d = 0 to 2 and was not used.

On the testbench of 1.8 (an export of the commit before the release's
testbench, the fault applied, ``--only lock,design,bench``), every run
passed:

::

    irq_late_at_cfg_reset, 1.0:  PASS  bench        16 of 16 items passed, 17 s
    irq_late_at_cfg_reset, 1.1:  PASS  bench        16 of 16 items passed, 22 s
    irq_late_at_cfg_reset, 1.4:  PASS  bench        16 of 16 items passed, 22 s
    accept_reset_lost, 1.7:      PASS  bench        16 of 16 items passed, 27 s
    accept_reset_lost, 1.8:      PASS  bench        16 of 16 items passed, 28 s

On the testbench of 1.9 (the same, on the working tree at 1bd9d94) the
reset run failed:

::

    irq_late_at_cfg_reset, 1.0:
      fail run/test=reset_sweep: BENCH FAIL: cfg reset alone: irq high at the first cfg edge at
      which the registered reset is low (cycle 3409)
    irq_late_at_cfg_reset, 1.4:
      fail run/test=reset_sweep+events: BENCH FAIL: cfg reset alone: irq high at the first cfg
      edge at which the registered reset is low (cycle 3413)
    accept_reset_lost, 1.7 and 1.8:
      fail run/test=reset_sweep+events: BENCH FAIL: d -10, phase LH, core 8 and cfg 4 cycles,
      idle with RUN set: stopped event 1, EVENTS 5, STATUS 1, window beats 256, skid 0,
      window symbol 1, first beat K0+10, ...

The 1.7 testbench already fails ``irq_late_at_cfg_reset`` ("irq high at the
first cfg edge at which the registered reset is low"), which is why that
fault is planted in 1.0 to 1.6 alone. Each fault is run again by ``make
signoff`` in every configuration that names it.

Not run here
------------

The full sign-off of each part, with gate-level runs, planted faults and
the hand-off checks, is the release run (``runs/release-1.9.rst``). The probe
testbench that confirmed the table is scratch work and is not kept.
