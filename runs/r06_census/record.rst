r06: census of the frozen layout on the updated kit
===================================================

The frozen layout of ee2bd58, the RTL freeze, built with the flow of 55e5a6f at 4
threads (the clock tree and grid of run r05), was timed on the kit update's
copy of the kit with no repair, as the ECO's starting point. The copy was
built with ``python3 eco/kit_update.py /var/cache/psaltery/kit/kit_update``,
and the layout's DEF was copied beside it. The timing group of the ECO's
sign-off configuration was then pointed at the frozen layout:

.. code-block:: text

   signoff run signoff/psaltery_tte_eco.toml --only timing -j 4 \
     --out /var/cache/psaltery/kit/census2 \
     -D kit=/var/cache/psaltery/kit/kit_update \
     -D layout=/var/cache/psaltery/kit/frozen2/10_final.def \
     -D frozen_layout=/var/cache/psaltery/kit/frozen2/10_final.def \
     -D gds=/var/cache/psaltery/kit/frozen/psaltery_tte.gds

The same layout was timed on the installed kit with the same configuration,
``-D kit=$FLOW_HOME/platforms/asap7`` and ``--only slack``, which gives the
column before the update. The timing group took 64 minutes at ``-j 4`` on a
machine shared with other sign-off runs. Extraction and the timing sessions
took 22 of them, and the rest went to the exception and constraint audits,
which do not depend on the kit. Every check of the group passed
(``SIGNOFF PARTIAL``, 8 passed).

Kit copy
--------

======================================= ============================ =================
Change                                  Where                        Count
======================================= ============================ =================
Banned cells marked ``dont_use``        INVBUF and SIMPLE Liberty,   25 files, 46
                                        every threshold and corner   masters (59 with
                                                                     the SRAM threshold)
Layer capacitance in the RC settings    M1 to M3 x1.10,              7 layers
                                        M4 to M7 x1.06
Average wire capacitance                signal and clock, x1.10      2 values
Extraction rules, coupling and fringe   M1 to M7                     2,005 rows
======================================= ============================ =================

Extraction on the updated rules raised the layout's wire capacitance from
143.2 pF to 153.5 pF (+7.2%).

Banned instances
----------------

The project's banned cell check found 9,647 banned instances of 62,750 cells
(15.37%), 9,428 of them LVT and 219 SLVT.

========================== ======== ===================================
Master                     Count    Family
========================== ======== ===================================
``INVx1_ASAP7_75t_L``      7,400    inverters below x2
``BUFx2_ASAP7_75t_L``      1,730    x2 buffers
``NAND2x1_ASAP7_75t_L``    179      NAND2 below x2
``NOR2x1_ASAP7_75t_L``     119      NOR2 below x2
``FAx1_ASAP7_75t_SL``      103      SLVT XOR, XNOR and full adders
``INVx1_ASAP7_75t_SL``     68       inverters below x2
``NAND2x1_ASAP7_75t_SL``   27       NAND2 below x2
``BUFx2_ASAP7_75t_SL``     10       x2 buffers
``NOR2x1_ASAP7_75t_SL``    7        NOR2 below x2
``XOR2x1_ASAP7_75t_SL``    3        SLVT XOR, XNOR and full adders
``XNOR2x1_ASAP7_75t_SL``   1        SLVT XOR, XNOR and full adders
Total                      9,647
========================== ======== ===================================

By instance name, 6,851 come from the synthesized netlist, 1,569 from the
repair's rebuffering, 1,018 are port buffers, 58 hold buffers, 47 slew
buffers and 46 remapped gates. The clock trees hold 37 banned leaf buffers,
the macro clock joins 3 and the scan ports 18.

Timing
------

Worst slack in picoseconds, before and after the update, with extraction on
the rules of each kit. TNS is 0 everywhere, since no path fails.

===== ====== ======== ======== ======= ======== ======== =======
Mode  Corner Setup    Setup    Change  Hold     Hold     Change
             before   after            before   after
===== ====== ======== ======== ======= ======== ======== =======
func  SS     +114.9   +110.6   -4.3    +10.1    +11.7    +1.6
func  TT     +257.2   +255.6   -1.6    +8.7     +8.4     -0.3
func  FF     +308.7   +307.1   -1.6    +3.5     +3.8     +0.3
shift SS     +732.9   +728.4   -4.5    +10.1    +11.7    +1.6
shift FF     +835.3   +833.3   -2.0    +3.5     +3.8     +0.3
===== ====== ======== ======== ======= ======== ======== =======

The worst setup path at SS runs in the walker's level 2, from
``gen_state.state_inverted[40]`` to ``out_inner_offset[0]``, and the worst
hold path at FF from ``reg_wdata[25]`` to the register block's held write
data. Both are the same endpoints as before the update.

.. code-block:: text

   PASS  slack        36 of 36 items passed
     setup/func/SS  0.11058 ns (at least 0), u_walker/u_level2/gen_state.state_inverted[40]$_DFF_P_/QN
                    to u_walker/u_level2/out_inner_offset[0]$_DFF_P_/D
     hold/func/FF   0.003764 ns (at least 0), reg_wdata[25] to u_regs/core_write_data[25]$_DFFE_PP_/D

Setup slack at SS fell by 1.7 ps at the median endpoint and by 19.9 ps at
most, on the capture's wide nets into the delay buffer's write data, which
keep 388 ps. The 117 walker endpoints within 160 ps of failing lost 4.3 to
15.3 ps, 7.0 ps on average, and the endpoints within 150 ps rose from 100 to
159. Hold slack grew at most endpoints, because the added capacitance slows
the data paths too. At FF the largest loss was 1.0 ps, on the
``mac_tkeep`` inputs, which keep 16.5 ps.

Notes
-----

- The change in slack is the added wire capacitance alone. ``dont_use``
  keeps the banned cells from new use and changes no delay, so the banned
  instances time as before until the ECO replaces them.
- The worst setup path at SS carries nine ``FAx1_ASAP7_75t_SL`` in its
  offset adder, all banned. At the specification's 6 to 9 ps a cell for the
  move to LVT, the swap costs this path 54 to 81 ps of its 110.6 ps.
- The 37 banned clock tree buffers and the 3 at the macro clock joins are
  ``BUFx2``, so replacing them moves clock arrivals at their leaves. The
  ECO should check the skew and the macro clock offsets afterwards.
- An earlier census of the layout of eac11a4, which is r05's, gave the same
  picture. The update moved setup at SS from +77.0 to +73.6 ps and hold at
  FF from +5.0 to +5.4 ps, and the check found 9,704 banned instances of
  66,192 cells (14.66%).
- Not run: every check outside the timing group. The GDS was not rebuilt
  for this layout when it was copied, and the timing group does not read it.

.. image:: layout.png
