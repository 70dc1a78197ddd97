Psaltery-TTE integration notes
==============================

Psaltery-TTE is a flat ASAP7 block that terminates VXLAN, GENEVE and NVGRE
tunnels on the receive path of one 400GbE port. Each SmartNIC carries two
instances, one per port, each between its port's MAC and the inner-header
classifier. Every port, pin and supply described here belongs to one
instance, and the chip connects each instance on its own.

Figures describe the layouts of release 1.4 and come from its release run
(run r23), which rebuilt the layouts of run r21 byte for byte, unless a
table or sentence names another run. Pin positions are given for the block
in its own orientation, in um from the lower-left corner of the die. The
function of every port is in the interface description.

Frozen and ECO databases
------------------------

Two databases are handed off. The frozen block is signed off on the
original kit. The ECO database is the frozen one after the kit update,
which bans the smallest inverters, NAND2 and NOR2 cells, the x2 buffers and
the SLVT XOR, XNOR and full adders, and raises wire capacitance by 10% on M1
to M3 and 6% on M4 to M7. The ECO database replaces the frozen one once it
is signed off, which the release run r23 did. A third database, the 1.2 GHz
grade, takes the same place at a faster clock (see Speed grade 1.2 GHz). A
fourth, the compact derivative, needs a smaller place of its own (see
Compact derivative), and a fifth adds the ``MISS_TUNNEL`` bit to it (see
Compact derivative with MISS_TUNNEL). Sections before those give the
figures of the frozen and ECO databases.

The ECO keeps the outline, the macros and every pin. In the routed ECO
layout the pin section is identical to the frozen layout's, shape for
shape, and so are the die and the nine macro placements. Its scan chains
have the same lengths and polarities.

=================================== ===================== =======================
Figure                              Frozen (r23)          ECO (r23)
=================================== ===================== =======================
Setup WNS, functional mode, SS      +44.0 ps              +16.8 ps
Hold WNS, functional mode, FF       +4.3 ps               +2.8 ps
Setup WNS, shift mode, SS           +736.4 ps             +735.0 ps
Hold WNS, shift mode, FF            +4.3 ps               +2.8 ps
Power at TT, workload (estimate)    86.4 mW               86.9 mW
Static IR drop, VDD                 9.72 mV (1.39%)       9.73 mV (1.39%)
Static IR drop, VSS                 8.33 mV (1.19%)       8.34 mV (1.19%)
Sign-off verdict                    SIGNOFF PASS          SIGNOFF PASS
=================================== ===================== =======================

The ECO database is timed and analysed on the updated kit. The ECO swapped
10,017 banned instances for allowed ones and gave up 27.2 ps of setup slack
at SS. The worst setup path of each database runs through a 32-bit counter
of the register crossing (``u_reg_cdc``).

Outline and macros
------------------

The die is 245.700 by 196.560 um (48,295 um²), 1.25 times as wide as it is
high, so the two instances take 96,590 um² of the chip. The core lies
1.296 um inside the west and east edges and 1.350 um inside the north and
south edges. The nine SRAM macros are fixed inside the core, and the
block's own routes cross them on M5 to M7.

Signal pins
-----------

Every signal pin lies on the die edge, on M4 on the west and east edges and
on M5 on the north and south edges. An M4 pin is 0.084 um deep and 0.024 um
wide, and an M5 pin 0.024 um wide and 0.084 um deep. Spans give pin centres,
along y on the west and east edges and along x on the north and south edges.

===== ===== ===== ====================== ================== ==========================================
Edge  Layer Pins  Span (um)              Pitch, least/mean  Ports
===== ===== ===== ====================== ================== ==========================================
West  M4    580   1.500 to 195.036       0.288 / 0.334 um   ``mac_*``
East  M4    611   50.220 to 146.172      0.144 / 0.157 um   ``cls_*``
North M5    85    5.772 to 83.724        0.912 / 0.928 um   ``reg_*``, with ``reg_clk`` and ``reg_rst_n``
South M5    35    103.404 to 142.284     1.104 / 1.144 um   ``core_clk``, ``core_rst_n``, ``scan_*``
Total       1,311
===== ===== ===== ====================== ================== ==========================================

Each stream is laid out by byte lane from the south end of its span. A
lane's eight data bits stand beside its keep bit, and the controls sit
between lanes 31 and 32. The register port runs from west to east in the
order of the table below. On the south edge the pair of chain 15 comes
first from the west, then chains 0 to 6, the scan enable, the core reset
and the clock, then chains 7 to 14, each chain's input beside its output.

==================== ========= ===== ===== ==== ====================
Port                 Direction Edge  Layer Bits Span (um)
==================== ========= ===== ===== ==== ====================
``mac_tdata[511:0]`` in        West  M4    512  1.500 to 194.700
``mac_tkeep[63:0]``  in        West  M4    64   4.188 to 195.036
``mac_tvalid``       in        West  M4    1    97.788
``mac_tready``       out       West  M4    1    98.124
``mac_tlast``        in        West  M4    1    98.460
``mac_tuser``        in        West  M4    1    98.796
``cls_tdata[511:0]`` out       East  M4    512  50.220 to 145.980
``cls_tkeep[63:0]``  out       East  M4    64   51.468 to 146.172
``cls_tvalid``       out       East  M4    1    95.532
``cls_tready``       in        East  M4    1    95.676
``cls_tlast``        out       East  M4    1    95.820
``cls_tuser[31:0]``  out       East  M4    32   96.012 to 100.860
``reg_clk``          in        North M5    1    5.772
``reg_rst_n``        in        North M5    1    6.684
``reg_req``          in        North M5    1    7.596
``reg_we``           in        North M5    1    8.556
``reg_addr[15:0]``   in        North M5    16   9.468 to 23.388
``reg_wdata[31:0]``  in        North M5    32   24.300 to 53.100
``reg_ack``          out       North M5    1    54.012
``reg_rdata[31:0]``  out       North M5    32   54.972 to 83.724
``scan_in[15:0]``    in        South M5    16   103.404 to 141.132
``scan_out[15:0]``   out       South M5    16   104.556 to 142.284
``scan_en``          in        South M5    1    121.692
``core_rst_n``       in        South M5    1    122.844
``core_clk``         in        South M5    1    123.996
==================== ========= ===== ===== ==== ====================

