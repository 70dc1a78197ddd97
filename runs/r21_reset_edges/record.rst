r21: the handshakes in a reset and the macro checks, every database laid out again
==================================================================================

Two faults of release 1.3 needed the layout. The RTL let ``mac_tready``,
``cls_tvalid`` and ``reg_ack`` complete a handshake at the third edge after
their reset pin fell, and the constraints derated the macros' delays but not
their setup and hold times. Both are mended in the RTL and the constraints
that every level shares, so all five databases were laid out again from
synthesis on, and their figures recorded for the release run.

Cause and fix
-------------

Each of the three ports came straight from a register that the synchronized
reset clears one edge after it rises. With ``core_rst_n`` falling between
edges 0 and 1, the synchronizer's second stage rises at edge 2, the port
register is cleared at edge 3, and at edge 3 the port still shows the value
loaded at edge 2. The bench's new ``+test=reset-edges`` (commit 9d6c13d)
drops each reset at every phase of traffic and of register accesses and
checks the three ports at every edge from the third on. On the RTL of
fb79573 it fails at seeds 1, 2 and 3:

.. code-block:: text

   ERROR at 9361.300 ns, cycle 9948: reg_ack high at reg_clk edge 3 after reg_rst_n fell, with the register reset acting

With ``tte_regs.v`` mended alone it fails on ``mac_tready`` at ``core_clk``
edge 3, and with ``tte_capture.v`` mended too on ``cls_tvalid``. Commit
038c2e0 puts an AND with the inverse of the domain's synchronized reset
after each port register. The test then passes at seeds 1 to 11 in the
simulator and at seeds 1 to 3 in the sign-off command's bench build, and the
sign-off bench check passes for ``psaltery_tte`` and for the level with
``MISS_TUNNEL`` with all twelve runs.

Commit 84cfdb0 adds ``set_timing_derate -cell_check -early 1.10`` and
``-late 1.10`` on the fakeram cells in both modes. A timing report at FF on
this run's layout with ``MISS_TUNNEL`` (``build/compact_eco/10_final``) gives
a macro input its derated hold time:

.. code-block:: text

   Endpoint: u_lookup/u_bank0_key/u_macro
     9.01  194.21 v u_lookup/u_bank0_key/u_macro/we_in (fakeram_256x128)
   121.94 ^ u_lookup/u_bank0_key/u_macro/clk (fakeram_256x128)
    55.00  176.94   library hold time
            17.27   slack (MET)

and the worst setup path into a macro (``u_delay_buffer/u_data1``) shows
``-55.00 library setup time``. Hold repair in every stage of the flow now
pads the macro inputs to 55 ps.

The level with ``MISS_TUNNEL`` is no longer a metal-only ECO on the
derivative's final layout: it is laid out by the derivative's flow from the
patched RTL (commits ed3e960 and 4a16b5a), so that it carries the mend in
its own cells.

Layouts
-------

The flows ran by ``make -j 4 gds fast_gds compact_gds compact_eco_gds``
(each flow at its default 4 threads) from 03:29:15 to 03:33:40, then ``make
eco`` until 03:36:08, on a working tree whose layout inputs (RTL,
constraints, flow scripts and make rules) are those of commit 038c2e0; the
changes were committed in the order 84cfdb0, ed3e960, 4a16b5a, 9d6c13d and
038c2e0 while the record runs went. No later commit changes an input of a
layout. The routed DEF and netlist of each level are in
``digests.sha256`` of this folder, which ``make signoff`` compares.

The compact derivative's final stage was run again at commit 6fa1864, after
the release run r22 found its ``cls_tready`` port on a logic gate (sign-off
check ``electrical``, ``port_buffers``): the clock tree stage's timing
repair had remapped the gate behind the port's input buffer into an OR2 on
the port. The final stage now buffers such a port. The other four levels'
final stages ran again on that commit too and gave their layouts byte for
byte (``sha256sum -c``), and the derivative's layout gained the one buffer
``port_input_buffer11958``. ``digests.sha256`` holds the derivative's new
digests, and its figures were recorded again (below).

Record runs
-----------

