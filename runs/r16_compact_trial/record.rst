r16: trial placement of the compact derivative
==============================================

The released RTL synthesized and placed at 941 ps on the kit update's copy,
in the derivative's outline of 4,081 sites by 653 rows, with release 1.0's
macro arrangement, scan and grid and the 52 spare cell groups, by ``make
GRADE=compact`` at 8 threads on the flow of 8b4891e. Placed timing is at SS
with ideal clocks, placement parasitics, 28 ps of setup uncertainty, 5% OCV
(10% on the macros), the scan flops, the clock gates and the spare cells.
The same build was taken on to the final stage and GDS, and timed, powered
and analyzed for drop by the sign-off command's ``--only`` groups.

Placement
---------

================================= ======================
Figure                            Value
================================= ======================
Synthesized cells                 53,781 (20,222 um2)
Placed cells (without taps)       60,530
Spare cells                       572 in 52 groups
Die                               222.966 by 179.010 um, 39,913 um2
Utilization (floorplan check)     58.76%
Aspect ratio, core / die          1.2499 / 1.2456
SLVT share (project's check)      2.48%
Banned instances                  0
Setup WNS / TNS at SS             +5.0 ps / 0
================================= ======================

``make GRADE=compact unit_paths`` lists every unit with an endpoint within
100 ps of failing. Only walker level 2 comes close, on the same kind of
path as in runs r07 and r11 (the next-field position of the level before
through the field extract and match):

.. code-block:: text

   unit                  slack ps  failing  worst path
   u_walker/u_level2          5.0        0  u_walker/u_level1/out_next_field_position[2] -> u_walker/u_level2/carried_inverted[11]
   u_walker/u_level1         40.1        0  u_walker/u_level0/out_next_field_position[3] -> u_walker/u_level1/carried_inverted[13]
   u_walker/u_level3         40.2        0  u_walker/u_level2/out_next_field_position[1] -> u_walker/u_level3/carried_inverted[13]
   u_walker/u_level4         51.2        0  u_walker/u_level3/out_next_field_position[5] -> u_walker/u_level4/carried_inverted[10]
   u_walker/u_level0         59.7        0  u_parse_tables/gen_profile[0].word_inverted[5] -> u_walker/u_level0/carried_inverted[15]
   u_parse_tables            60.0        0  u_reg_cdc/access_address[9] -> u_parse_tables/parse_access_read_data[6]
   u_walker/u_level5         82.5        0  u_walker/u_level4/out_next_field_position[5] -> u_walker/u_level5/carried_inverted[12]
   u_reg_cdc                 90.7        0  u_reg_cdc/lookup_count[0] -> u_reg_cdc/lookup_count[30]

``cls_tready`` keeps +295.6 ps into ``u_realign/skid_valid``.

Congestion
----------

The global routing stage, after the tree, ends with 74 gcell edges over
their adjusted capacity by 76 tracks, all with free tracks. Release 1.0 had
67 by 68 and the 1.2 GHz grade 84 by 86 (run r13). The picture
(``make GRADE=compact congestion_picture``) marks each such edge beside the
macros. They gather at the macro pin edges: the mouths of the delay
buffer channels, north and south, and both long edges of the bank 0 key
macro and the east edge of bank 1's second macro. The byte shifter from
the delay buffer to the east pins and the walker's window do not show.
This is an overflow that the detailed router absorbs, so no macro, channel
or pin spread was changed.

.. image:: congestion.png

Through to the final stage
--------------------------

Detailed routing ended with 0 violations. The final stage's own figures:
setup +70.2 ps at SS and +281.9 ps at FF, hold +17.1 ps at SS and +1.9 ps
at FF, skew 26.9 ps, insertion 204.7 to 231.6 ps, and every macro 33.8 to
46.4 ps ahead of its registers at SS, so no tap had to move. The
equivalence proof of the final netlist passed with the spare cells in it,
and the scan shift simulation passed through all 16 chains, whose 52 spare
flops sit in the chains of their strips.

The sign-off command's ``placement``, ``grid``, ``macros``, ``frozen``
(pin order against release 1.0's ECO layout), ``electrical``, ``slack``,
``power`` and ``ir`` groups all passed:

.. code-block:: text

   PASS  frozen       1 of 1 items passed, 255 s
   PASS  slack        36 of 36 items passed, 450 s
   PASS  power        4 of 4 items passed, 949 s
   PASS  ir           2 of 2 items passed, 1192 s
         note: static, with ideal supplies: VDD over its 10 pin shapes on M9; VSS over its 11 pin shapes on M9

======================== ======= ======= =======
Sign-off figure          SS      TT      FF
======================== ======= ======= =======
Setup WNS, func          +82.3   +226.5  +285.7 ps
Hold WNS, func and shift +17.4   +8.3    +1.6 ps
======================== ======= ======= =======

Power at TT is 86.4 mW. The static drop is 1.87% (13.1 mV) on VDD and
1.26% (8.8 mV) on VSS, within the 3% limit but above release 1.0's 1.39%
and 1.19%, as the plan expected for 17% less area on release 1.0's grid.
The worst points lie at the south edge of the channel between the
south-east delay buffer macros (``u_delay_buffer/u_data3`` and a macro
clock buffer beside it). The ``clocks`` group was stopped before it ended,
to rebuild with a denser grid (run r17).

Decision
--------

Placed timing is met, and the overflow is of the kind that routes clean, so
the outline, the macro arrangement and the pin spread stay. The grid is
redesigned: the M7 and M8 straps go from a 21.6 um to a 10.8 um pitch, to
bring the block's drop back to release 1.0's.

.. image:: layout.png