Every port has a buffer next to its pin. The block was signed off with a
``BUFx4_ASAP7_75t_R`` driving each input and 4 fF on each output. A weaker
driver or a larger load belongs to the chip's share of the port budget.

Power
-----

Supply pins
~~~~~~~~~~~

The block's supply pins are its M9 straps over their whole length. M8 and M9
carry power only, and no signal of the block uses them. The straps run
north to south over the core. They alternate, each VDD strap 1.6 um east of
a VSS strap, with one more VSS strap at the east end.

===== ====== ========================================== ====== ======================
Net   Straps West edges (um)                            Width  Extent in y (um)
===== ====== ========================================== ====== ======================
VSS   12     4.496 + 21.6 k, for k = 0 to 11            1.6 um 1.341 to 195.219
VDD   11     7.696 + 21.6 k, for k = 0 to 10            1.6 um 1.341 to 195.219
===== ====== ========================================== ====== ======================

Grid
~~~~

The grid runs from the cell rails up to the M8 and M9 mesh. Each macro has
extra M5 straps across its M4 supply pins, and the 64x21 has a denser grid
of its own. The specification derives the grid in its section Power grid.

======== ========== ======== ============= =============================================
Layer    Direction  Width    Pitch per net Use
======== ========== ======== ============= =============================================
M1, M2   horizontal 0.018 um 0.54 um       rails along the rows
M5       vertical   0.12 um  5.4 um        straps
M6       horizontal 0.288 um 5.4 um        straps
M7       vertical   0.544 um 21.6 um       straps, sharing the layer with signals
M8       horizontal 1.6 um   21.6 um       mesh, power only, 9 straps of each net
M9       vertical   1.6 um   21.6 um       mesh, power only, the supply pins
======== ========== ======== ============= =============================================

