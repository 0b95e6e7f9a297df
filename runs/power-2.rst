power-2: the power of release 1.2 broken down, and the logic share of 1.3's saving
====================================================================================

The 1.25 GHz grade of release 1.2 signs off at 76.20 mW on the bench
workload at 800 ps. The low-power part of release 1.3 signs off at
49.98 mW at 889 ps, 18.28 mW below 1.1's 68.26 mW. This record breaks 1.2's
figure down the way ``power-1`` does for 1.1, explains the part of 1.3's
saving that lies outside the SRAMs, and estimates a low-power part at
1.25 GHz from the two.

What was read: the sign-off folders ``build/signoff/cfr_step_scale`` (1.1),
``build/signoff/cfr_1g25`` (1.2) and ``build/signoff/cfr_low_power`` (1.3),
each with its ``report.json``, ``power/instances.tsv``, ``power/power.tcl``
(for the Liberty list), the macros' Liberty and ``activity/activity.tcl``,
and the final netlists ``9_final.v`` of the layouts in ``build/cfr_step_scale``
and ``build/cfr_low_power``. Nothing was simulated or signed off again.

1.2 beside 1.1
--------------

``scripts/power_breakdown.py`` ran unchanged on 1.2 with the fixed macro
power of the 1.25 GHz limits::

    python3 scripts/power_breakdown.py --signoff build/signoff/cfr_1g25 --limits signoff/cfr_1g25.limits.toml

    workload: 129693 ns, 162117 core_clk cycles (build/signoff/cfr_1g25)
    all nine                                       38.9%    566848    26.71   30.263    0.408    1.160   18.505
    breakdown of 76.20 mW (sign-off figure power_mw):
    gating each SRAM clock by its chip enable: saves 18.51 mW, leaves 57.70 mW;

The workload runs the same 162,117 cycles, and every SRAM is enabled in
exactly the cycles it is enabled in 1.1. Each SRAM clock pin costs 3.362 mW
against 3.026 mW, the ratio of the clock rates.

