r11: trial placement of the 1.2 GHz grade
=========================================

The released RTL (freeze ee2bd58) synthesized and placed at 833 ps on the
kit update's copy, with release 1.0's floorplan, grid and scan, by
``make GRADE=fast detail_place`` at 4 threads on the flow of 7ab7d4f. The
banned cells are ``dont_use`` from synthesis on. Placed timing is at SS with
ideal clocks, placement parasitics, 28 ps of setup uncertainty, 5% OCV (10%
on the macros), the scan flops and the clock gates.

Figures
-------

================================= ======================
Figure                            Value
================================= ======================
Synthesized cells                 53,601 (20,219 um2)
Placed cells (without taps)       59,851
Utilization                       48%
SLVT share (project's check)      3.42%
Banned instances                  0
Setup WNS / TNS at SS             -14.7 ps / -48.4 ps
Failing endpoints                 9
================================= ======================

Worst paths by unit
-------------------

``make GRADE=fast unit_paths`` lists the worst setup path of each unit with
an endpoint within 100 ps of failing. The units that it leaves out (key,
hash, lookup, delay buffer, realigner, register block) have more than
100 ps.

.. code-block:: text

   unit                  slack ps  failing  worst path
   u_walker/u_level1        -14.7        8  u_walker/u_level0/out_next_field_position[5] -> u_walker/u_level1/carried_inverted[13]
   u_capture                 -7.0        1  mac_tvalid -> u_capture/packets_in_flight[5]
   u_walker/u_level4          5.2        0  u_walker/u_level3/out_next_field_position[6] -> u_walker/u_level4/carried_inverted[9]
   u_walker/u_level2         24.2        0  u_walker/u_level1/out_next_field_position[1] -> u_walker/u_level2/carried_inverted[15]
   u_walker/u_level0         29.1        0  u_parse_tables/gen_profile[0].word_inverted[0] -> u_walker/u_level0/carried_inverted[11]
   u_walker/u_level3         35.6        0  u_walker/u_level2/out_next_field_position[5] -> u_walker/u_level3/carried_inverted[15]
   u_walker/u_level5         38.6        0  u_walker/u_level4/out_next_field_position[1] -> u_walker/u_level5/carried_inverted[8]
   u_reg_cdc                 53.6        0  u_reg_cdc/lookup_count[0] -> u_reg_cdc/lookup_count[31]
   u_parse_tables            79.4        0  u_reg_cdc/access_address[9] -> u_parse_tables/parse_access_read_data[2]

The walker's worst paths run in the extract stage of a level: the next-field
position from the level before selects two bytes of the 80-byte window,
which the eight entries then match. The result stage, which held the worst
path of runs r07 and r09, keeps at least 24 ps here. The capture path runs
from ``mac_tvalid`` (380 ps outside) through the count of packets in flight.
The classifier's ready input, which has 380 ps inside the block at 833 ps,
keeps +176.5 ps::

   cls_tready (in)              435.4
   input1/Y (BUFx3)             465.2
   _055694_/Y (OR2x2)           505.3
   _055695_/Y (OA21x2)          551.7
   _086681_/Y (INVx2)           559.2
   _086682_/Y (AO33x2)          604.2   u_realign/cls_tlast D
   required                     780.7   slack +176.5

Decision
--------

The miss is 14.7 ps, under 2% of the period and well within the 5% (42 ps)
at which the grade goes on to the clock tree and routing. No unit needs an
RTL change yet, so the grade goes on with the released RTL and the flow's
repair. The SLVT share leaves most of its 25% allowance unused.

The early sign-off run on this placement (``--early``, at 3 cores) passed
its constraint checks: 89,817 timed endpoints, 12 exceptions, the longest
``set_max_delay`` 0.833 ns.

.. image:: layout.png