Connecting the chip's grid
~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract blocks M9 over the whole outline, so the chip's grid joins the
block from the layer above (Pad in the kit's technology LEF), with V9 vias
onto the straps. Join every strap, and join each one along its length, not
only at its ends. Sign-off measures the block's drop with an ideal supply
over the whole length of each strap, so in that analysis no current runs
along a strap. A strap that is fed at fewer points adds the drop along its
own length.

The table estimates that added drop for one strap, with the current of the
workload spread evenly along it. It takes M9 at 0.401 ohm per square, as the
sign-off analysis does, so a strap has 48.6 ohm from end to end.

======================================== ============== ==============
Feed points along each strap             VDD            VSS
======================================== ============== ==============
At its two ends only                     68.1 mV (9.7%) 62.5 mV (8.9%)
Every 43.2 um                            3.4 mV (0.48%) 3.1 mV (0.44%)
Every 21.6 um                            0.8 mV (0.12%) 0.8 mV (0.11%)
======================================== ============== ==============

Cross the straps with the chip's straps at a pitch of 21.6 um or less. The
block draws 86.4 mW at TT on the workload (an estimate, see below), which is
123.4 mA at 0.7 V for each instance and 247 mA for the two.

Static IR drop
--------------

The block is held to a static drop of at most 3% of each rail (21 mV at
0.7 V), measured from its M9 straps with ideal supplies, at the power of the
workload. The drop in the chip's grid, from its bumps down to these straps,
adds to the block's own, so the two levels share one limit.

====== ================ =============================================== ==============
Rail   Drop (r23)       Worst point                                     Drop, ECO (r23)
====== ================ =============================================== ==============
VDD    9.72 mV (1.39%)  ``u_delay_buffer/u_data1`` (64x256) at          9.73 mV (1.39%)
                        (227.8, 171.7)
VSS    8.33 mV (1.19%)  ``u_delay_buffer/u_flags`` (64x21) at           8.34 mV (1.19%)
                        (160.6, 98.1)
====== ================ =============================================== ==============

If the chip holds each rail to 3% from bump to cell, its own grid may drop
up to 11.3 mV (1.61%) on VDD and 12.7 mV (1.81%) on VSS at the block's
straps, with the frozen block's figures, and the ECO's figures leave the
same. Both worst points lie at the delay buffer's
macros in the eastern half, so give the straps there your densest feed.

Clocks
------

The block has two clocks, asynchronous to each other. Both use the rising
edge only. Treat them as asynchronous at the chip as well. The register
crossing between them is inside the block, and the block's own constraints
bound it.

============ ====== =============== ============== ===========================
Clock        Pin    Period          Uncertainty    Mean arrival at registers,
                                    (setup, hold)  SS / TT / FF (run r23)
============ ====== =============== ============== ===========================
``core_clk`` south  941 ps, and     28 ps, 8 ps    225.7 / 173.9 / 146.4 ps
                    10 ns in shift
``reg_clk``  north  10 ns           28 ps, 8 ps    70.6 / 51.7 / 41.9 ps
============ ====== =============== ============== ===========================

The mean arrivals are the block's insertion delays, from its clock pins to
its registers. In the ECO database (run r23) they are 227.3 / 174.9 /
147.1 ps for ``core_clk`` and 71.7 / 52.4 / 42.4 ps for ``reg_clk``.
Balance the chip's registers that face the block's ports against them,
since the port budgets below count from these arrivals.

Inside the frozen block the skew between ``core_clk`` registers is 30.1 ps
at SS by the clock check of ``make final_checks``, and the registers on
port paths lie within 13.7 ps of the mean (ECO: 34.0 ps and 13.9 ps). Clock slew at the register pins is at most
25.9 ps at TT (ECO: 27.1 ps). The narrowest pulse width check leaves
409.7 ps at SS (ECO: 409.5 ps) with a duty cycle of 50%. The jitter
of each clock must stay within its uncertainty in the table.

Drive each clock pin at least as strongly as the ``BUFx4_ASAP7_75t_R`` that
the block was signed off with. The block's own worst hold slack between two
of its registers is +4.8 ps at FF (walker level 0), which leaves little for
a slower clock edge at the pin.

Resets
------

Both resets are active low and asserted asynchronously. Each one is released
inside the block through two-stage synchronizers, so you may drive them from
any clock domain or from none. A reset takes effect two edges of its clock
after the pin falls, and ends two edges after it rises. No handshake on the
ports of its domain completes from the third edge after the pin falls, and a
register access is served if ``reg_req`` is high at the third ``reg_clk``
edge after ``reg_rst_n`` rises. The block bounds the wire from each reset
pin to its first synchronizer stages to one ``core_clk`` period. The frozen
and ECO layouts of run r21, timed as the table of Port budgets, meet it
with at least 885 ps to spare at SS.

============== ===== ===================================== =========================================
Reset          Pin   Synchronized into                     Hold low at least
============== ===== ===================================== =========================================
``core_rst_n`` south ``core_clk``                          4 ``core_clk`` cycles, clock running
``reg_rst_n``  north ``reg_clk`` for the register block,   4 ``reg_clk`` cycles, both clocks running
                     and ``core_clk`` for the core half
                     of the register crossing
============== ===== ===================================== =========================================

Start both clocks before either reset ends. After ``core_rst_n`` rises the
block writes every termination entry invalid, which takes 256 ``core_clk``
cycles. ``mac_tready`` stays low and ``STATUS.CORE_BUSY`` reads 1 until
then. The block then discards MAC beats up to and including the first
``mac_tlast``. The classifier's receive side must share ``core_rst_n``,
because a packet cut by a core reset leaves without ``cls_tlast``. The
interface description gives every outcome of a reset in its sections
Clocks and resets and Where requests meet.

Port budgets
------------

Each budget is the time that the chip may take outside the block, counted
from the edge of the port's clock as it arrives, on average, at the block's
registers. An input must reach its pin no later than the maximum after that
edge, and must not change earlier than the minimum after it. For an output,
the chip's wire and the setup of its capturing register must fit in the
maximum before the next edge, and the minimum is the hold that the block
guarantees after it.

======================== ============================================ ============ ============= =============
Interface                Ports                                        Clock        Functional    Shift
                                                                                   max, min      max, min
======================== ============================================ ============ ============= =============
MAC stream               ``mac_*`` in, ``mac_tready`` out             ``core_clk`` 380 ps, 0     4,000 ps, 0
Classifier stream        ``cls_*`` out, ``cls_tready`` in             ``core_clk`` 425 ps, 0     4,000 ps, 0
Register port            ``reg_req``, ``reg_we``, ``reg_addr``,       ``reg_clk``  5,000 ps, 0   4,000 ps, 0
                         ``reg_wdata`` in, ``reg_ack``, ``reg_rdata``
                         out
Scan chains 0 to 14      ``scan_in[14:0]``, ``scan_out[14:0]``,       ``core_clk`` 376.4 ps, 0   4,000 ps, 0
                         ``scan_en``
Scan chain 15            ``scan_in[15]``, ``scan_out[15]``            ``reg_clk``  4,000 ps, 0   4,000 ps, 0
Resets                   ``core_rst_n``, ``reg_rst_n``                none         asynchronous  asynchronous
======================== ============================================ ============ ============= =============

The scan budgets are 40% of the period of the port's clock. ``scan_en`` is
held at 0 in the functional mode and at 1 in the shift mode, so its budget
binds nothing.

Every output of the block leaves from a register, and every input ends at
a register or a clock-gate enable. ``mac_tready``, ``cls_tvalid`` and
``reg_ack`` pass one gate after their register, which holds each low while
the reset of its domain acts. The table gives the slack that the frozen
block keeps beyond its share in the functional mode, timed one port at a
time on run r21's layout and parasitics with the sign-off command's
constraints and corners. In the shift mode every port but the resets keeps
at least 5,419 ps of setup slack at SS, and its hold slack is the same as
in the functional mode.

============================ ============= ======================= ============= =====================
Ports, frozen (r21 layout)   Setup at SS   Worst port              Hold at FF    Worst port
============================ ============= ======================= ============= =====================
MAC inputs                   +91.1 ps      ``mac_tvalid``          +7.3 ps       ``mac_tdata[422]``
``mac_tready``               +166.6 ps                             +145.5 ps
Classifier outputs           +168.5 ps     ``cls_tvalid``          +37.4 ps      ``cls_tkeep[34]``
``cls_tready``               +156.6 ps                             +13.3 ps
Register inputs              +4,419.6 ps   ``reg_addr[13]``        +4.3 ps       ``reg_wdata[19]``
Register outputs             +4,810.5 ps   ``reg_ack``             +43.4 ps      ``reg_rdata[21]``
Scan inputs 0 to 14          +316.3 ps     ``scan_in[1]``          +10.4 ps      ``scan_in[2]``
Scan outputs 0 to 14         +293.8 ps     ``scan_out[14]``        +54.9 ps      ``scan_out[1]``
Scan chain 15                +5,692.8 ps   ``scan_out[15]``        +40.1 ps      ``scan_in[15]``
============================ ============= ======================= ============= =====================

In the ECO database, timed the same way, the least setup slack of a group
is at most 14.5 ps below the table's (scan outputs 0 to 14, +279.3 ps), and
the least hold slack at a port is +2.8 ps, at ``reg_wdata[19]``.

The hold slack of the inputs is small, so keep to the minimum of 0. Data
launched by a chip register that is clocked at the block's mean arrival
meets it with the register's own clock-to-output delay.

Scan
----

The block has 16 scan chains, which hold all its 21,286 flops. Chains 0 to
14 shift on ``core_clk`` and chain 15 on ``reg_clk``, and no chain crosses
between them, so the two clocks need no phase relation in shift. Both run at
10 ns (100 MHz) in the shift mode.

===== ============ ===== =============== ================ =========================
Chain Clock        Flops ``scan_in`` at  ``scan_out`` at  Bit at ``scan_out``
                         x (um)          x (um)
===== ============ ===== =============== ================ =========================
0     ``core_clk`` 1,411 105.708         106.860          inverted
1     ``core_clk`` 1,411 108.012         109.116          inverted
2     ``core_clk`` 1,411 110.268         111.420          inverted
3     ``core_clk`` 1,411 112.572         113.724          inverted
4     ``core_clk`` 1,411 114.828         115.980          inverted
5     ``core_clk`` 1,411 117.132         118.284          inverted
6     ``core_clk`` 1,411 119.436         120.588          inverted
7     ``core_clk`` 1,411 125.148         126.300          inverted
8     ``core_clk`` 1,411 127.404         128.556          inverted
9     ``core_clk`` 1,411 129.708         130.860          inverted
10    ``core_clk`` 1,411 132.012         133.116          inverted
11    ``core_clk`` 1,411 134.268         135.420          inverted
12    ``core_clk`` 1,411 136.572         137.724          inverted
13    ``core_clk`` 1,411 138.828         139.980          inverted
14    ``core_clk`` 1,412 141.132         142.284          as shifted in
15    ``reg_clk``  120   103.404         104.556          as shifted in
===== ============ ===== =============== ================ =========================

A bit shifted in at ``scan_in`` reaches ``scan_out`` after as many shift
cycles as the chain has flops. On chains 0 to 13 it arrives inverted,
because the chain passes through an odd number of inverting flop outputs.
The netlist view holds the chains as stitched.

``scan_en`` is active high. While it is 1, every clock gate is open and the
nine SRAMs are disabled. Hold it at 0 in functional operation. Neither mode
times a path from ``scan_en``, so change it only while both clocks are
stopped.

Hand-off views
--------------

``make handoff`` writes the views of each database, under
``build/handoff/frozen/`` and ``build/handoff/eco/``, and for the other
three under ``build/handoff/fast/``, ``compact/`` and ``compact_eco/``. The
ECO's views come from the updated copy of the kit, so its parasitics carry
the raised wire capacitance.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - File
     - Corner
     - Contents
   * - ``psaltery_tte.gds``
     - \-
     - The whole layout, with the nine SRAM macros as empty cells named after
       their masters, because the kit has no layout for them.
   * - ``psaltery_tte.lef``
     - \-
     - The abstract: outline, the 1,311 signal pins, the M9 straps as the
       ``VDD`` and ``VSS`` pins, and M1 to M9 blocked over the whole outline.
   * - ``psaltery_tte.v``
     - \-
     - The routed netlist with the scan chains stitched, without supply pins,
       tap cells and fill.
   * - ``psaltery_tte_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - SS (0.63 V, 100 C), TT (0.7 V, 25 C), FF (0.77 V, 0 C)
     - Timing models of the functional mode, each written with its own corner
       alone loaded. They give setup and hold of each input and
       clock-to-output of each output at the clock pins, so the block's clock
       tree is inside them. They leave out the boundary driver, which the chip
       times itself.
   * - ``psaltery_tte_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - SS, TT, FF
     - Parasitics of the routed wires. The kit has one set of extraction
       rules, so the three files hold the same extraction and are named by
       corner to pair with the timing models.
   * - ``psaltery_tte_func.sdc``, ``psaltery_tte_shift.sdc``
     - every corner
     - The constraints of each mode as the block was signed off with them,
       with every value and port delay resolved, so that each file stands
       alone. Each port delay counts from the clock pin of one register near
       the mean arrival, named by ``-reference_pin``.

The timing models leave out the path exceptions that end at named pins,
the bounds on the reset wires and the register crossing, so an arc there may
be tighter than the block's own timing. The register crossing lies inside
the block, and the resets are asynchronous at the ports, so the chip needs
neither arc. The timing models cover the functional mode only. Time the shift mode, or
the block flat in the chip, with the netlist, the parasitics and the
constraint file of the mode.

Typical-only SRAM views
-----------------------

The SRAM macros (``fakeram_256x128``, ``fakeram_256x64``,
``fakeram7_64x256`` and ``fakeram7_64x21``) are abstract views of the kit,
with timing at 0.7 V and 25 C only. Every corner reads that one view.
Sign-off derates the macros' cell delays by 10%, early and late, where
every other cell gets 5%, and widens their setup and hold times by 10%. Figures that rest on these views are estimates.

- Paths into and out of the macros are estimates at every corner. In the
  frozen block (run r23) the worst setup slack into a macro pin is
  +282.2 ps at SS, into the chip enable of ``u_delay_buffer/u_data3``, and
  the worst hold slack +14.1 ps at FF, into the address of
  ``u_lookup/u_bank0_key``. In the ECO database they are +296.1 ps and
  +9.3 ps, the hold into the write data of ``u_delay_buffer/u_data0``. Each
  macro input needs 50 ps of hold, 55 ps with the derate.
- The port timing does not rest on them. No port path passes through a
  macro. Only ``scan_en`` reaches the macros, at their chip enables, and it
  is constant in each mode. The timing models' arcs hold no macro delay.
- Power and IR drop are estimates. Each macro draws its Liberty power, about
  2.86 mW at 1.0625 GHz and 0.13 mW of leakage, plus the
  specified 6.0, 3.5, 5.0 or 0.5 mW. The macros make 66.7 mW of the
  frozen block's 86.4 mW, and the worst point of each rail lies at a macro.
- The GDS holds no layout for the macros, so the block's DRC and LVS treat
  them as black boxes with their LEF pins. The chip's GDS merge must supply
  them or keep them the same way.

What was run
------------

Release 1.4's release run (run r23) rebuilt the five databases from a clean
checkout with ``make signoff``, byte for byte as the layouts of run r21,
and ran the whole sign-off of each at the release bars. All five passed
it (SIGNOFF PASS) in both modes at SS, TT and FF, the frozen block on the
original kit and the other four on the updated one. The DRC deck ran on 100
of the die's 500 windows, and on 83 of 414 in the two compact outlines. The
same run wrote the views of every database and read them
back with ``make handoff``, which times both modes at each corner on them.
The views have not been timed in a chip. The figures on this page come from
the sign-off reports of run r23, the record runs of run r21 where a table
says so, the project's checks in run r23, the routed layouts, and a trace
of the scan chains through the routed netlists. The port slack and the
reset wire figures were timed on run r21's layouts and parasitics with the
sign-off constraints.

Speed grade 1.2 GHz
-------------------

The 1.2 GHz grade (level ``psaltery_tte_fast``) is the same block with
``core_clk`` at 833 ps, which keeps 400GbE line rate at every packet length,
65 to 74 bytes included. It takes release 1.0's place on the chip with the
same top module, ``psaltery_tte``, and the same ports, clocks and modes. It
is built on the updated kit from synthesis on, so no step uses a banned cell.
``make fast_gds`` runs the flow and then the ECO stages on the flow's final
database. Those stages swap no cell, since the grade holds none that the
update bans. They resize the clock buffers of ``u_delay_buffer/u_data1``,
``u_delay_buffer/u_flags`` and ``u_lookup/u_bank1_rest``, which the final
stage left 31.7 to 32.4 ps ahead of their registers, outside the stages'
window of 33 to 47 ps, and move no clock tap. The grade's figures come from
run r23 unless a sentence names another run.

=============================== =============================== ===================================
Kept from release 1.0           Section                         Held by
=============================== =============================== ===================================
Outline, 245.700 by 196.560 um  Outline and macros              sign-off against release 1.0's ECO
                                                                layout, 0 changes
Pin positions, layers and order Signal pins                     sign-off, 0 changes in each
Supply pins                     Supply pins                     abstract view identical to the ECO's
Power grid                      Grid                            the same grid script
Nine macros and orientations    Outline and macros              the project's macro check
16 scan chains                  Scan                            the scan shift check, same lengths
                                                                and bit polarity
Port outside delays             Port budgets                    the grade's constraints
=============================== =============================== ===================================

Only the period and what follows from it differ. Every crossing and reset
wire is bounded by 833 ps instead of 941 ps. The functional budget of scan
chains 0 to 14 stays at 40% of the period, which is now 333.2 ps instead of
376.4 ps. Both clocks still run at 10 ns in the shift mode, and the
uncertainties are unchanged.

============ ====== =========================== ===========================
Clock        Period Mean arrival, SS / TT / FF  ECO database,
                    (run r23)                   SS / TT / FF (run r23)
============ ====== =========================== ===========================
``core_clk`` 833 ps 224.9 / 173.1 / 145.8 ps    227.3 / 174.9 / 147.1 ps
``reg_clk``  10 ns  88.7 / 66.4 / 55.1 ps       71.7 / 52.4 / 42.4 ps
============ ====== =========================== ===========================

The grade's ``core_clk`` arrives 2.4 ps earlier at SS than the ECO
database's, and its ``reg_clk`` 17.0 ps later. The port budgets count
from these arrivals, so balance the chip's registers that face the ports
against the grade's own figures when it replaces release 1.0. At SS the
insertion delay runs from 212.5 to 237.5 ps and the skew is 25.0 ps
(``make fast_checks`` in run r23), and the port registers lie within
10.3 ps of the mean (sign-off allows 41.65 ps, 5% of 833 ps). The macro
clocks lead their registers by 35.0 to 46.4 ps.

===== ====== ========= ========= ================ ===============
Mode  Corner Setup WNS Hold WNS  Setup, read-back Hold, read-back
===== ====== ========= ========= ================ ===============
func  SS     +72.6 ps  +22.6 ps  +63.7 ps         +22.8 ps
func  TT     +167.4 ps +12.6 ps  +166.1 ps        +12.7 ps
func  FF     +216.8 ps +5.5 ps   +216.2 ps        +5.7 ps
shift SS     +619.4 ps +22.6 ps  +611.5 ps        +22.8 ps
shift TT     +685.1 ps +12.6 ps  +680.0 ps        +12.7 ps
shift FF     +720.6 ps +5.5 ps   +717.5 ps        +5.7 ps
===== ====== ========= ========= ================ ===============

TNS is 0 in every mode and corner. The sign-off columns come from run r23.
The read-back columns are the layout tool's timing of the views that run
r23 wrote, not sign-off figures.

Timed as the table of Port budgets, on run r21's layout, the grade's worst
setup path from an input at SS starts at ``cls_tready`` (+72.6 ps), and it
is also the grade's worst path overall. Its worst output path is
``mac_tready`` (+158.9 ps), from the core reset synchronizer through the
gate that holds it low in a reset. Its least hold slack at a port is
+5.4 ps at FF, at ``reg_wdata[28]``, and the reset wires keep at least
787 ps of their 833 ps bound. The advice on hold in Clocks and Port budgets
applies to the grade unchanged.

================================== =================== ===================
Figure, TT, workload (run r23)     ECO database        1.2 GHz grade
================================== =================== ===================
Power (estimate)                   86.9 mW             97.6 mW
Current, one and two instances     124.2 mA, 248 mA    139.4 mA, 279 mA
Block's drop, VDD                  9.73 mV (1.39%)     11.0 mV (1.57%)
Block's drop, VSS                  8.34 mV (1.19%)     9.94 mV (1.42%)
Left for the chip's grid, VDD      11.3 mV (1.61%)     10.0 mV (1.43%)
Left for the chip's grid, VSS      12.7 mV (1.81%)     11.1 mV (1.58%)
================================== =================== ===================

The grade's power includes 10.3 mW of clock and 75.6 mW in the macros. The
macro powers for IR rise with the clock to 6.8, 4.0, 5.7 and 0.6 mW per
instance, and the Liberty power of each macro to 3.23 mW, so the power and
drop are estimates as in Typical-only SRAM views. The chip's own drop grows
with the block's current, so the resistance of its grid from the bumps to
the block's straps must fall from about 91 to 72 mΩ on VDD and from 102 to
79 mΩ on VSS. Fed every 21.6 um, each strap adds about 1.0 mV on VDD and
0.9 mV on VSS at the grade's current, and that comes out of the chip's
share. VDD drops most at ``u_delay_buffer/u_data1`` (227.8, 171.7), as in
the ECO database, and VSS at the repair buffer ``rebuffer8513`` near the
middle of the die (119.9, 85.1), so give the straps at both places your
densest feed.

``make handoff`` also writes the grade's views under
``build/handoff/fast/``, with the file names and contents of Hand-off views,
and reads them back. The abstract is identical to the ECO's. Each timing
model is written in a session with its own corner alone loaded, and the TT
and FF parasitics are copies of the one extraction, as for release 1.0. In
``psaltery_tte_func.sdc`` the period of ``core_clk`` is 833 ps, and in both
constraint files the crossing bounds are 833 ps. The grade's constraints
take the period from the environment variable ``CORE_PERIOD``, which the
make rules set to 833. If you read ``constraints/func.sdc`` yourself, set
``CORE_PERIOD=833``, or you get 941 ps.

Run r23 passed the grade's whole sign-off on the updated kit (SIGNOFF
PASS), with the same DRC sampling as the frozen block. The project's checks
passed on the same layout (``make fast_checks``): 64,819 cells with no
banned instance, 50.21% utilization, 7.72% SLVT, the clock targets, the
scan shift through all 16 chains, the equivalence proof and the four-state
start-up. The testbench measured a latency of 25 cycles and 1,000 beats per
1,000 cycles. The grade's views have not been timed in a chip.

