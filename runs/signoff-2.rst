signoff-2: sign-off pass
========================

The sign-off command ran again on the layout of ``signoff-1``, with the
pending list emptied, the ``[[retimed]]`` and ``[[allow]]`` entries of
``signoff-1`` and ``--record``. The verdict was SIGNOFF PASS::

   PASS  slack        36 of 36 items passed, 150 s
   PASS  clocks       16 of 16 items passed, 441 s
   PASS  ir           2 of 2 items passed, 627 s
   PASS  drc          3 of 3 items passed, 697 s
   PASS  rtl          7 of 7 items passed, 722 s
           note: not a full proof: 844 of 30600 compare points rest on 20000 random cycles
   SIGNOFF PASS cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  =============  ===============
Figure                         Value          Target
=============================  =============  ===============
Setup slack, func, SS          +29.2 ps       0 or more
Hold slack, func, FF           +7.7 ps        0 or more
Setup slack, shift, SS         +3,737 ps      0 or more
Clock skew                     16.7 ps
Port register skew             6.8 ps         44.5 ps
Clock-pin slew at TT           28.1 ps        60 ps
Static IR drop                 1.50% (10.5    3%
                               mV)
Power, workload at 889 ps      68.6 mW, of
                               it 52.7 mW in
                               the SRAMs
Placed cells                   55,252
Utilization                    58.5%
DRC, LVS, router violations    0, clean, 0
Mutants caught                 29 of 30, 18
                               of 20 control
Coverage                       100% of lines
                               and branches,
                               2 exclusions
symbol_cycles                  33,288         39,000
=============================  =============  ===============

Antenna is not applicable, because the ASAP7 kit has no antenna rules. The
DRC deck ran on 68 of the 340 windows of 10 um, as the command does for a
die of this size, and 30,097 markers fell in rules that stock blocks also
break. Every slack and the macro power rest on the SRAMs' typical-only
views with a 10% derate, so they are estimates.
