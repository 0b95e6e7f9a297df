Release 1.1: the step-scale ECO
===============================

Release 1.1 adds ``STEP_SCALE`` to the signed-off 1.0 macro as a functional
ECO: the 1.0 sources and flow scripts stay as they are, and this folder holds
the change and the stages that make it on the 1.0 final layout. The design
is in ``doc/step_scale_eco.rst``, its review in ``doc/design_review.rst``
(section Release 1.1) and the runs in ``runs/eco-1.rst``.

=====================================  ==============================================
Path                                   Content
=====================================  ==============================================
``patch/rtl.patch``                    the RTL change, against ``rtl/``
``patch/model.patch``                  the reference model's scale and its tests,
                                       against ``model/``
``patch/tb.patch``, ``design.patch``   the bench change and its run list, against
                                       ``tb/`` and ``design.json``
``make_copy.py``                       writes the patched copy of the sources to
                                       ``build/cfr_step_scale/src``
``gen_cases.py``, ``cases/``           the new bench cases, generated from the
                                       patched model
``logic/cfr_step_scale_patch.sv``      the patch logic between existing register
                                       pins, which synthesis maps
``logic/patch.sdc``                    its clocks
``logic/taps.tcl``                     where each port of the patch joins the layout
``patch_netlist.py``                   turns the patch netlist into a table for the
                                       splice, with the registers' synthesized names
``flow/splice.tcl``                    adds the patch to the copied 1.0 layout
``flow/route.tcl``                     routes the changed nets
``flow/repair.tcl``                    repairs timing with every start cell held
``eco.mk``                             the ECO's make rules (``VARIANT=step_scale``)
``start.sha256``                       digests of the 1.0 netlist and DEF that the
                                       ECO starts from
=====================================  ==============================================

``make step-scale`` writes the copy and builds the ECO in
``build/cfr_step_scale``, up to its hand-off files; ``make VARIANT=step_scale
TARGET`` runs any of the Makefile's checks on it. A patch is made from two
trees, the original and the edited one, with ``git diff --no-index
--no-prefix a/DIR b/DIR``, and applies with ``patch -p1`` at the copy's root.