Compact derivative
------------------

The compact derivative (level ``psaltery_tte_compact``) is the same block
with ``core_clk`` at 941 ps in an outline 17% smaller, for a chip that
places two instances. It has the same top module, ``psaltery_tte``, and the
same ports, clocks, modes and port budgets as release 1.0, and it is built
on the updated kit from synthesis on. ``make compact_gds`` builds it in
``build/compact``, and it closes in its own flow, so no ECO stage follows.
Its figures come from run r23 unless a sentence names another run.

=============================== ======================================= ==================================
Kept from release 1.0           Section                                 Held by
=============================== ======================================= ==================================
Pin edges and pin order         Signal pins                             sign-off against release 1.0's ECO
                                                                        layout, 0 changes
Port budgets and drivers        Port budgets                            the same constraints
Clocks, resets and modes        Clocks, Resets                          the same constraints
16 scan chains on the same pins Scan                                    the scan shift check
Macro arrangement               Outline and macros                      the derivative's macro table
=============================== ======================================= ==================================

Outline and pins
~~~~~~~~~~~~~~~~

The die is 222.966 by 179.010 um (39,913 um², 1.2456 to 1), so the two
instances take 79,826 um² of the chip, 16,764 um² less than release 1.0.
The core lies 1.296 um inside the west and east edges and 1.350 um inside
the north and south edges. The pins keep release 1.0's layers, edges and
order, spread over the shorter edges.

