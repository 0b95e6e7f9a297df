signoff-1: first whole sign-off
===============================

``make signoff`` rebuilt the layout from an empty build folder at commit
4ffd090 and ran the sign-off command on it, followed by the project checks.
The verdict was SIGNOFF FAIL. Twenty checks failed only because their rows
in ``signoff/pending`` were left from before the layout existed::

   FAIL  slack        36 of 37 items passed, 174 s
           fail pending/*: nothing fails under the pending row cfr:slack: remove the row

Three checks were open on their own:

- ``rtl``: 973 of 9,179 registers' next states differed from the RTL, in
  the update unit, the peak pass, the twiddle multipliers and the sequencer.
  The check compares register by register, and synthesis shares the partial
  products of the multipliers, re-encodes state registers and names array
  registers by element, so many have no partner. The project's equivalence
  proof shows the final netlist equal to the RTL (``make equiv
  EQUIV_NETLIST=build/cfr/9_final.v``, exit 0 after merging 18 register
  copies). These units are now listed under ``[[retimed]]``, so their
  registers rest on the check's random cycles.
- ``structure``: the two low address bits of both AXI4-Lite address
  channels and the four byte strobes are never read. The interface
  specifies word addresses and whole-word writes, so they are listed under
  ``[[allow]]``.
- ``record``: ``runs/signoff.csv`` did not exist yet.

The project checks passed: SLVT 0% of 55,252 cells, worst register fanout 32,
exchange-register skew within 30 ps at SS and FF, all eight scan chains
shifting, and no control output unknown after either reset.
