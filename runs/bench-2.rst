bench-2: settings capture edge, unknown responses and tone set C in the testbench
=================================================================================

The top-level testbench left three gaps that a wrong design could pass
through. The AXI4-Lite response codes were copied into an ``int`` before the
comparison, so an unknown ``bresp`` or ``rresp`` compared as OKAY. The
settings capture at the first beat of a symbol was checked only to within
a symbol, so a design that captured the threshold, the iteration count or
the step scale one cycle late passed. No tone set marked pruned-stage
butterfly 161 (positions 644 to 647), so mutant 1 of the seed-3 draw,
``u_gradient.mask[161]`` inverted, survived. This run closes the three gaps
and plants a fault for each one in every part that carries the logic.

All runs were made at commit 9c8f1cf with the changed files in the working
tree. The sign-off runs used ``-j 4``.

Testbench changes
-----------------

=====================  ==========================  ==========================================
Test (run)             Drives                      Checks
=====================  ==========================  ==========================================
response codes (every  every AXI4-Lite access      an unknown ``bresp`` or ``rresp`` gives
run)                                               "unknown response", which fails every
                                                   comparison of a response code
``LAST_CYCLES`` range  the statistics reads        an unknown value fails
(statistics reads)
threshold capture      four trials, each with      the symbol keeps the old value (case
(``registers``)        symbol 0 of ``short`` (one  output) when its first beat is taken
                       iteration, threshold        before the response edge, and takes the
                       0x2000) and a write of      new value (output equal to input) at or
                       0xFFFF timed so that the    after it, every beat compared
                       first beat is taken 2 and
                       1 edges before, at and 1
                       edge after the response
                       edge
iteration count        the same with ITERATIONS    as above
capture                1 and 0
(``registers``)
step scale capture     the same with STEP_SCALE    as above
(``step_scale``, 1.1   0x4000 and 0
to 1.4)
tone set C             one symbol of the new case  output beats and statistics against the
(``tones``)            ``marked``, one iteration   model
=====================  ==========================  ==========================================

The response edge is the first core edge at which ``s_axil_bvalid`` is high
going into the edge. The specification says that a write takes effect from
the next symbol whose first beat is accepted after the write. The testbench
reads a beat taken at the edge that raises ``bvalid`` as taken with the
write, and a beat taken at the response edge or later as taken after it.
Each trial first measures its write's response edge (5 edges after the
write starts in every part) and checks that the response and the first beat
came at the planned edges, so a trial cannot pass at the wrong offset. All
five parts give the outcome ``OONN`` (old, old, new, new) for every
setting::

    [54009] registers: THRESHOLD: first beat at offsets -2 to 1 from the response edge: OONN
    [69351] registers: ITERATIONS: first beat at offsets -2 to 1 from the response edge: OONN
    [343081] step_scale: STEP_SCALE: first beat at offsets -2 to 1 from the response edge: OONN

A symbol of a sweep is judged whole by the sweep, so that the first failing
line names the setting and the offset. Its ``m_axis_tlast`` is still
checked beat by beat.

The case ``marked`` (``tests/gen_cases.py``) holds tone set C, one tone in
each of 64 pruned-stage butterflies that sets A, B and the duplicate set
leave unmarked, starting at butterfly 161 (tone 74). The generator stops if
the symbol's output equals its input, or if the model's output stays the
same with butterfly 161 taken out of the mask. That check was seen to fail
for butterfly 0, which set C leaves unmarked. The existing cases were
regenerated unchanged.

The step-scale part of the testbench in ``eco/patch/tb.patch`` was written
again as the difference between the new ``tb/cfr_tb.sv`` and the new 1.1
testbench. ``make step-scale-src``, ``grade-src``, ``low-power-src`` and
``grade-low-power-src`` apply it without offsets or fuzz.

Planted faults
--------------

Each fault is a patch in ``tests/faults/`` with a ``[[fault]]`` entry in the
configurations of the parts that carry its logic. For 1.1 to 1.4 the entry
remakes the part's copy of the sources after the patch. The threshold and
iteration-count patches also change the context lines of
``eco/patch/rtl.patch``, which sit on the captured lines, and the step-scale
patch changes ``eco/patch/rtl.patch`` alone.