===================== ===== ===== ==== ====================
Port                  Edge  Layer Bits Span (um)
===================== ===== ===== ==== ====================
``mac_tdata[511:0]``  West  M4    512  1.500 to 177.228
``mac_tkeep[63:0]``   West  M4    64   3.948 to 177.516
``mac_tvalid``        West  M4    1    89.052
``mac_tready``        West  M4    1    89.340
``mac_tlast``         West  M4    1    89.676
``mac_tuser``         West  M4    1    89.964
``cls_tdata[511:0]``  East  M4    512  50.220 to 128.508
``cls_tkeep[63:0]``   East  M4    64   51.228 to 128.604
``cls_tvalid``        East  M4    1    87.228
``cls_tready``        East  M4    1    87.372
``cls_tlast``         East  M4    1    87.468
``cls_tuser[31:0]``   East  M4    32   87.612 to 91.596
``reg_clk``           North M5    1    5.628
``reg_rst_n``         North M5    1    6.300
``reg_req``           North M5    1    6.972
``reg_we``            North M5    1    7.596
``reg_addr[15:0]``    North M5    16   8.268 to 18.156
``reg_wdata[31:0]``   North M5    32   18.828 to 39.324
``reg_ack``           North M5    1    39.996
``reg_rdata[31:0]``   North M5    32   40.620 to 61.116
``scan_in[15:0]``     South M5    16   92.076 to 129.756
``scan_out[15:0]``    South M5    16   93.180 to 130.908
``scan_en``           South M5    1    110.364
``core_rst_n``        South M5    1    111.468
``core_clk``          South M5    1    112.620
===================== ===== ===== ==== ====================

