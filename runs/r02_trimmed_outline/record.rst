r02: trimmed RTL on a recomputed outline
========================================

Commit 80e884e, flow through
detailed placement with ``make detail_place picture equivalence`` at 4
threads, in a clean clone.

Cause
-----

Run r01 placed 66,380 cells, a third over the planned 50,000. Two costs
stood out in its netlist. Every parse-table bit had a hold mux and an
inverter (10,904 cells in the tables), and every wide register that copies
the one before it cost an inverter per bit, because ASAP7's scan flops
have only an inverted output and synthesis keeps each register's true
value. The parse-table words now load through their own clock gates, and
the capture's beat register, the key stage, the lookup's issue key and the
realigner's output data are stored inverted.

Result
------

================================== =========== ===========
Figure                             r01         r02
================================== =========== ===========
Synthesized cells                  60,686      53,228
Registers                          21,279      21,279
Placed cells                       66,380      58,880
Cell and macro area (um2)          23,077      22,558
Core (sites by rows)               4,545 x 725 4,502 x 718
Die (um)                           248.022 x   245.700 x
                                   198.450     196.560
Utilization                        48.03%      48.0%
Func WNS at SS after placement     +87.2 ps    +67.3 ps
Func TNS                           0           0
SLVT instances                     2,042       1,861
================================== =========== ===========

The outline was recomputed for 48% from the placed area of the trimmed
netlist on the r01 outline (22,603 um2 with 47.1%): a core of 4,502 sites
by 718 rows, 243.108 by 193.86 um, and a die of 245.700 by 196.560 um,
exactly 1.25 to 1.

Slack fell by about 20 ps. The worst paths are still from a walker level's
precomputed field position to the next level's extract, and now start at
an inverter of drive 1 that repair placed on a fan-out of 19.

.. code-block:: text

   u_walker/u_level0/out_next_field_position[6]  u_walker/u_level1/carried_inverted[9]   67.28
   u_walker/u_level0/out_next_field_position[6]  u_walker/u_level1/carried_inverted[8]   74.87
   u_walker/u_level0/out_next_field_position[6]  u_walker/u_level1/carried_inverted[10]  76.44

Checks
------

- Equivalence of the placed netlist to the RTL: equivalent (exit 0).
- Floorplan and scan check: all seven checks pass.
- Bench: 12 of 12 runs pass; mutants 29 of 30 (all) and 18 of 20 (control).

Not run
-------

Clock tree and routing, hold, the fast corner and the shift mode's timing.

.. image:: layout.png
