r08: first kit update ECO on the frozen database of r07
=======================================================

``make eco`` at commit ec353e4 ran the ECO's three stages on the frozen
final database of run r07, with the kit update's copy of the kit, at the
pinned 4 threads. It took about 4 minutes. The figures are the flow's, on
the extraction with the updated rules. The ECO's sign-off run was not made
on this database.

Rounds
------

============================ ========= ========= ======== ===================
Stage                        Setup SS  Hold FF   Banned   Router violations
============================ ========= ========= ======== ===================
Frozen layout, updated kit   +71.9 ps  +5.1 ps   9,977    \-
1_swap                       +9.9 ps   +3.7 ps   0        0
2_repair                     +9.9 ps   +3.7 ps   0        \-
3_route                      +11.2 ps  +3.7 ps   0        0
============================ ========= ========= ======== ===================

TNS is 0 at every stage, and slew, capacitance and fanout show no
violation. The swap replaced 9,977 instances: 7,679 inverters to ``INVx2``,
1,915 ``BUFx2`` to ``BUFx3``, 334 NAND2 and NOR2 to their x2, and 49 SLVT
full adders, XOR and XNOR cells by the same cell in LVT, clock tree and hold
buffers included. The repair added 168 hold buffers. Cells went from 63,288
to 63,456, SLVT 6.9%.

The setup loss at SS, 60 ps, is the move of the walker's SLVT carry chains
to LVT, which the specification's kit update margin estimated at 54 to 81 ps
on the worst path. The repair's setup margin is 10 ps, so it left the path
at +9.9 ps. An earlier trial of the same scripts on a frozen layout of
ee2bd58 with the r05 flow read +15.6 ps in the flow and +27.6 ps in the
sign-off command's timing group, where frozen, DRC and LVS passed too.

Clock targets
-------------

core_clk skew rose from 35.1 to 36.7 ps at SS, insertion 246.9 to 283.6 ps,
both inside their limits. Three macros now lie outside 30 to 50 ps ahead of
their registers at SS, which the project's clock check will fail:

=============================== ========= =========
Macro                           r07       r08
=============================== ========= =========
``u_delay_buffer/u_data1``      36.8 ps   67.0 ps
``u_lookup/u_bank0_key``        35.3 ps   53.8 ps
``u_lookup/u_bank1_key``        36.1 ps   56.3 ps
=============================== ========= =========

The frozen final stage had slowed ``u_data1`` with a ``BUFx2`` at its tap.
The swap made it a ``BUFx3``, which drives the 96 um wire to the macro's pin
buffer about 30 ps faster. The repair tried every pair of its tap sizes,
which hold the LVT delay cells (``HB1xp67`` to ``HB4xp67``) that the update
does not ban, and of its pin sizes, and kept the best it found, 66.6 ps
through ``BUFx3`` and ``BUFx4``. That no delay cell at the tap came nearer 40
ps is not explained yet. The next round looks at the trial arrivals that the
repair prints for each pair, and at moving the tap to a later point of the
tree, as the clock tree stage does when it first places the taps.

Not run
-------

The ECO's sign-off run, the project's checks on the ECO layout and the
bench on the ECO netlist. The GDS was streamed.

.. image:: layout.png
