Runs
====

Each run of the flow that decided something has a row here and a short
record beside this file. Times are in ps at the SS corner. Every figure
rests on the SRAMs' typical-only timing views, so every slack is an
estimate until sign-off.

=========  ==========  ======  ========  ====  ========  ===  ==========  ======
Run        Stage       WNS     TNS       Hold  Overflow  DRC  Area (um2)  Cells
=========  ==========  ======  ========  ====  ========  ===  ==========  ======
synth-1    synthesis   -110    -26,776   n/a   n/a       n/a  15,256.7    47,581
=========  ==========  ======  ========  ====  ========  ===  ==========  ======

At synthesis, WNS and TNS are timed with ideal clocks and wires by fan-out,
before any repair. Area and cells include the nine SRAMs (8,483.1 um2 of
Liberty area).