Each level's figures were written to ``runs/signoff.csv`` by ``signoff run
signoff/LEVEL.toml --record --only
lock,design,bench,size,placement,routing,power,parasitics,corners,slack,sdc,constrained,exceptions``,
the frozen block, the level with ``MISS_TUNNEL`` and the grade at ``-j 4``
from 03:44, the ECO and the derivative at ``-j 3`` from 03:45, all five
side by side. Each ended ``SIGNOFF PARTIAL`` with its 13 checks passed and
16 figures written. The derivative's figures were recorded again on its
mended layout, with the same checks and ``electrical``, at ``-j 8`` from
06:18 to 06:38 (14 passed, ``port_buffers`` 0 ports on logic); its func
setup at TT and FF moved from +246.7 and +298.1 ps to +234.4 and +284.6 ps,
and it has 64,602 cells, the other figures as before.

========================== ======== ======== =======
Level                      Started  Ended    Threads
========================== ======== ======== =======
psaltery_tte               03:44:28 04:17:24 4
psaltery_tte_compact_eco   03:44:28 04:18:20 4
psaltery_tte_fast          03:44:28 04:17:50 4
psaltery_tte_eco           03:45:02 04:34:26 3
psaltery_tte_compact       03:45:02 04:31:35 3
========================== ======== ======== =======

The memory in use reached 45 GB of 47 GB, with up to 14 GB in a 24 GB swap
file added to the machine before the runs; the sign-off bench took 12 to 17
minutes of each run, against about 1.5 minutes alone.

Sign-off slack of this run against release 1.3 (run r20), setup / hold in
ps:

============================ ============= ============= ============= ============= =============
Figure                       Frozen        ECO           1.2 GHz grade Compact       Compact with
                                                                                     MISS_TUNNEL
============================ ============= ============= ============= ============= =============
Setup, func, SS, r21         +44.0         +16.8         +72.6         +90.3         +87.5
Setup, func, SS, r20         +87.2         +22.0         +64.5         +99.5         +99.5
Setup, func, TT, r21         +223.4        +229.2        +167.4        +234.4        +221.3
Hold, func, FF, r21          +4.3          +2.8          +5.5          +4.6          +2.9
Hold, func, FF, r20          +4.3          +2.9          +5.1          +2.4          +2.4
Hold, func, SS, r21          +12.5         +13.8         +22.6         +21.0         +18.2
Hold, func, SS, r20          +19.0         +20.4         +19.6         +18.4         +18.4
Setup, shift, SS, r21        +736.4        +735.0        +619.4        +772.1        +756.7
Power at TT, r21 (mW)        86.4          86.9          97.6          87.8          86.6
Power at TT, r20 (mW)        87.9          88.5          98.3          86.8          86.8
Cells after routing, r21     63,893        64,149        64,819        64,602        64,507
Cells after routing, r20     63,288        63,468        64,059        64,837        64,837
============================ ============= ============= ============= ============= =============

TNS is 0 in every mode and corner. The frozen block keeps +44.0 ps of
setup at SS for the kit update (at least 20), and the ECO +16.8 ps. The
worst output path at SS in the functional mode now ends at a gated port in
every level: from the core reset synchronizer's second stage to
``cls_tvalid`` or ``mac_tready`` (+158.9 to +187.5 ps), and in the frozen
block from ``mac_tready``'s register (+166.6 ps). Hold repair in each stage
pads the macro inputs to the derated 55 ps, and no level has a hold miss.

Not run here
------------

The record runs leave out coverage, mutants, gate simulation, equivalence,
the RTL check, structure, crossings, ``[frozen]``, macros, grid, antenna,
IR drop, DRC, LVS, the clock checks and electrical checks. The release run
(run r22) runs every check on these layouts. The project's own checks
(clock targets, SLVT share, banned cells, scan shift, equivalence, the
four-state start-up) were not run on this run's build; the release run runs
them too.

CI's script on a clean clone of 12cf298 failed the four-state check's
bad-input test for psaltery_tte and for the level with ``MISS_TUNNEL``: its
patch named the realigner's old valid register. Commit 6d8ddff mends the
patch. That CI run was stopped at 03:57, when the record runs and it
together held 40 GB of the 47 GB and 14 GB of swap.

.. image:: layout.png

The picture is the routed layout with ``MISS_TUNNEL`` (``make
GRADE=compact_eco final_picture``).
