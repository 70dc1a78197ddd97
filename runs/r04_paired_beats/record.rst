r04: frozen RTL with the paired delay buffer
============================================

Commit f04d327, the first commit of the frozen RTL, built to GDS with
``make gds final_picture`` at 8 threads. The flow scripts are those of r03.

Cause
-----

The delay buffer now holds a lone beat until its partner arrives and lets
reads follow each other (design review R20). Synthesis gives 52,921 cells,
307 fewer than r03's RTL.

Result
------

=================================== ============ ============
Figure                              r03          r04
=================================== ============ ============
Synthesized cells                   53,219       52,921
Placed cells after routing          69,559       71,825
Hold buffers, tree / route / final  not split    7,557 / 2,508 / 2,395
Setup WNS at SS after extraction    +77.6 ps     +66.2 ps
Hold WNS at FF after extraction     +5.4 ps      +5.5 ps
core_clk skew at SS                 34.7 ps      29.4 ps
Router violations                   0            0
Utilization at the end              49.7%        50.0%
SLVT share                          0.7%         0.99%
=================================== ============ ============

Figures are the flow's own reports after extraction. The project's checks
all passed on the final layout: end utilization 50.00%, SLVT share 0.99%,
9,690 cells that the kit update bans (13.5%), core_clk skew 29.3 ps with
insertion 238.1 to 267.5 ps, and the macros clocked 30.6 to 44.2 ps ahead
of their registers.

Decision
--------

Hold repair added 12,460 buffers. A trial of the clock tree stage on this
netlist with a skew bound of 15 ps instead of 30 gave the same count (7,573
against 7,557). Its hold paths at FF before repair showed why the scan hops
needed buffers:

.. code-block:: text

   u_walker/u_level5/out_window[486]/CLK          179.8  (behind u_result_gate)
   u_walker/u_level5/carried_inverted[392]/CLK    209.7  (behind u_extract_gate)
     clock uncertainty 8.0, reconvergence pessimism -16.2, library hold 5.3
     QN to SI 34.8, slack +7.7 only after a hold buffer

The chains are now restitched leaf by leaf after the tree is built (run
r05). The whole sign-off run on this layout was stopped after
its first seven checks (lock, size, placement, structure, design, grid and
equiv, all passing) to run it on r05 instead.

.. image:: layout.png
