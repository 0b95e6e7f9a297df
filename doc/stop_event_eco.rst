Release 1.7: the STOPPED event as a metal-only ECO
==================================================

Release 1.7 is the signed-off 1.6 part with one function added through its
spare cells: ``EVENTS`` bit 2 STOPPED and ``IRQ_ENABLE`` bit 2, so that you
can clear RUN and wait for ``irq`` before a table access. The change is made
in the metal and via layers alone. No cell is added, removed, moved or
resized, so every base-layer mask of 1.6 stays valid, and the clock tree, the
scan chains and their order are 1.6's. The function is given in the interface
document (section The STOPPED event) and its review in the design review
(section Release 1.7).

RTL change
----------

The patch is ``stop_event/patch/rtl.patch``, applied to the 1.4 copy of the
sources that 1.6 is built from.

``cfr_registers``
  ``events``, ``clear_seen``, ``clear_toggle`` and ``irq_enable`` widen to 3
  bits, and bit 2 follows every rule of bits 1:0. A new core register
  ``stopped_before`` holds ``stopped_copy`` from the previous edge and is set
  to 1 by the core reset, as ``stopped`` is. ``events[2]`` loads
  ``stopped_copy && !stopped_before``, so it is set at the edge after the
  one at which ``stopped`` rises. ``EVENTS`` and ``IRQ_ENABLE`` read bits
  2:0, and ``irq`` is the OR of the three enabled events. An assertion holds
  ``stopped_copy == stopped`` at every core edge after the reset.

``cfr``
  The new input ``stopped_copy`` takes ``twiddle_stopped``, the register
  copy of ``stopped`` that the ECO taps.

The table selects read ``stopped`` through its register copies, each within
the fanout limit of 32. ``twiddle_stopped`` drives 20 endpoints in 1.6, the
fewest of the copies near the register block, so the change takes it. The RTL reads the same copy as the gates, because a register-matched
proof treats each copy as a register of its own and would see a difference
in the state ``stopped`` = 1, ``twiddle_stopped`` = 0, which never occurs.

Gates
-----

``stop_event/logic/stop_event_patch.v`` is the change as a gate-level
netlist in the spare cell types alone: 5 flip-flops and 18 gates. Each
flip-flop stores its register's value as the RTL does, so its QN carries the
complement. Each term enters the existing logic ahead of the register's own
hold and reset logic.

=====================  =========================================================
Register or net        Logic
=====================  =========================================================
``stopped_before``     D = NAND2(core reset, ``twiddle_stopped`` inverted)
``clear_toggle[2]``    D = AOI22(write strobe, NAND2(cfg reset, toggle XOR
                       write data), strobe inverted, toggle inverted)
``clear_seen[2]``      D = NOR2(core reset inverted, toggle inverted)
``events[2]``          D = NOR2(core reset inverted, AOI22(``twiddle_stopped``,
                       ``stopped_before`` inverted, event, NAND2(cfg reset,
                       toggle XOR clear seen)))
``irq_enable[2]``      D = AOI22(write strobe, NAND2(cfg reset, write data),
                       strobe inverted, enable inverted)
``irq``                D = AO22(cfg reset, NOR2(event inverted, enable
                       inverted), old D, old D)
read data bit 2        read multiplexer output = AO22(old output, old output,
                       AO22(``EVENTS`` decode, event, ``IRQ_ENABLE`` decode,
                       enable), same)
=====================  =========================================================

``irq`` keeps its synchronous reset because its new term is gated by the cfg
reset before it joins the old next state. Read data bit 2 takes its new term
at the read multiplexer's output, ahead of the load that holds
``s_axil_rdata`` while RVALID is high, so a held read keeps its data.

Taps
----

``stop_event/logic/taps.txt`` names where each port of the patch joins the
layout. ``stop_event/plan_eco.py`` finds each net by query in the 1.6 final
netlist and stops if a query finds none or more than one.

================  ============  ===========================================
Port              Query         Net in 1.6
================  ============  ===========================================
cfg reset         tree          ``net387``, true copy of ``cfg_reset_n_q``
core reset        tree          ``net1490``, true copy of ``core_reset_n_q``
core reset inv.   tree          ``net2365``
stopped           tree          ``_1832_``, true copy of ``twiddle_stopped``
stopped inv.      tree          ``_1963_``
write data        tree          ``net4645``, true copy of ``write_data[2]``
events strobe     load enable   ``u_registers._0978_`` and ``_0979_``, the
                                select of ``clear_toggle[0]``'s load
