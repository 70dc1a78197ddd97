r01: window size and trial placement
====================================

Commit b97fb10, flow through detailed placement with ``make detail_place
picture equivalence`` at 4 threads.

Sizing
------

The first synthesis of the full RTL at ``HEADER_BYTES`` = 96 gave 63,336
cells, of which 22,943 are registers. The same RTL at 80 gave 60,686 cells
and 21,279 registers, so the window costs about 3,000 cells per 16 bytes,
less than the 4,000 of the plan. Placement adds about 9% (port buffers,
repair buffers and the scan swap's buffers).

============ ================ ========= =============== =================
Window       Synthesized      Registers Placed cells    Source
============ ================ ========= =============== =================
96 bytes     63,336           22,943    about 69,100    synthesis log
80 bytes     60,686           21,279    66,380          this run
============ ================ ========= =============== =================

Every allowed window lies above the planned 50,000 placed cells, so 80 bytes
comes nearest and was chosen. The 96-byte placed count is from an earlier
placement of the same RTL on a larger outline and is an estimate. The
limits allow 100,000 cells.

Outline
-------

The outline follows from the placed areas at 80 bytes.

===================== ===========
Item                  Area (um2)
===================== ===========
Scan flip-flops       7,763.7
Logic and buffers     4,611.3
Clock gates           18.6
Taps                  184.0
Macros                10,499.6
Total                 23,077.3
===================== ===========

At 48% the core needs 48,078 um2. It is 4,545 sites by 725 rows, 245.43 by
195.75 um (48,043 um2), which places at 48.03%. With margins of 24 sites and
5 rows the die is 248.022 by 198.45 um, a ratio of 1.2498.

Timing after placement
----------------------

Functional mode at SS with 5% derates (10% on the macros, whose views are
typical only), 28 ps of setup uncertainty, ideal clocks and placement
parasitics: WNS +87.2 ps, TNS 0. The five worst paths are in the walker,
from a level's precomputed field position to the next level's extract.

.. code-block:: text

   u_walker/u_level1/out_next_field_position[3]  u_walker/u_level2/carried_inverted[14]  87.21
   u_walker/u_level1/out_next_field_position[3]  u_walker/u_level2/carried_inverted[9]   88.62
   u_walker/u_level1/out_next_field_position[3]  u_walker/u_level2/carried_inverted[12]  92.04
   u_walker/u_level1/out_next_field_position[3]  u_walker/u_level2/carried_inverted[13]  93.83
   u_walker/u_level0/out_next_field_position[6]  u_walker/u_level1/carried_inverted[10]  97.62

The crossing bounds have at least 650 ps to spare. SLVT cells are 2,042 of
72,700 instances (2.8%).

Checks
------

- Equivalence of the placed netlist, with scan flops and stitched chains, to
  the RTL: equivalent (exit 0), with ``scan_en`` held at 0.
- Floorplan and scan check: all seven checks pass (utilization 48.1%, macro
  orientations, keep-outs and gaps, pin edges, 16 chains, routing layers).
  Its bad-input test passes: a turned macro and a moved pin each fail it.

Not run
-------

Clock tree, routing, the fast corner and the shift mode's timing come with
the next stage. Hold is not judged before the clock tree.

.. image:: layout.png