============================================  =========  =========  ==========
Share of power_mw (mW)                        1.1        1.2        Expected
============================================  =========  =========  ==========
fixed macro power                             24.00      26.71      26.71
SRAM clock pins                               27.23      30.26      30.3
SRAM data and address pins                    0.35       0.41       about 0.4
leakage, SRAMs and cells                      1.22       1.23       1.16 (SRAMs)
clock network (sign-off's clock group)        3.09       3.53       3.53
registers, logic and their wires              12.36      14.06      the rest
total                                         68.26      76.20
SRAMs as sign-off charges them                52.74      58.54
saving from gating each SRAM clock            16.65      18.51
============================================  =========  =========  ==========

Every expected figure holds. Of the 1.23 mW of leakage, 1.16 mW is the
SRAMs' (0.129 mW each in both releases). The logic takes 14.06 mW, which
is 0.33 mW above 1.1's 12.36 mW scaled by 1.25/1.125 (13.73 mW), and the
clock network is 0.09 mW above 1.1's scaled 3.44 mW. Both follow from the
grade's own layout, which has more repair and hold cells at 800 ps.

The logic share of 1.3's saving
-------------------------------

Sign-off's power groups give the split of the 18.28 mW directly. The SRAMs
(macro group) save 16.76 mW, the clock network 0.09 mW, and the registers
and logic 1.42 mW (0.28 mW sequential, 1.14 mW combinational). The 1.43 mW
of the plan is this 1.42 mW rounded from the totals.

The sign-off outputs give power by instance only, so
``scripts/power_groups.py`` sums ``instances.tsv`` by sign-off group and by
unit, and checks each group against ``report.json`` before it prints
anything. Cells without a unit in their name (repair, hold, ECO and remap
cells) are given the unit of the cells they drive. The script then follows
each SRAM's read data through the netlist, stage by stage up to and through
the next registers, and reads the toggle rate of every cell output from the
activity file::

    python3 scripts/power_groups.py --run 1.1 build/signoff/cfr_step_scale build/cfr_step_scale/9_final.v \
        --run 1.3 build/signoff/cfr_low_power build/cfr_low_power/9_final.v

    power_groups: 1.1: groups agree with report.json (fixed macro power 24.00 mW): clock 3.093, combinational 4.125, macro 52.742, sequential 8.299
    power_groups: 1.3: groups agree with report.json (fixed macro power 24.00 mW): clock 2.999, combinational 2.984, macro 35.985, sequential 8.016

Nearly all of the saving is in ``u_transform``:

=========================  ======  ======  ======
Logic by unit (mW)         1.1     1.3     Change
=========================  ======  ======  ======
u_transform                7.500   6.131   -1.369
u_peak                     0.523   0.497   -0.026
u_gradient                 0.446   0.430   -0.016
u_bank_switch              0.241   0.236   -0.005
u_peak.u_scaler            0.282   0.277   -0.005
u_buffer_switch            0.095   0.091   -0.005
u_transform.u_butterfly    1.046   1.044   -0.002
all other units            2.291   2.294   +0.003
all logic                  12.424  11.000  -1.424
=========================  ======  ======  ======

The cause is the read data of the twiddle table. The SRAM model drives
``rd_out`` to X on a clock edge without chip enable, and the two-state
simulator of the activity run gives that X a fixed value for each bit. In
1.1 the read data therefore swings between a twiddle word and that fixed
pattern whenever the chip enable goes low and high again. In 1.3 no clock
edge reaches the SRAM in such a cycle, so ``rd_out`` holds its last word.
The twiddle table is enabled in single cycles, 32% of all cycles, so after
nearly every read the next edge replaces the word with the fixed pattern.
It is hit hardest:

=========================  ==========  ==========  =========  =========
Read data                  Toggles,    Toggles,    Net (mW),  Net (mW),
                           1.1         1.3         1.1        1.3
=========================  ==========  ==========  =========  =========
u_bank_0 to u_bank_3       0.268       0.252       0.157      0.147
u_symbol_buffer_0          0.024       0.015       0.014      0.008
u_symbol_buffer_1 and _2   0.012       0.007       0.008      0.006
u_tone_table               0.015       0.013       0.003      0.003
u_twiddle_table            0.311       0.056       0.109      0.026
=========================  ==========  ==========  =========  =========

Toggles are the mean for each bit and cycle, and the net power is the
SRAM's switching power.

The read-data nets themselves are charged to the SRAMs (their switching
power), so their 0.10 mW is part of the 16.76 mW, not of the logic. The
logic cost lies further on. ``u_transform`` registers the twiddle word in
every cycle of its gated clock (``twiddle_word_q``), and the twiddle
multiplier registers its operands again in every cycle
(``twiddle_*_for_*_q``, four copies of 51 bits). The four half-product
multipliers behind those registers then switch on every changed operand.
The fan-out of the twiddle table's read data alone gives::

    stage cells          count  count  toggles  toggles      1.1      1.3   change   by tgl
    0     logic            112    106     2.20     0.00    0.002    0.000   -0.001   -0.002
    0     registers        192    192    36.66     8.10    0.304    0.234   -0.070      n/a
    1     logic            602    648   100.79    22.24    0.096    0.021   -0.075   -0.075
    1     registers        382    375    87.26    26.75    0.584    0.396   -0.188      n/a
    2     logic           8527   8112  2460.05  1434.69    2.271    1.230   -1.041   -0.946
    2     registers       1207   1056   229.05   200.48    1.586    1.462   -0.124      n/a
    all                  11022  10489                      4.842    3.343   -1.499   -1.023

Stage 0 is the logic between the SRAM and the first registers, stage 1
the logic behind them, and so on. The multiplier arrays (stage 2 logic)
save 1.04 mW, and the operand registers of stages 0 and 1 save 0.26 mW
(``twiddle_word_q`` drops from 32.6 to 7.2 toggles a cycle, and each
operand copy from about 17 to 3.6). Outside this fan-out the logic changes
by +0.08 mW. The fan-out of all nine SRAMs together saves 1.47 mW, with
+0.04 mW outside it, so the banks, symbol buffers and tone table add little.

Activity and layout
~~~~~~~~~~~~~~~~~~~

1.3 is a new layout with its own synthesis, placement, tree and repair, so
most logic cells have other names and the two netlists cannot be compared
cell by cell. The split was made in two ways instead:

- For logic, the ``by tgl`` column holds 1.1's power per output toggle and
  applies it to 1.3's toggles. Of the fan-out logic's 1.12 mW, 1.02 mW is
  explained by fewer toggles and 0.09 mW by a lower power per toggle. The
  1,073 fan-out cells that kept their name and cell explain their
  0.129 mW change by toggles to within 1 uW.
- For registers, 8,654 of 9,313 keep their name and cell. The 6,371 of
  them whose output toggles changed by less than 1% draw 4.798 mW in both
  layouts, so the registers' change is activity.

That puts about 1.40 mW of the 1.42 mW on activity (1.02 mW of logic and
0.38 mW of registers in the twiddle table's fan-out). Layout moves the
power by about 0.1 mW each way, down inside the fan-out and up outside it,
and the two nearly cancel. Note
that the activity part rests on what the SRAM model does in a cycle without
chip enable. An SRAM whose outputs hold in such a cycle would show no such
difference, and 1.1's figure would then be about 1.4 mW lower.

Estimate of a 1.25 GHz low-power part
-------------------------------------

The enabled cycles at 800 ps are those of 1.1, so each saving scales with
the clock rate (1.25/1.125):

=============================================  ==========
Step (mW)                                      1.25 GHz
=============================================  ==========
1.2 as signed off                              76.20
SRAM saving, 1.3's 16.76 scaled                -18.62
logic saving, 1.3's 1.42 scaled                -1.58
clock network, 1.3's 0.09 scaled               -0.10
estimate                                       55.90
limit (the specification's power bound)        59.0
=============================================  ==========

Taking the SRAM saving from 1.2's own breakdown (18.51 mW, clock pins
alone) gives 56.01 mW instead. The range is 55.4 mW to 56.5 mW. Its width
comes from the layout, because 1.2's own layout already drew 0.42 mW more
logic and clock network than 1.1's scaled, and 1.3's layout moved its logic
by about 0.1 mW. The estimate leaves at least 2.5 mW below the bound of
59.0 mW.

What was not checked
--------------------

- ``power_breakdown.py`` stops on 1.3 because the part has no SRAM tap
  buffers to price the gates by. It was left unchanged, since 1.2 needed no
  change.
- The logic of 1.2 was not broken down by unit, and no low-power layout was
  built at 800 ps. The estimate assumes that the twiddle multiplier and its
  operand registers behave at 800 ps as at 889 ps.
- The activity was not simulated again with an SRAM model that holds its
  outputs, which would separate activity from layout on 1.1's own layout.
- ``power_groups.py`` was seen to fail on a wrong input (1.1's power with
  1.2's netlist: 7,960 powered instances not in the netlist).
