stop-event-mutants: the held-read fault and the surviving STOPPED-event mutants
================================================================================

Release 1.7 adds ``EVENTS`` bit 2 (STOPPED) and ``IRQ_ENABLE`` bit 2 to the
register block. The fault E1 of the design review (section Release 1.7) is
now a planted fault of the part's sign-off. The three hand-made mutants that
the bench does not catch are proved equal to the 1.7 RTL at the ports, from
reset, with every input free.

Held-read fault
---------------

``tests/faults/stop_event_held_read.patch`` adds a hunk to the RTL patch of
the change. It ORs ``read_address == EVENTS && events[2]`` into
``s_axil_rdata[2]`` after the register's load and reset logic, as a gate
added at the flip-flop's D pin would. A read of ``EVENTS`` accepted with bit
2 at 0 and held by RREADY low then changes to 1 when the event is set.

The fault was applied, the copy written with ``make stop-event-src``, and
the bench run with ``signoff run signoff/cfr_1g25_low_power_stop_event.toml
--only bench -j 4``. It failed in one run:

::

    FAIL  bench        15 of 16 items passed, 35 s
          fail run/test=stop+stop_event+stop_event_resets: BENCH FAIL: read response withdrawn or
          changed before it was taken (at 41190.400 ns), after: [42411] stop_event: stops one core
          cycle apart, each read in EVENTS

With the fault reversed and the copy written again, the bench passed (16 of
16 items, 35 s). The configurations of 1.7 and of the packed part of 1.8 now
list the fault with ``fails = "bench:run/test=stop+stop_event+stop_event_resets"``.
The packed part's whole sign-off of build pk-2 caught it (faults 21 of 21,
``runs/packed-1.rst``), and the release run of 1.8 applies it in both parts.

Proof method
------------

``make stop-event-mutants`` runs ``tests/proofs/stop_event_mutants.py``. For
each mutant it builds a miter of two copies of the scope, the 1.7 RTL as
``make stop-event-src`` writes it and the same file with the mutant's patch
(``tests/proofs/stop_event/``) or a planted fault of ``tests/faults/``. The
miter is proved with SymbiYosys (``multiclock on``) and ABC's PDR engine. A
pass is an unbounded proof, since PDR closes on an inductive invariant, and
no bounded depth is involved.

=====================  ======================================================
Part of the model      As proved
=====================  ======================================================
Clocks                 two solver steps to each ``core_clk`` cycle;
                       ``cfg_clk`` rises with every second ``core_clk`` edge
Reset pins             driven from a register on their own clock, low from
                       the first step, then free, of any length from one
                       cycle up
Registered resets      ``core_reset_n_q`` and ``cfg_reset_n_q`` as the top
                       makes them, low from the first step
Power-up state         free, the same in both copies (an assumption over
                       every register of the scope)
Other inputs           free at every step, the same for both copies
Compared               every output of the scope, bit for bit, at every step
=====================  ======================================================

The comparison includes outputs that carry no meaning at the time, such as
read data while RVALID is low and the table address while its enable is
low. The design's own concurrent assertions are left out of the proof
copies, because the formal front end cannot read them. The project's
equivalence checker pairs registers and judges their next states, and on
mutant (b) in its reset mode it gave no answer. SymbiYosys therefore stands
in for this step.

Mutants (b) and (c) are proved on the register block alone, where
``stopped``, ``stopped_copy`` and the other core inputs are free. Mutant (a)
is not equal there, because it differs as soon as the two inputs differ. It
is proved on a scope of ``cfr_registers`` and ``cfr_sequencer``, connected
as the top connects them, so that ``twiddle_stopped`` and ``stopped`` come
from their own registers. The sequencer's other inputs are free. In the
same run the miter also proves that ``twiddle_stopped`` equals ``stopped``
after the first core edge, and that every register of the two copies is
equal at every step.

Results
-------

Four proofs ran side by side, and the whole target took 17 min 4 s. The
times are wall times from that run, and a solver step is half a core cycle.

==========================  ==============================  =========  ========  =================  ========
Proof                       Change                          Scope      Expected  Result             Time (s)
==========================  ==============================  =========  ========  =================  ========
``stopped_uncopied``        (a) rise taken from             block and  equal     proved             328
                            ``stopped``                     sequencer
``clear_toggle_reset``      (b) ``clear_toggle[2]``         block      equal     proved             178
                            resets to 1
``clear_seen_reset``        (c) ``clear_seen[2]`` resets    block      equal     proved             145
                            to 1
``stopped_uncopied_alone``  (a)                             block      differs   differs at step    74
                                                                                 17
``any_change``              planted fault                   block and  differs   differs at step    948
                            ``stop_event_any_change``       sequencer            17
``clear_wins``              planted fault                   block      differs   differs at step    83
                            ``stop_event_clear_wins``                            21
``held_read``               planted fault                   block      differs   differs at step 1  2
                            ``stop_event_held_read``
==========================  ==============================  =========  ========  =================  ========

::

    stop-event-mutants: PASS stopped_uncopied: proved equal (PDR, unbounded), expected equal, 328 s
    stop-event-mutants: PASS clear_wins: differs at solver step 21, expected differs, 83 s
    stop-event-mutants: 7 passed, 0 failed

Each planted fault ends with the read data of the two copies apart. The
held-read fault differs at the first edge already, while the cfg reset is
still low, because its term also bypasses the reset of ``s_axil_rdata``.
The target fails on a wrong verdict and on any proof that ends undecided.
Run with a 20 s limit, ``clear_seen_reset`` ended in a time-out and the
script exited 1.

Mutants (b) and (c) are equal for a plain reason. In (b) the clear toggle
of bit 2 and its core copy both differ from the 1.7 values by the same
constant after the first cfg reset, and only their difference acts. In both
mutants the difference is wrong for one core edge after each core reset,
because the core reset sets the copy. At that edge ``events[2]`` is 0 and
``stopped_before`` is 1, so the bit stays 0. The proofs hold for resets of
any length, so they do not rest on the minimum lengths of the specification
(section Resets).

What stays unchecked
--------------------

- The proofs cover the RTL. The ECO netlist is held to the RTL by the
  equivalence check of the part, which these proofs do not replace.
- Both copies power up in the same state, and the clocks are ideal, with
  coincident rising edges. Scan is inserted in the layout and is not part
  of the RTL that was proved.
- The rest of the engine is outside the scope. Its outputs into the scope
  are free, which covers every behaviour it has, but a mutant that changed
  those units would need a scope of its own.
- The design review (section Release 1.7, row E1) still says that a copy
  with the held-read fault is not kept as a planted fault.