The ``cls_`` pins lie 0.128 um apart on average (least 0.096 um), about
2.7 M4 tracks, and the ``mac_`` pins 0.304 um. The supply pins are the M9
straps over their whole length, as in release 1.0: 10 VDD straps with west
edges at 7.696 + 21.6 k um (k = 0 to 9) and 11 VSS straps at
4.496 + 21.6 k um (k = 0 to 10), each 1.6 um wide, from y = 1.341 um to
about 178 um.

Clocks and timing
~~~~~~~~~~~~~~~~~

============ ====== ===================================== ===========================
Clock        Period Mean arrival at registers,            ECO database (run r23),
                    SS / TT / FF (run r23)                SS / TT / FF
============ ====== ===================================== ===========================
``core_clk`` 941 ps 221.4 / 171.0 / 144.9 ps              227.3 / 174.9 / 147.1 ps
``reg_clk``  10 ns  69.1 / 51.2 / 42.3 ps                 71.7 / 52.4 / 42.4 ps
============ ====== ===================================== ===========================

The derivative's ``core_clk`` arrives 5.9 ps earlier at SS than the ECO
database's. The port budgets count from these arrivals, so balance the
chip's registers that face the ports against the derivative's own figures.
At SS the insertion delay runs from 204.8 to 242.4 ps and the skew is
37.5 ps (``make compact_checks`` in run r23), and the port registers lie
within 14.5 ps of the mean (sign-off allows 47.05 ps, 5% of 941 ps).
The macro clocks lead their registers by 33.9 to 43.7 ps.