enable strobe     load enable   ``u_registers._0959_`` and ``_0960_``, the
                                select of ``irq_enable[0]``'s load
``EVENTS`` read   read decode   ``u_registers._0985_``, paired with
                                ``events[0]`` in the read multiplexer
``IRQ_ENABLE``    read decode   ``u_registers._1245_``, paired with
read                            ``irq_enable[0]``
irq old D         register D    ``u_registers._1197_``; ``irq``'s D pin moves
                                to the new OR
read bit 2        read mux      ``u_registers._1475_``, the OR of the read
                                terms of bit 2; its one load moves to the new
                                OR
================  ============  ===========================================

A tree query takes the net of the wanted polarity in the register's buffer
and inverter tree whose driver is nearest the register cluster, so the new
loads sit on a buffered copy near the change and not on the register's own
output. A load-enable query takes the input that the register's hold term
pairs with its own value, which is the inverted strobe, and the strobe from
the inverter in front of it. The strobes include the cfg reset, so in reset
both new registers load a zero.

Spare assignment
----------------

``plan_eco.py`` takes each flip-flop from the register cluster of its clock
(``c0`` for ``cfg_clk``, ``c1`` for ``core_clk``) and each gate from the
nearest free spare of its type to the mean of the pins that it joins,
repeating until no choice changes (four rounds). It writes the connections
(``build/.../eco/edits.tcl``) and the record ``reports/eco_spares.txt``,
which lists every used spare with its role and nets, and the two cut pins.

=========  ====  ====  ====  ====  ====  =====
Type       c0    c1    g055  g062  g080  Total
=========  ====  ====  ====  ====  ====  =====
SDFHx1     2     3                       5
NAND2xp5   2     1           1           4
NOR2xp33   2           1                 3
XOR2xp5    1     1                       2
INVx2            1     1           1     3
AOI22xp5   1     1     1                 3
AO22x1     1     1     1                 3
=========  ====  ====  ====  ====  ====  =====

No buffer or OAI22 is used. Of the cluster's 32 flip-flops 27 stay free (14
on ``cfg_clk``, 13 on ``core_clk``), and 1,075 of the 1,098 spares.

Flow
----

``make stop-event`` writes the patched copy of the sources and builds the ECO
in ``build/cfr_1g25_low_power_stop_event`` (``stop_event/stop_event.mk``).
The 1.6 layout must already be built, as ``make spares`` or ``make signoff``
leaves it.

#. ``0_start.odb``: a copy of the 1.6 final database, made only when 1.6's
   hand-off files equal their release record and its DEF, netlist, spare
   record and scan chains equal ``stop_event/start.sha256``.
#. ``eco/edits.tcl``: the taps and the spare assignment.
#. ``1_connect.odb`` (``stop_event/flow/connect.tcl``): each listed pin is
   lifted from its tie net and put on its new net, and the two cut pins move
   to the new ORs. The stage stops if any cell moved, changed or went, or if
   a changed net lacks one driver and a load.
#. ``1_connect.proved``: the project's equivalence check of the connected
   netlist against the patched RTL, before routing.
#. ``2_route.odb`` (``stop_event/flow/route.tcl``): incremental global
   routing of the changed nets, whose old wires are destroyed, then detailed
   routing with every clock wire held. Every other net keeps 1.6's wires.
#. ``8_eco.odb`` (``stop_event/flow/repair.tcl``): extraction and timing of
   both modes. A miss stops the stage, because the change may take no cell
   beyond the spares, so a fix must be a further spare.

Finish, GDS, views and hand-off files follow as for every part.

Nets rerouted
-------------

The change moves 70 pins. It creates 18 nets and changes the pins of 26:
the 6 tapped tree nets, the 6 strobe and decode nets, the 2 cut nets, the 5
QN nets of the used flip-flops (which now feed logic as well as the next
scan input) and the 7 tie nets that gave up pins. These 44 nets must be
routed again. The goal of at most 1% of the part's 59,166 nets (591) leaves
room for neighbours that the router may have to move as well.

What a chip must re-time
------------------------

The macro's ports, pins, LEF, pin order and clock tree are 1.6's. The timing
models were written again from the new layout; against 1.6's, 3 of 1,178
arcs at SS and 2 at FF move by more than 0.5 ps, the largest by 2.1 ps
(``cfg_clk``'s minimum period). A chip that swaps 1.6 for 1.7 must still time
the new models, and software must allow for the new bit: ``IRQ_ENABLE`` bit
2 resets to 0, so ``irq`` behaves as in 1.6 until it is set.
