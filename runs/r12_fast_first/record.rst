r12: first whole build of the 1.2 GHz grade
===========================================

The released RTL built to GDS at 833 ps on the kit update's copy by
``make GRADE=fast gds`` at 4 threads, on the flow of 3afa62f, whose layout
scripts are release 1.0's. The sign-off command then ran in full at
``-j 11`` beside the project's checks (``make fast_checks``). Two of the
project's checks failed, and the fixes went into the flow before the grade
was built again (run r13).

Flow figures
------------

=============================== ============== ================
Stage                           SS setup WNS   FF hold WNS
=============================== ============== ================
Clock tree (estimates)          +37.8 ps       +1.8 ps
Detailed routing (extracted)    +35.4 ps       -5.5 ps
Final repair                    +35.4 ps       +4.7 ps
=============================== ============== ================

Global routing left 74 gcell edges over their adjusted capacity by 77
tracks, all with free tracks, against 67 edges by 68 tracks in release 1.0.
Detailed routing ended with 0 violations. The final layout held 70,118 cells
without fill: 21,286 registers, 1,637 clock gates (231 gates and their
copies), 631 clock tree buffers and 1,845 hold buffers. The clock tree
stage, which repairs setup against the tree's own latencies, took SS setup
from -14.7 ps at placement (run r11) to +37.8 ps without an RTL change.

What failed
-----------

Banned cells: 2 of the final layout's cells were ``BUFx2_ASAP7_75t_L``,
which the kit update bans. Both were the pin buffers of macro clocks
(``macro_clock_buffer8265`` and ``macro_clock_buffer8271``). The clock
tree and final stages size each macro's tap and pin buffer by trying masters
from fixed lists that include ``BUFx2``. Such a master is put in by name, so
``dont_use`` does not keep it out. The lists now drop every master that the
kit's Liberty marks ``dont_use`` (92f67ea). The installed kit marks none, so
release 1.0's lists are the same.

Equivalence: the merge of the clock gate copies ahead of the proof refused
33 copies of two delay buffer gates. Timing repair had cloned the ``OR2``
that drives their enable (``remap9380``, inputs swapped), and those copies
took the clone. The merge now counts two nets as one signal also where cells
of one function drive them from the same signals, and its bad-input test
holds a small netlist with such a clone, which it must merge, and refuses it
with the clone's function or input changed (7c38a82).

Sign-off
--------

The sign-off run was stopped after its ``drc`` check, with every check that
had finished passing: placement, structure, design, grid, bench, crossings,
coverage, frozen, equiv, parasitics, electrical, slack (36 of 36 items),
corners, lvs, macros, routing, rtl, power, ir, gatesim and drc. It was not
a valid record. The checks' own rebuild of the grade with the fixed scripts
rewrote the layout files from 22:00 on, while the run still read them, so
the later checks saw a mix of the two layouts. No figure of this run is
used elsewhere, and no picture of its final layout was kept.