===== ====== ========= ========= ================ ===============
Mode  Corner Setup WNS Hold WNS  Setup, read-back Hold, read-back
===== ====== ========= ========= ================ ===============
func  SS     +90.3 ps  +21.0 ps  +82.6 ps         +21.5 ps
func  TT     +234.4 ps +11.2 ps  +230.6 ps        +11.2 ps
func  FF     +284.6 ps +4.6 ps   +278.5 ps        +4.5 ps
shift SS     +772.1 ps +21.0 ps  +770.2 ps        +21.5 ps
shift TT     +824.0 ps +11.2 ps  +822.3 ps        +11.2 ps
shift FF     +852.7 ps +4.6 ps   +851.9 ps        +4.5 ps
===== ====== ========= ========= ================ ===============

TNS is 0 in every mode and corner. The sign-off columns come from run r23,
and the read-back columns are the layout tool's timing of the views that
run r23 wrote. The worst hold path at FF lies between two registers of
walker level 4. Timed as the table of Port budgets, on run r21's first
layout of the derivative, before the final stage buffered ``cls_tready``,
the ports keep at least +5.0 ps of hold at FF (``reg_wdata[9]``), and the
worst setup paths at SS are +125.6 ps from ``mac_tvalid`` and +187.5 ps to
``mac_tready``. Keep the chip's hold margin at the ports as Port budgets
says.

Power and IR drop
~~~~~~~~~~~~~~~~~

================================== =================== ===================
Figure, TT, workload (run r23)     ECO database        Derivative
================================== =================== ===================
Power (estimate)                   86.9 mW             87.8 mW
Clock network                      9.2 mW              9.9 mW
Current, one and two instances     124.2 mA, 248 mA    125.5 mA, 251 mA
Power density over the die         1.80 W/mm²          2.20 W/mm²
Block's drop, VDD                  9.73 mV (1.39%)     6.41 mV (0.92%)
Block's drop, VSS                  8.34 mV (1.19%)     6.02 mV (0.86%)
Left for the chip's grid, VDD      11.3 mV (1.61%)     14.6 mV (2.08%)
Left for the chip's grid, VSS      12.7 mV (1.81%)     15.0 mV (2.14%)
================================== =================== ===================

About the same power on 17% less area is 22% more power density. The
derivative's grid has M7 and M8 straps at 10.8 um for each net instead of
21.6 um, so the block's own drop falls below the ECO database's and the
chip's grid keeps a larger share of the 3%. Both rails drop most at the
64x21, ``u_delay_buffer/u_flags`` (137.9, 89.1). The M9 supply pins stay
at 21.6 um, so the chip joins them as before. The power includes 66.7 mW
in the macros, an estimate as in Typical-only SRAM views.

Spare cells
~~~~~~~~~~~

The derivative carries 52 spare groups of 11 cells (572 cells), one at each
point of a 22 um grid over the core that no macro covers, from 11 um inside
the core's south-west corner. The specification lists the cells of a
group. Each instance is named ``spare_<group>_<cell>``, with ``<cell>`` one
of ``nand``, ``nor``, ``inv``, ``aoi``, ``oai``, ``xor``, ``mux``, ``buf``,
``flop``, ``tiehi`` and ``tielo``, and the DEF and netlist of the hand-off
give each one's place. Every gate input is tied to its group's TIEHI or
TIELO cell, and every gate output is open. The spare flop is placed as an
SDFHx2, but the flop is not ``dont_touch``, and the flow's sizing left 47 of
the 52 at SDFHx1 and 5 at SDFHx2 in the final layout (run r21's netlist,
rebuilt byte for byte in run r23). It is clocked by ``core_clk`` from the
tree, with D on the group's TIELO, its scan enable on ``scan_en`` and its
scan input and output in the chain of its strip.

A metal-only fix uses them by changing wires and vias alone:

1. Pick the group nearest the logic to be changed.
2. Cut the gate input's wire to the tie cell and wire the input to the new
   source. Wire the gate's output to the new load, whose old driver is cut.
3. To use the flop, cut its D from the TIELO and wire it to the new data,
   and take its QN where the register is needed. Its clock and scan enable
   already sit on the tree and on ``scan_en``, and its scan input and
   output must stay in the chain so that the chain keeps its length.
4. Route only the changed nets, keep every cell where it stands, and check
   the result against the derivative's release with the sign-off
   command's ``[frozen]`` ``base_layers``.

The gates and ties are marked ``dont_touch``, so that repair and sizing in
the flow left them as placed.

Views
~~~~~