======================  =========  ============================================  =================
Fault                   Parts      First failing line                            Old testbench
======================  =========  ============================================  =================
``threshold_late``      1.0 - 1.4  ``registers``: THRESHOLD: first beat at       all 12 runs pass
                                   offset -1 from the response edge, old value
                                   0x2000 not kept
``iterations_late``     1.0 - 1.4  ``registers``: ITERATIONS: first beat at      all 12 runs pass
                                   offset -1 from the response edge, old value
                                   0x1 not kept
``step_scale_late``     1.1 - 1.4  ``step_scale``: STEP_SCALE: first beat at     all 12 runs pass
                                   offset -1 from the response edge, old value
                                   0x4000 not kept
``mask_161_inverted``   1.0 - 1.4  ``tones``: case marked symbol 0 beat 0: got   all 12 runs pass
                                   c20ce447..., expected c17ae427...
``bresp_unknown``       1.0 - 1.4  four-state ``registers``: write 0x00007fff    fails, see below
                                   to 0x040: unknown response, OKAY expected
``rresp_unknown``       1.0 - 1.4  four-state ``registers``: read of 0x008:      fails, see below
                                   unknown response, OKAY expected
======================  =========  ============================================  =================

The two response faults leave the upper bit of an OKAY response unknown.
The sign-off bench runs in two states and cannot see them, so their entries
run ``tests/faults/four_state_run.sh``, which calls ``tools/xprop.sh`` on
the ``registers`` run and prints the testbench's own verdict lines, and
expect "unknown response, OKAY expected". The old testbench also failed in
four states, but only through its protocol monitor ("write response with
unknown bits", "read response with unknown bits") and the four-state port
monitor. Its own comparison took every such response as OKAY, which is the
gap. The new ``LAST_CYCLES`` test was seen to fail once in a scratch copy
whose ``LAST_CYCLES`` read had bit 0 unknown ("case single symbol 0:
LAST_CYCLES 0x000081fX"), and has no fault entry.

The mask fault inverts bit 161 of the mask for every reader outside its
flip-flop, where the mutant inverts the flip-flop's output pin. The same
``tones`` test catches both (the mutant in the seed-3 draw below). With the
fault every workload symbol takes 24 cycles more (33,312 against 33,288),
since butterfly 161 then runs in both pruned stages. The old testbench
passed it because the specification gives the schedule only approximately.

The failing lines above are those of 1.0, and 1.1 to 1.4 print the same
lines at other cycles. Every fault was first checked by hand in a scratch
copy, with the new and the old testbench. No fault is marked ``release``,
since the whole check takes two to three minutes for each part, 13 minutes
for the five.

======================  ======  ======  ========
Configuration           Faults  Result  Time (s)
======================  ======  ======  ========
``cfr``                 5       PASS    124
``cfr_step_scale``      6       PASS    161
``cfr_1g25``            6       PASS    165
``cfr_low_power``       6       PASS    163
``cfr_1g25_low_power``  6       PASS    171
======================  ======  ======  ========

Bench cycles and run times
--------------------------

The workload run keeps its stimulus: 162,117 cycles, ``symbol_cycles``
33,288 and ``iterations`` 6 in all five parts, and ``high_clip_growth``
-990 in 1.1 to 1.4. Only ``registers``, ``tones`` and, in 1.1 to 1.4,
``step_scale`` grow. The 1.0 times are from the sign-off bench check
(``hb-bench-before`` and ``hb-bench-cfr``). The 1.1 times before the change
are from the same simulator build of the old copy in a scratch folder. Wall
times move by up to 50% between runs with the load of the machine, so the
cycle counts are the figures to compare.

================================  ==========  ==========  =========  =========
Run                               Cycles      Cycles      Wall (s)   Wall (s)
                                  before      after       before     after
================================  ==========  ==========  =========  =========
1.0 ``registers``                 27,761      69,383      0.15       0.32
1.0 ``tones``                     174,405     181,642     0.78       0.83
1.0, all 12 runs                  890,561     939,420     3.77       4.96
1.1 ``registers``                 27,917      69,539      0.12       0.50
1.1 ``tones``                     174,405     181,642     0.74       0.82
1.1 ``step_scale``                316,011     343,107     1.32       1.80
1.1, all 12 runs                  1,206,747   1,282,702   5.22       6.70
================================  ==========  ==========  =========  =========

The runs of 1.2 to 1.4 take 5.97 to 6.31 s together, far below the 40 s
limit. Every run also passes in four states (``tools/xprop.sh`` on the root
sources and on the 1.1 copy, 14 s and 17 s for the twelve runs), with the
outcome ``OONN`` in every sweep.

Design and bench checks
-----------------------

``signoff run signoff/NAME.toml --only design,bench`` passed on all five
parts (14 of 14 design items and 16 of 16 bench items each), after the four
copies were made again. None of the sharper tests fails on any part, so
there is no ``tb/pending``.

Mutants
-------

Mutants caught over all modules and in control logic, with
``--only mutants,coverage`` for the default draw and ``--only mutants
--seed 3``:

==========================================  ============  =============  ========
Run                                         All modules   Control logic  Time (s)
==========================================  ============  =============  ========
``cfr``, default draw, before               29 of 30      18 of 20       n/a
``cfr``, default draw                       29 of 30      18 of 20       225
``cfr_step_scale``, default draw, before    29 of 30      18 of 20       n/a
``cfr_step_scale``, default draw            29 of 30      18 of 20       246
``cfr``, seed 3, before                     29 of 30      20 of 20       183
``cfr``, seed 3                             30 of 30      20 of 20       160
==========================================  ============  =============  ========

The default-draw figures before the change are those of the release runs
(``runs/release-1.0.rst`` and ``runs/eco-1.rst``). Seed 3 now catches
mutant 1, ``u_gradient.mask[161]`` inverted, in the ``tones`` run::

    1,all,caught,test=tones,"rtl/cfr_gradient.sv:315: u_gradient.mask[161] inverted (Yosys's $dff, pin Q, bit 161 of 256)"

Coverage stays at 100% of lines and branches in both parts (1,329 lines and
571 branches in 1.0, 1,342 and 580 in 1.1), with the two exclusions as
before.

The three survivors of the default draw are the same in 1.0 and 1.1 and
were left as they are. Each changes no port behaviour:

- ``cfr_peak.sv:36``, bit 13 of ``sum_im`` stuck at 1 at the input of
  ``value < -18'sd32768`` in ``sat16``, which feeds ``sb_wdata``. An 18-bit
  value is below -32,768 exactly when bit 17 is set and bits 16 and 15 are
  not both set. Bit 13 takes no part, so the comparison gives the same
  result for every value.
- ``cfr_sequencer.sv:261``, ``load_finished`` stuck at 1. The flag is read
  only in the first pass, where the sequencer waits for both the tone load
  and the peak pass. The load takes 64 reads and the peak pass at least 512
  cycles from the same launch, so the load has always finished when the
  peak pass ends, and the condition is decided by the peak pass alone.
- ``cfr_peak.sv:67``, ``phase_q`` stuck at 1 in ``busy && phase_q``, so
  ``write_edge`` equals ``busy``. The only reader outside the assertions is
  ``sb_write``, together with ``read_held_q``. A read is issued only at a
  read edge (``phase_q`` low) and ``read_held_q`` is high three edges later,
  which is always a write edge (``phase_q`` high), so ``sb_write`` never
  changes.

Not checked
-----------

- A first beat that waits in the input skid buffer (RUN cleared as it
  arrives, or every buffer occupied) takes, as read from the RTL, the
  settings of the time at which it leaves the skid buffer, not those of the
  edge at which the port took it. The sweeps cover only beats that pass
  straight through. The specification does not say which edge applies to a
  waiting beat, and this was neither simulated nor given a test.
- The capture rule at the response edge is this testbench's reading of "a
  setting written later takes effect from the next symbol whose first beat
  is accepted after the write". A design that met the specification with
  another reading would fail the sweeps.
- The response faults are caught only in four states. The two-state
  sign-off bench, the gate-level runs and the mutant runs cannot show an
  unknown.
- With set C, 140 of the 256 pruned-stage butterflies are marked by some
  tone set. An inverted mask bit of any of the other 116 can be expected to
  survive, as bit 161 did. Two more one-iteration symbols with tone sets over them
  would close this.
- Only seed 1 of the testbench was run.