``make handoff`` also writes the derivative's views under
``build/handoff/compact/``, with the file names and contents of Hand-off
views, and reads them back. In run r23 it read 64,611 cells and 1,311 ports
in the netlist, and an abstract of 222.966 by 179.010 um. Each timing model
is written in a session with its own corner alone loaded, from the
functional constraints without ``set_driving_cell``. The read-back finds
599 drivers without parasitics, none with a load. They are outputs left
open, 416 of them the spare gates' outputs.

Sign-off
~~~~~~~~

Run r23 signed the derivative off (SIGNOFF PASS, 30 checks) on the updated
kit, among them timing, IR drop, DRC on 83 of the die's 414 windows, LVS,
equivalence, coverage, mutants and the electrical check, which finds a
buffer next to every port pin. The final stage buffers each port that
repair has left on a logic gate, in the derivative ``cls_tready``. Its project
checks passed (``make compact_checks``), the equivalence proof of the
routed netlist against the RTL among them.

Compact derivative with MISS_TUNNEL
-----------------------------------

The level ``psaltery_tte_compact_eco`` is the compact derivative with the
bit ``CTRL[1]`` ``MISS_TUNNEL``, from release 1.3 on. It takes the
derivative's place on the chip unchanged: the same top module,
``psaltery_tte``, ports, pins, pin order, outline, macro places, clocks,
modes, port budgets, grid and supply pins, held by its sign-off run's
``[frozen]`` against the derivative's layout. Its cells and wires are its
own, laid out by the derivative's flow from the patched RTL with
``make compact_eco_gds`` in ``build/compact_eco``. It carries the
derivative's 572 spare cells, all unused.

What changed
~~~~~~~~~~~~

``CTRL.MISS_TUNNEL`` is 0 after a core reset, so the block starts as the
derivative does, and a register reset keeps it. Software that never writes
it sees no change. With the bit set, a packet that was looked up in the
termination table and is not terminated leaves with ``cls_tuser``
``TUNNEL`` equal to the tunnel type of its key (1 VXLAN, 2 GENEVE, 3
NVGRE), and ``TERMINATED``, ``CONTEXT`` and ``OFFSET`` 0. The bytes, the
counters and the other bits are as in the derivative, and ``cls_tuser[31:1]``
stays constant over a packet. A packet that was not looked up keeps
``TUNNEL`` 0. The classifier can then tell a tunnelled packet with an
unknown VNI from a packet without a tunnel. It must still take
``TERMINATED`` as the sign of a stripped packet, since a ``TUNNEL`` other
than 0 no longer means one. The interface description gives the bit in
Register map, its effect in Classifier stream (east) and the order of a
``CTRL`` write against packets in Where requests meet. The ID register
reads the same on every level. Software that needs to know can write
``CTRL`` with bit 1 set (and ``PARSE_EN`` as it wants it) and read it back:
bit 1 reads 1 only on this level.

Views, slack and power
~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes the level's views under
``build/handoff/compact_eco/`` with the file names and contents of Hand-off
views, and reads them back. Take them together, not mixed with the
derivative's, since the netlists and layouts differ. In run r23 the
read-back found 64,516 cells and 1,311 ports in the netlist and an abstract
of 222.966 by 179.010 um, the same file byte for byte as the derivative's
abstract. It finds 594 drivers without parasitics, none with a load, 416 of
them the spare gates' outputs.

===== ====== ========= ========= ================ ===============
Mode  Corner Setup WNS Hold WNS  Setup, read-back Hold, read-back
===== ====== ========= ========= ================ ===============
func  SS     +87.5 ps  +18.2 ps  +77.6 ps         +18.7 ps
func  TT     +221.3 ps +9.9 ps   +220.7 ps        +10.3 ps
func  FF     +287.7 ps +2.9 ps   +286.3 ps        +3.2 ps
shift SS     +756.7 ps +18.2 ps  +751.7 ps        +18.7 ps
shift TT     +816.2 ps +9.9 ps   +812.5 ps        +10.3 ps
shift FF     +846.4 ps +2.9 ps   +844.6 ps        +3.2 ps
===== ====== ========= ========= ================ ===============

TNS is 0 in every mode and corner. The worst hold path at FF ends at
``u_regs/core_address[15]`` from ``reg_addr[15]``, so keep the chip's hold
margin at the ports as Port budgets says. The worst output path at SS is
``cls_tvalid``, from the core reset synchronizer through the gate that holds
it low in a reset, with +187.4 ps. The sign-off columns come from run r23,
and the read-back columns are the layout tool's timing of the views that
run r23 wrote.

================================== =================== ===================
Figure, TT, workload (run r23)     Derivative          With MISS_TUNNEL
================================== =================== ===================
Power (estimate)                   87.8 mW             86.6 mW
Current, one and two instances     125.5 mA, 251 mA    123.7 mA, 247 mA
Block's drop, VDD                  6.41 mV (0.92%)     8.94 mV (1.28%)
Block's drop, VSS                  6.02 mV (0.86%)     6.24 mV (0.89%)
Left for the chip's grid, VDD      14.6 mV (2.08%)     12.1 mV (1.72%)
Left for the chip's grid, VSS      15.0 mV (2.14%)     14.8 mV (2.11%)
================================== =================== ===================

The power is an estimate, as in Typical-only SRAM views. VDD drops most at
the clock buffer ``macro_clock_tap8041`` (96.3, 91.3) and VSS at
``clkbuf_1_0_0_core_clk`` (96.0, 91.5), beside the termination banks,
and not at the 64x21 as in the derivative. Give the straps there your
densest feed.

Run r23 signed the level off (SIGNOFF PASS) on the updated kit, with the
same DRC sampling as the derivative, and its project checks passed (``make
compact_eco_checks``): no banned instance among 64,507 cells, 4.86% SLVT,
the macros where the derivative's table has them, the clock targets, the
scan shift through all 16 chains, the equivalence proof against the patched
RTL, the four-state start-up and the mutants of the ``MISS_TUNNEL``
change. The level's views have not been timed in a chip.
