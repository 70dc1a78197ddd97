Psaltery-TTE specification
==========================

Psaltery-TTE terminates VXLAN, GENEVE and NVGRE tunnels on the receive path
of one 400GbE port. Two instances sit on each SmartNIC, one per port, between
the MAC and the inner-header classifier. The block finds the outer headers of
every packet with a six-level programmable walker, looks the tunnel up in a
two-choice exact-match table, and on a hit strips everything up to the inner
Ethernet frame and realigns the 512-bit stream. Misses pass unchanged.

The block is flat, in ASAP7, with one functional clock (``core_clk``,
1.0625 GHz) and a register clock (``reg_clk``, 100 MHz). It holds nine SRAM
macros and about 58,500 placed cells (see Cell count). Ports and registers are given in the
interface description; this page describes how the block works, and derives
its floorplan, clocking and power grid.

Data flow
---------

A packet enters on ``mac_`` at one 64-byte beat per cycle. The capture unit
keeps its first ``HEADER_BYTES`` bytes as the header window and sends every
beat to the delay buffer. The window runs through the walker, which finds the
outer IP header and the tunnel, then through the key and hash units into the
lookup, which reads both termination banks. Each packet leaves the lookup
with one decision, which waits in the decision queue. The realigner takes
decisions in order, reads the packet's beats from the delay buffer, removes
the tunnel headers on a hit and drives ``cls_``.

The window path never stalls. Back-pressure from ``cls_tready`` stops only
the realigner, and the decision queue and the delay buffer absorb what is in
flight. ``mac_tready`` falls early enough that neither can overflow.

Units and cycle budget
----------------------

================================ ============================================================== ======
Unit (module)                    Job                                                            Cycles
================================ ============================================================== ======
capture (``tte_capture``)        Input registers, header window, beat flags, ``mac_tready``     2
walker (``tte_walker``, six      Parse program, one level every two cycles                      12
``tte_walker_level``)
parse tables                     Profiles, level entries and ``CTRL``                           \-
(``tte_parse_tables``)
key (``tte_key``)                Key extraction from the window                                 2
hash (``tte_hash``)              Two bank hashes                                                1
lookup (``tte_lookup``)          Bank reads, compare, bank select, table access and clear       3
decision queue (in               One decision per packet, 32 entries                            1
``tte_realign``)
realigner (``tte_realign``)      Beat select, byte shift, output registers                      3
delay buffer                     Beat FIFO in SRAM with a flop prefetch                         in parallel
(``tte_delay_buffer``)
registers (``tte_regs``,         Register block and the crossing to the core                    \-
``tte_reg_cdc``)
================================ ============================================================== ======

Latency is counted from the cycle in which beat 0 of a packet completes its
handshake on ``mac_`` to the cycle in which the first beat of the same packet
completes its handshake on ``cls_``, with ``cls_tready`` held high and the
beats of the packet arriving back to back. The stages load
2 + 12 + 2 + 1 + 3 + 1 + 3 = 24 registers. The window of a packet of two
or more beats waits one cycle for beat 1, so its first output beat completes
its handshake in cycle 25, and that of a one-beat packet in cycle 24. These
figures hold for a packet that follows a gap in the input, of at least two
cycles before a one-beat packet. Any other packet takes at most 26 cycles.
The limit is 27 cycles.

Throughput is one beat per cycle in and out for any mix of packet lengths,
which is 400GbE line rate for 64-byte packets and for 75 bytes and longer. A
miss leaves with as many beats as it came with, and a hit with as many or
fewer.

Header window
-------------

The window holds packet bytes 0 to ``HEADER_BYTES`` - 1. ``HEADER_BYTES`` is
a parameter of ``psaltery_tte`` from 80 to 128 in steps of 8. The window is
formed when beat 1 arrives, or at once for a one-beat packet, so there is one
window per packet, in packet order. With it travel:

- the valid byte count, the smaller of the packet length and ``HEADER_BYTES``;
- the packet length, exact up to 128 bytes and 255 for any longer packet,
  which is known when beat 1 arrives because a packet of three or more beats
  is longer than 128 bytes.

Walker
------

The walker has six levels. Each level holds the walk's state (active, header
type, header offset) and its records (outer IP offset and version, tunnel
type, tunnel offset and inner offset). A packet enters level 0 active only if
``CTRL.PARSE_EN`` is 1, with type 0 at offset 0 and no records.

At each level, with type ``t`` at offset ``o``, and ``P`` = ``PROFILE[t]``:

1. The next-header field is the 16 bits at ``o + P.NEXT_FIELD`` and the
   length field the byte at ``o + P.LENGTH_FIELD``. Both lie inside the
   window when all their bytes are below the valid byte count.
2. An entry of the level matches when it is valid,
   ``((t ^ TYPE) & TYPE_MASK) == 0`` and ``((field ^ VALUE) & MASK) == 0``.
   The lowest-numbered matching entry wins. The level hits when it is active,
   both fields lie inside the window and some entry matches.
3. The header length is ``P.LENGTH_BASE + ((length field & P.LENGTH_MASK) <<
   P.LENGTH_SCALE)`` and the next offset ``o`` + header length, held at 255
   if it is larger.
4. If the level is active and ``P.KIND`` is IPv4 or IPv6 and no IP header has
   been recorded, ``o`` and the version are recorded as the outer IP header.
5. If the level hits, ``P.KIND`` is VXLAN, GENEVE or NVGRE, the winning
   entry's ``NEXT_TYPE`` has kind inner, and an outer IP header is recorded,
   the tunnel is recorded: its type (``KIND`` - 2), ``o`` as the tunnel offset
   and the next offset as the inner offset. The walk then ends.
6. If the level hits otherwise, the next level gets type ``NEXT_TYPE`` at the
   next offset. If it does not hit, the walk ends.

A tunnel therefore counts only when the tunnel header's own next-header test
matches into the inner type, so a GRE packet of another protocol to a
terminated address is a miss. A field that lies past the window's valid bytes
never matches, whatever the entry's mask.

Parse program
-------------

The program below covers every stated stack: Ethernet, zero to two VLAN tags
(0x8100 or 0x88A8 outer, 0x8100 inner), IPv4 (with options) or IPv6, then
UDP to VXLAN (port 4789) or GENEVE (port 6081, with options), or GRE to
NVGRE. NVGRE is GRE with the key present and no checksum or sequence number,
version 0 and protocol 0x6558. The GRE flags are tested at one level and the
protocol at the next, so GRE takes two levels with a zero-length first step.

==== ========= ========== ============ =========== ============ =========== ======
Type Name      NEXT_FIELD LENGTH_FIELD LENGTH_MASK LENGTH_SCALE LENGTH_BASE KIND
==== ========= ========== ============ =========== ============ =========== ======
0    Ethernet  12         0            0x00        0            14          plain
1    VLAN      2          0            0x00        0            4           plain
2    IPv4      9          0            0x0F        2            0           IPv4
3    IPv6      6          0            0x00        0            40          IPv6
4    UDP       2          0            0x00        0            8           plain
5    GRE       0          0            0x00        0            0           plain
6    VXLAN     0          0            0x00        0            8           VXLAN
10   GENEVE    2          0            0x3F        2            8           GENEVE
11   NVGRE     2          0            0x00        0            8           NVGRE
15   inner     0          0            0x00        0            0           inner
==== ========= ========== ============ =========== ============ =========== ======

Types 2 and 3 differ in bit 0, as do 10 and 11, so one entry with
``TYPE_MASK`` = 0xE serves both. IPv4's protocol and IPv6's next header are
the high byte of their 16-bit field, so those entries use ``MASK`` = 0xFF00.

=============== ========= ========== ======== ========= ===================================
Rule            TYPE      TYPE_MASK  VALUE    MASK      NEXT_TYPE, levels
=============== ========= ========== ======== ========= ===================================
Ether to VLAN   0         0xF        0x8100   0xFFFF    1, level 0
Ether to QinQ   0         0xF        0x88A8   0xFFFF    1, level 0
Ether to IPv4   0 or 1    0xE        0x0800   0xFFFF    2, levels 0 to 2
Ether to IPv6   0 or 1    0xE        0x86DD   0xFFFF    3, levels 0 to 2
VLAN to VLAN    1         0xF        0x8100   0xFFFF    1, level 1
IP to UDP       2 or 3    0xE        0x1100   0xFF00    4, levels 1 to 3
IP to GRE       2 or 3    0xE        0x2F00   0xFF00    5, levels 1 to 3
UDP to VXLAN    4         0xF        0x12B5   0xFFFF    6, levels 2 to 4
UDP to GENEVE   4         0xF        0x17C1   0xFFFF    10, levels 2 to 4
GRE to NVGRE    5         0xF        0x2000   0xF007    11, levels 2 to 4
VXLAN to inner  6         0xF        0x0800   0x0800    15, levels 3 to 5
GENEVE, NVGRE   10 or 11  0xE        0x6558   0xFFFF    15, levels 3 to 5
to inner
=============== ========= ========== ======== ========= ===================================

Per level this takes 4, 5, 7, 7, 5 and 2 entries in the order of the table,
so each level has at least one entry free. The deepest stack (two tags, IPv6,
UDP, GENEVE) has its last key byte, the VNI's, at byte 76, so every stated
stack fits the smallest window of 80 bytes.

Two bounds limit the options that a stack can carry and still be terminated.
The tunnel's VNI must end inside the window (tunnel offset + 7 at most
``HEADER_BYTES``), and the inner offset must be at most 128, the strip reach.
Options of any length are parsed, but a packet past either bound is a miss.
The VNI comes before the GENEVE options, so only IPv4 options and VLAN tags
move it. The table gives the largest options that are terminated with
``T`` VLAN tags (0 to 2) at the smallest window of 80 bytes. Options come in
4-byte units.

=============================== ===================== ============================================
Stack                           Inner offset          Largest terminated options, 80-byte window
=============================== ===================== ============================================
IPv4, UDP, VXLAN                50 + 4T + IPv4 opts   IPv4 options 28 - 4T bytes
IPv6, UDP, VXLAN                70 + 4T               no options exist
IPv4, UDP, GENEVE               50 + 4T + both        IPv4 options 28 - 4T, GENEVE options up to
                                                      76 - 4T - IPv4 options
IPv6, UDP, GENEVE               70 + 4T + GENEVE opts GENEVE options 56 - 4T bytes
IPv4, GRE, NVGRE                42 + 4T + IPv4 opts   IPv4 options 36 - 4T bytes
IPv6, GRE, NVGRE                70 + 4T               no options exist
=============================== ===================== ============================================

Each 8 bytes of window above 80 allow 8 more bytes of IPv4 options, up to
the 40 bytes that IPv4 can carry. The GENEVE limits do not depend on the
window.

Key and hashes
--------------

The key stage builds the 156-bit key of the interface description from the
recorded offsets: the destination address at IP offset + 16 (IPv4, 4 bytes)
or + 24 (IPv6, 16 bytes), and the VNI at tunnel offset + 4 (3 bytes). A
packet is looked up only when the walker recorded a tunnel and these bytes
lie inside the window's valid bytes.

Each bank's hash is an 8-bit CRC of the key, shifted in from bit 155 down to
bit 0, with no final inversion:

.. code-block:: text

   hash = 0
   for i = 155 downto 0:
       feedback = bit 7 of hash xor key[i]
       hash = (hash << 1) & 0xFF
       if feedback: hash = hash xor POLY

Bank 0 uses ``POLY`` = 0x07 and bank 1 ``POLY`` = 0x2F. The entry for a
key is placed at index ``hash`` of the chosen bank.

Lookup and decision
-------------------

A packet that is looked up reads index ``hash0`` of bank 0 and ``hash1`` of
bank 1 in the same cycle. An entry hits when its ``VALID`` bit is set and its
``KEY`` equals the packet's key; bank 0 wins a double hit. A packet that is not
looked up takes no SRAM cycle.

A hit terminates the packet only if its inner offset is at most 128 and
below the packet length. Otherwise it passes as a miss and ``OUT_OF_REACH``
counts it. The decision holds the terminated flag, tunnel type, context ID and
inner offset, and enters the decision queue in packet order.

A table access from the register port uses a cycle in which no lookup reads
the SRAMs. A write writes both SRAMs of the bank; a read reads both. After
``core_rst_n`` the lookup writes zeros to every entry of both banks, one
index per cycle for 256 cycles, before ``mac_tready`` can rise. Every entry
then reads 0 and is invalid.

Delay buffer
------------

Every accepted beat goes into the delay buffer with its flags: first, last,
error, and the byte count (1 to 64). The buffer is a FIFO of 64 two-beat
words in four 64x256 SRAMs, with the flags of both beats and a half-word bit
in the 64x21. The SRAMs are single-port, and a write takes the cycle over a
read.

A beat that arrives alone waits in a staging register and is written with
the next beat as a full word, the staged beat in the lower half. A lone beat
is written by itself as a half word only when the memory holds no other
word, because the reader would otherwise wait for it. A half word costs a
whole read for one beat, so a buffer full of half words would drain at half
a beat per cycle, and short packets arriving under back-pressure would keep
it there.

Writes never fall in consecutive cycles, so at full rate every other cycle
is free for a read. Reads may follow each other, so the reader catches up
after a pause in the input. Each read moves one word into a five-entry flop
prefetch that feeds the realigner, and a second read in a row is made only
while the prefetch holds at most three beats.

The bar of three beats comes from the realigner. Its first slot of a packet
stripped in beat 1 reads beats 1 and 2 while it pops beat 0, so it waits
until the prefetch holds three beats. After back-pressure the buffer keeps a
backlog, and at full input rate its reads only match the realigner's pops.
Every cycle that the input leaves free must then go to a read, or a packet
of three or more beats stripped in beat 1 loses one slot, and the input
never gets ahead of the backlog (889 accepted beats per 1000 cycles with
200-byte packets at a bar of two beats).

Realigner
---------

The realigner takes one decision at a time from the queue and reads the
packet's beats from the prefetch. On a miss it passes every beat unchanged.
On a hit with inner offset ``s`` it drops beats 0 to ``s/64`` - 1 whole, and
shifts the rest down by ``s mod 64`` bytes, so output beat ``k`` holds packet
bytes ``s + 64k`` to ``s + 64k + 63``. It reaches 128 bytes (beats 0 to 2)
whatever ``HEADER_BYTES`` is. It finds the end of every packet from the beat
flags, and computes ``cls_tkeep`` of the last beat from the remaining byte
count. The first output beat of a packet is on ``cls_`` three cycles after
its decision enters the realigner, whatever the strip length.

Back-pressure
-------------

``mac_tready`` comes from a register, through a gate that holds it low while
the core reset acts. It falls when the packets whose first beat has
been accepted and whose decision has not yet been taken from the decision
queue, plus two, would exceed 32, or when the delay
buffer could overflow, and while the core is in reset or clearing the table.
At full rate with ``cls_tready`` high about 20 packets are in flight between
capture and the queue, so it never falls then. Under back-pressure nothing
is lost, duplicated or reordered.

Resets
------

A core reset alone clears the core domain, every ``PROFILE`` word and the
``VALID`` bit of every level entry, ``CTRL``, the counters and, by the sweep,
the termination table. It drops the packets in
flight. ``mac_tready`` and ``cls_tvalid`` are low during it, and a packet that
was leaving on ``cls_`` is cut without ``cls_tlast``. After the table clear the
capture accepts and discards beats up to and including the first
``mac_tlast``, because the MAC cannot withdraw the rest of a packet that it
had started.

A register reset alone resets the register block and the core half of the
crossing, and leaves traffic running with the tables as they are.

Only control and valid registers and the profiles are reset, synchronously,
from a two-stage reset synchronizer in each domain, because ASAP7's scan
flops have no asynchronous reset.

Register crossing
-----------------

The register block answers ``ID``, ``STATUS`` and ``SCRATCH`` itself and
carries every other access to the core half by a four-phase handshake: a
request level synchronized into ``core_clk`` by two stages, with address,
write flag and data held stable, and an acknowledge level synchronized back
into ``reg_clk``, with read data captured once, in the cycle in which the
core half completes the access, and held until the synchronized request
falls. Only the core half acknowledges a core
access, and it holds the access while the core is in reset or clearing the
table. It drops an access that it has not yet run when its synchronized
request falls, and acknowledges only while the request is high. The register
side starts a new request only once it sees the acknowledge low. The core
half's handshake registers are reset by ``reg_rst_n`` synchronized to
``core_clk``, not by ``core_rst_n``, so an access completed just before a core
reset is not run twice.

Each crossing path and each asynchronous input is bounded by a
``set_max_delay`` of one ``core_clk`` period (0.941 ns).

Scan and clock gating
---------------------

Every valid-qualified stage has a clock gate (``tte_clock_gate``, an ICG cell)
on its data registers, with ``scan_en`` on the test enable. In functional
mode a stage's data registers are clocked only in a cycle in which the stage
takes a valid entry. For a walker level this is the cycle in which a header
window moves from its extract stage to its result stage. The flow replaces
every flip-flop with a scan flip-flop after the floorplan and stitches 16
chains by location after global placement: chains 0 to 14 on ``core_clk``
and chain 15 on ``reg_clk``, so no chain needs a lockup latch, and no chain
ends on a synchronizer's first stage. Once the clock tree is built, each
chain is restitched leaf by leaf of the tree, keeping its registers, its
ports and its last register, because a shift hop between two leaves needs
hold buffers against the clock derates on their separate paths. In shift mode the SRAM enables are held
off.

Memories
--------

============================= ======================= =========
Use                           Macro                   Instances
============================= ======================= =========
Termination banks, key bits   ``fakeram_256x128``     2
[127:0]
Termination banks, entry bits ``fakeram_256x64``      2
[191:128]
Delay buffer data             ``fakeram7_64x256``     4
Delay buffer flags            ``fakeram7_64x21``      1
============================= ======================= =========

Each macro sits behind a wrapper (``tte_sram_256x128``, ``tte_sram_256x64``,
``tte_sram_64x256``, ``tte_sram_64x21``). The kit's simulation models are
empty or OR each write into the old word, so the project supplies its own
behavioral models. Macro timing rests on typical-only views, so every figure
that involves a macro is an estimate.

Floorplan
---------

The block is a rectangle 1.25 times as wide as it is high, and data flows
through it from west to east. The MAC stream enters on the west edge into the
capture registers. The walker fills the center and the south, with its levels
in order from west to east, followed by the key and hash units. The
termination banks stand in the north-center with the lookup between them. The
delay buffer holds the north-east and south-east corners, and the realigner
sits between its two halves, next to the ``cls_`` pins in the middle of the
east edge. The register block sits in the north-west, below the ``reg_``
pins.

Outline
~~~~~~~

You size the core from the standard-cell area of the synthesized netlist and
the area of the nine macros. Count the scan flops and the tap cells, and leave
out the clock tree, which comes later. The core is then:

.. code-block:: text

   A_core = (A_cells + A_macros) / 0.48
   H_core = sqrt(A_core / 1.25), in whole rows of 0.27 um
   W_core = 1.25 * H_core, in whole sites of 0.054 um
   die    = core with 24 sites (1.296 um) added on the west and east
            and 5 rows (1.35 um) on the north and south

The margin keeps the core on both grids and holds the pins. ``A_cells`` comes
from the placed netlist at ``HEADER_BYTES`` = 80 (run r02): scan flops,
logic, port and repair buffers, clock gates and taps.

================================= ====================================
Quantity                          Value
================================= ====================================
``A_cells`` (run r02)             12,103 um²
``A_macros``                      10,499.6 um²
``A_core``                        47,090 um²
``H_core``                        193.86 um (718 rows)
``W_core``                        243.108 um (4,502 sites)
Core area and utilization         47,129 um², 48.0%
Die                               245.700 by 196.560 um, 1.25 to 1
================================= ====================================

The standard cells take 24% of the core, so one point of utilization is about
4% of their area. The CI floorplan check accepts 46% to 50% on the placed
design, which leaves room for the buffers that placement adds and for RTL
changes up to 8% of the cell area. A larger change means that the outline no
longer fits the netlist, and you recompute it. The same check holds the core
to an aspect ratio within 1% of 1.25, since rounding to rows and sites moves
it by less than 0.1%.

Cell count
~~~~~~~~~~

The requirements estimate about 50,000 placed cells. At ``HEADER_BYTES`` =
80, the smallest accepted window, the block synthesizes to 52,849 cells,
21,286 of them registers. The registers become scan flops in place, one for
one, after the floorplan. Placement adds the port and repair buffers, and the
clock tree stage the tree, the copies of the clock gates and most of the hold
buffers. The tap cells stand in every row from the floorplan on and are
counted apart, as are the fill and decap cells of the final layout.

============================ =========== ======== ========
Cells (run r07)              Synthesized Placed   Final
============================ =========== ======== ========
Registers and scan flops     21,286      21,286   21,286
Clock gates and their copies 231         231      1,681
Logic                        31,332      31,205   31,178
Port buffers                 \-          1,190    1,117
Repair buffers               \-          4,610    4,718
Clock tree buffers           \-          \-       671
Hold buffers                 \-          \-       2,637
Total without taps           52,849      58,522   63,288
Tap cells                    \-          6,267    6,267
============================ =========== ======== ========

The placed count is 17% over the estimate and the final count 27%. The
registers alone are 21,286, because the header window of 640 bits is held
at every walker stage. ``make cell_census`` gives the placed and final
columns, sorting each instance by its master and by the name that the step
which added it gives. The synthesized column is the synthesis report's, with
logic as the rest.

Macros
~~~~~~

Every macro has its pins on its west edge, on M4. From the bottom up they are
the read data, the write data, the address, the write enable, the chip enable
and the clock. M4 runs horizontally, so a macro may be mirrored or turned by
180 degrees (R0, MY, MX or R180, all allowed by the LEF's X and Y symmetry),
but never turned by 90 degrees, which would stand its pins across the M4
tracks. Each orientation below puts the pins on the side that faces the logic
they serve, and the read pins at the mouth of their channel.

============================ ================ ======= ============= ======================
Wrapper                      Macro            Orient. Lower left    Pins face
============================ ================ ======= ============= ======================
``u_lookup/u_bank0_key``     fakeram_256x128  MY      W-155.94,     east, lookup channel
                                                      H-84.0
``u_lookup/u_bank0_rest``    fakeram_256x64   MY      W-155.94,     east, lookup channel
                                                      below the key
``u_lookup/u_bank1_key``     fakeram_256x128  R0      W-123.22,     west, lookup channel
                                                      H-84.0
``u_lookup/u_bank1_rest``    fakeram_256x64   R0      W-123.22,     west, lookup channel
                                                      below the key
``u_delay_buffer/u_data0``   fakeram7_64x256  MY      W-86.5,       east, read pins south
                                                      H-46.8
``u_delay_buffer/u_data1``   fakeram7_64x256  R0      W-33.25,      west, read pins south
                                                      H-46.8
``u_delay_buffer/u_data2``   fakeram7_64x256  R180    W-86.5, 0     east, read pins north
``u_delay_buffer/u_data3``   fakeram7_64x256  MX      W-33.25, 0    west, read pins north
``u_delay_buffer/u_flags``   fakeram7_64x21   MY      W-86.5,       east, realigner
                                                      H/2-5.6
============================ ================ ======= ============= ======================

Positions are in core coordinates, with ``W`` and ``H`` the core's width and
height (233.928 and 187.11 um in the plan), and the macro inside each wrapper
is its ``u_macro``. Each lower-left corner is then moved down and to the west
onto the site and row grid, and by less than 0.048 um onto the M4 tracks, so
that the macro's pins lie on them. No gap below changes by more than a site or
a row.

=================== ============ =========== =========
Macro               Size (um)    Instances   Area (um²)
=================== ============ =========== =========
fakeram_256x128     16.72 x 84.0 2           2,808.96
fakeram_256x64      16.72 x 42.0 2           1,404.48
fakeram7_64x256     33.25 x 46.8 4           6,224.40
fakeram7_64x21      5.51 x 11.2  1           61.71
Total                            9           10,499.55
=================== ============ =========== =========

Rows beside the macros
~~~~~~~~~~~~~~~~~~~~~~

The macro heights are not whole rows of 0.27 um, so a group cannot be flush
with the core edge and end on a row line at the same time. Each macro's lower
edge is put on a row line, and the rest of its last row is left as a strip
narrower than one row above it. For the north groups the strip lies at the
core edge, or between the two macros of a bank. For the south-east pair and
the 64x21 it lies in the partial row above them. No whole row fits in a strip,
and the blockage round each macro covers it, so no cell lands there.

=================== ========== ======= ===================
Macro               Height     Rows    Strip above it
=================== ========== ======= ===================
fakeram_256x128     84.0 um    311.11  0.24 um
fakeram_256x64      42.0 um    155.56  0.12 um
fakeram7_64x256     46.8 um    173.33  0.18 um
fakeram7_64x21      11.2 um    41.48   0.14 um
=================== ========== ======= ===================

Channels and keep-outs
~~~~~~~~~~~~~~~~~~~~~~

Every macro carries a hard placement blockage 1 um wide round it, clipped to
the core, and the rows are cut along it. A gap between two macros, or between
a macro and the core edge, must be at least 14 um wide or be covered by a hard
placement blockage, because shorter rows beside a macro can be left without
taps. A strip under one row needs neither. The banks' east edge stays at least
14 um west of the north-east pair. In the arrangement above every other gap is
wide enough, so the blockages round the macros are the only ones. If you move
a macro so that a gap falls between one row and 14 um, block that gap.

====================================== ============
Gap                                    Width
====================================== ============
Lookup channel, bank 0 to bank 1       16.0 um
Each delay buffer channel              20.0 um
Bank 1 to the north-east pair          20.0 um
64x21 to bank 1                        20.0 um
64x21 to the buffer pairs              about 41 um
Banks to the south edge of the core    about 61 um
Bank 0 to the west edge of the core    about 78 um
====================================== ============

Each channel opens toward the logic that it serves. The lookup channel holds
the lookup's key, compare and select registers and opens south onto the key
and hash units. The buffer channels open onto the middle of the east side,
where their read pins lie. Their width comes from the vertical tracks that the
mouth must pass (M3 every 0.036 um, M5 every 0.048 um and M7 every 0.064 um,
about 64 tracks per um before the power straps).

================ ====== ====== ======================================= =====
Channel mouth    Width  Tracks Nets through it                         Share
================ ====== ====== ======================================= =====
Lookup           16 um  1,027  about 580 (key, indexes, write data,    56%
                               read data for table reads, results)
Each buffer pair 20 um  1,283  520 (512 read data, address, enables)   41%
================ ====== ====== ======================================= =====

The 512 write data bits of each buffer pair do not need the mouth. They can
cross the west macro of the pair on M5 to M7, which are free above the
macros, and drop into the channel from above.

Pins
~~~~

The pins lie on the die edge, on M4 on the west and east edges and on M5 on the
north and south edges. Keep neighbouring pins at least two tracks apart, which
is 0.096 um on both layers.

=========== ========================================= ===== ================== ====== =========
Edge        Ports                                     Pins  Span               Tracks Mean pitch
=========== ========================================= ===== ================== ====== =========
West        ``mac_*``                                 580   whole edge,        3,898  0.323 um
                                                            187.1 um
East        ``cls_*``                                 611   between the buffer 1,944  0.153 um
                                                            pairs, 93.3 um
North       ``reg_*``, ``reg_clk``, ``reg_rst_n``     85    west of the banks, 1,458  0.82 um
                                                            about 70 um
South       ``core_clk``, ``core_rst_n``, ``scan_*``  35    center, 40 um      833    1.14 um
=========== ========================================= ===== ================== ====== =========

The east edge is the crowded one. At the two-track minimum its 611 pins need
58.7 um of the 93.3 um between the buffer pairs, so they fit on M4 alone. The
CI floorplan check holds every port to its edge, the ``cls_`` pins to the span
between the buffer pairs and the ``reg_`` pins to the part of the north edge
west of the banks.

Power grid
----------

The grid runs from the M1 and M2 rails to a mesh on M8 and M9 that carries
power only. The block's supply pins are the M9 straps over their whole length,
so that the chip's grid can join them anywhere above the block.

======== ========== ======== ============= ============================================
Layer    Direction  Width    Pitch per net Use
======== ========== ======== ============= ============================================
M1, M2   horizontal 0.018 um 0.54 um       rails along the rows
M5       vertical   0.12 um  5.4 um        straps
M6       horizontal 0.288 um 5.4 um        straps
M7       vertical   0.544 um 21.6 um       straps that share the layer with signals
M8       horizontal 1.6 um   21.6 um       mesh, power only, one pair across the 64x21
M9       vertical   1.6 um   21.6 um       mesh, power only, block supply pins
======== ========== ======== ============= ============================================

Over each macro, extra M5 straps cross its M4 supply pins and land on them
with vias, every 2.16 um for each net. The 64x21 has a denser grid of its own,
described below. The straps take about 5% of the M5 tracks, 11% of the M6
tracks and 5% of the M7 tracks. M7 keeps a wide pitch because signals cross
the macros on it. M8 and M9 carry nothing else, so they cost no signal tracks.
The M8 straps are placed from the position of the 64x21, so that one pair of
them crosses the middle of that macro.

The macro powers are the specification's figures for static IR drop, taken at
the typical supply of 0.7 V. The sign-off analysis adds each macro's Liberty
power to them. The fakeram views charge 1.345 pJ at each clock edge whatever
the macro's size, which is 2.86 mW at 1.0625 GHz, and 0.13 mW of leakage.
These views are abstract, so the analysed powers are estimates.

=================== ========= ========= ========= ======= ============= =========
Macro               Specified Liberty   Analysed  Current Density       Instances
=================== ========= ========= ========= ======= ============= =========
fakeram_256x128     6.0 mW    3.0 mW    9.0 mW    12.8 mA 6.4 µW/um²    2
fakeram_256x64      3.5 mW    3.0 mW    6.5 mW    9.3 mA  9.2 µW/um²    2
fakeram7_64x256     5.0 mW    3.1 mW    8.1 mW    11.5 mA 5.2 µW/um²    4
fakeram7_64x21      0.5 mW    3.0 mW    3.5 mW    5.0 mA  56.6 µW/um²   1
Total               39.5 mW   27.2 mW   66.7 mW   95.3 mA               9
=================== ========= ========= ========= ======= ============= =========

The logic is taken as 60 mW until the first power run. Its largest part is
the clock pins of about 21,000 flops (the window's 640 bits through twelve
walker stages are 7,680 of them), which draw about 0.8 fJ a cycle each, or
18 mW at 1.0625 GHz. The 60 mW allows about twice that again for the clock
tree, the data and leakage. Spread over the 33,270 um² of the core outside the
macros, this is 2.6 µA/um². The estimate below doubles it to 5.2 µA/um² for
the densest regions, and takes the 256x64 at its specified 7.1 µA/um².

Each layer is treated as straps fed at the crossings with the layer above,
with the load spread evenly, so that the drop along one strap is
``J * band * r * L² / 8``. Here ``J`` is the current density, ``band`` the
width that one strap serves, ``r`` its resistance per um (sheet resistances
from the kit's extraction rules, 0.34 to 0.56 ohm per square) and ``L`` the
pitch of the straps that feed it. Each via array has as many cuts as the grid
generator places, each at the resistance of a minimum cut, which overstates
the wide M5 to M6 cuts.

====================== ================== ==================
Level                  Standard cells     Over a 256x64
====================== ================== ==================
M1 and M2 rails        0.15 mV            \-
Vias M2 to M5          0.30 mV            \-
M5 straps              0.39 mV            0.53 mV
Vias M5 to M6          0.89 mV            1.22 mV
M6 straps              2.14 mV            2.96 mV
Vias M6 to M7          0.18 mV            0.24 mV
M7 straps              4.76 mV            6.60 mV
Vias M7 to M8          0.14 mV            0.18 mV
M8 straps              1.36 mV            1.92 mV
Vias M8 to M9          0.08 mV            0.12 mV
Total                  10.4 mV (1.48%)    13.8 mV (1.97%)
====================== ================== ==================

Each rail therefore drops about 1.5% from the M9 pins in the standard cells
and 2% over the 256x64, against the limit of 3% per rail (21 mV at 0.7 V,
18.9 mV at 0.63 V). The rest of the limit is left to the chip's grid between
its bumps and these pins, because the drops of the two levels add. The M7 and
M8 rows take most of it, since M8 and M9 are fed only every 21.6 um.

The 64x21 draws 5.0 mA in the sign-off analysis, on 62 um², which is six
times the density of any other macro. With the common macro grid it had two
M5 straps of VDD and three of VSS, each joined to M6 only where the two core
M6 straps of that net cross it. No M7 strap crossed it, so all of its current
ran along M6 from M7 straps 3.5 to 16 um away and rose through four M5 to M6
via arrays of two cuts on VDD, six on VSS. On VDD those cuts alone cost
7.4 mV. The macro read 18.6 mV on VDD and 19.0 mV on VSS, where the cells
beside it read 6.6 and 7.7 mV.

Its own grid therefore has M5 straps every 1.08 um, five of each net, and an
M7 pair over the macro that joins the two core M6 straps of each net to the M8
pair above. The current now rises from the M9 strap over the macro through M8
and M7 straight to the M6 straps over its M5 straps, and down through ten M5
to M6 via arrays of each net.

The sign-off run measures the drop with the power of the workload, and its
figures replace the estimate. For the frozen block the release run r23 gives
these, with the macros at 66.7 mW as analysed.

====== ================ ===============================================
Rail   Drop (run r23)   Worst point
====== ================ ===============================================
VDD    9.7 mV (1.39%)   ``u_delay_buffer/u_data1`` (64x256)
VSS    8.3 mV (1.19%)   ``u_delay_buffer/u_flags`` (64x21)
====== ================ ===============================================

Run r05, with the common macro grid over the 64x21, dropped 18.6 mV (2.65%)
on VDD and 19.0 mV (2.72%) on VSS, both at that macro. With its own grid the
64x21 drops 5.7 mV on VDD and 8.3 mV on VSS.

The kit update raises the logic's power and leaves the macros' as they are.
An estimate from the trial layout that first carried this grid (the freeze
with run r05's clock tree, built at 4 threads, 81.0 mW, VDD 1.38% and VSS
1.32%) gives its effect. Swapping the 10,004 banned cells of that layout for the next larger drive,
and the SLVT XOR, XNOR and full adders for LVT, adds 0.28 mW of internal
power, input-pin load and leakage. Raising the wire capacitance by 10% on M1
to M3 and 6% on M4 to M7 adds 0.23 mW of switching power. Together they raise
the logic from 14.3 to 14.8 mW (3.5%) and the block from 81.0 to 81.5 mW.
Static drop scales with current, so only the logic's share of each drop
grows. With each instance's power after the swap on this grid, the estimate
is 9.7 mV (1.38%) on VDD and 9.4 mV (1.34%) on VSS. Even if the whole drop
scaled with the logic, it would stay at 10.0 mV (1.43%). These ECO figures
are estimates from the frozen layout, its activity and its extraction, since
the ECO's own run replaces them.

Clock plan
----------

``core_clk`` enters on the south edge and drives one tree for the whole
block. The tree is built over the register clock pins and the clock gates, and
the nine macro clock pins join it afterwards. ``reg_clk`` enters on the north
edge and has its own small tree over the register block and the register half
of the crossing. The two clocks are asynchronous, so their trees are not
balanced against each other. In scan shift both run at 10 ns.

Each clock gate is placed next to the registers that it drives. A gate's
enable is checked at the gate's clock pin, which is earlier in the tree than
its registers. A gate near the root would take most of the insertion delay out
of its enable path, which starts at a register at the leaves. Next to its
registers it takes only the last stage or two.

The macro clock pins are disconnected before the tree is built, so that the
tree builder does not give them a separate macro tree, which clocks them about
150 ps ahead of the registers. After the tree is built, each macro clock pin is
joined to a tree net whose arrival is 30 to 50 ps before the mean arrival at
the registers beside that macro. Every macro input needs 50 ps of hold (55 ps
with the derate for typical-only views), and an LVT scan flop gives only about
37 ps of clock-to-output at FF. With the macro clocked at least 30 ps early,
each input path has 67 ps before any wire delay, so no hold buffers are needed
at the macro inputs. The read paths gain the same 30 to 50 ps, which the
156-bit key compare after the bank read uses. The paths into the macros lose
it, and they start at registers placed beside the macros, so they have room.
The bound of 50 ps keeps that loss small, where a separate macro tree would
take 150 ps from them.

================================ ================= ============
Target (SS, propagated clocks)   ``core_clk``      ``reg_clk``
================================ ================= ============
Insertion delay to registers     at most 300 ps    at most 200 ps
Skew between registers           at most 40 ps     at most 30 ps
Port registers from the mean     within 30 ps      \-
Macro clock pins                 30 to 50 ps early \-
Clock pin slew (TT)              at most 50 ps     at most 50 ps
================================ ================= ============

The insertion delay is bounded because the 5% derates, early and late, apply
to the part of the tree that two registers do not share. At 300 ps of
insertion about the last 100 ps are not shared, which costs a path about
10 ps. Estimate the clock wires with M5's resistance rather than the
platform's default for clocks, and build the tree from large buffers, to stay
within it. The port registers stay within 30 ps of the mean, since port delays
count from the mean arrival and sign-off allows 5% of the period (47 ps). The
slew target keeps 10 ps below sign-off's 60 ps. The clock-tree run record
gives each figure, the macro clock arrivals against their neighbouring
registers, and the number of hold buffers.

Kit update margin
-----------------

The frozen block closes with at least 20 ps of setup slack at SS, and its run
record shows it. The kit update arrives after freeze, so the frozen design is
built with the cells that the update bans, and the ECO must absorb the change.

============================================== ==========================================
Change in the update                           Effect on a walker path at SS
============================================== ==========================================
SLVT XOR, XNOR and full adders become LVT      6 to 9 ps a cell, about 110 ps on two
                                               chained 8-bit carries
Small inverters, NAND2, NOR2 and x2 buffers    their replacements load the drivers two
are banned                                     to three times more
Wire capacitance +10% on M1 to M3, +6% on M4   about 8% on the wire share of a path,
to M7                                          about 14 ps on a 900 ps path
============================================== ==========================================

The ECO's repair wins back the cell swaps by resizing and restructuring, which
is why the frozen table keeps only the outline and the pins. It cannot win
back the added wire capacitance without moving cells, and that costs about
14 ps on the tightest paths, taking the wires as a fifth of their delay. The
20 ps margin covers this loss and leaves a few picoseconds for the repair's
own buffers.

Kit update
----------

The kit update arrives after freeze and is applied to the frozen database by
an ECO. It bans the smallest inverters, NAND2 and NOR2 gates and the x2
buffers in every threshold voltage, bans the SLVT XOR, XNOR and full adder
cells after a yield finding, and raises wire capacitance on the signal layers.
The update is applied by a script to a copy of the installed kit at build
time, so no file of the kit enters the repository.

Banned cells
~~~~~~~~~~~~

The table gives the kit's cell names for each family of the update. A drive
below x2 covers x1, x1p5 and the fractional drives (xp33, xp5, xp67). Each
name carries the threshold's suffix: ``_R`` for RVT, ``_L`` for LVT and
``_SL`` for SLVT.

================================ ================================================ ============ =======
Family in the update             Kit cells                                        Thresholds   Masters
================================ ================================================ ============ =======
Inverters below x2               ``INVx1``, ``INVxp33``, ``INVxp67``              R, L, SL     9
NAND2 below x2                   ``NAND2x1``, ``NAND2x1p5``, ``NAND2xp33``,       R, L, SL     15
                                 ``NAND2xp5``, ``NAND2xp67``
NOR2 below x2                    ``NOR2x1``, ``NOR2x1p5``, ``NOR2xp33``,          R, L, SL     12
                                 ``NOR2xp67``
x2 buffers                       ``BUFx2``                                        R, L, SL     3
SLVT XOR, XNOR and full adders   ``XOR2x1``, ``XOR2x2``, ``XOR2xp5``,             SL           7
                                 ``XNOR2x1``, ``XNOR2x2``, ``XNOR2xp5``, ``FAx1``
Total                                                                                          46
================================ ================================================ ============ =======

The kit also has an SRAM threshold (suffix ``_SRAM``), which this block does
not use. Its copies of the first four families are banned too, which makes 59
banned masters in all. The update names no other cell, so ``BUFx24``, the
clock inverters (``CKINVDCx5p33`` and up), the hold buffers (``HB1xp67`` to
``HB4xp67``), the half adder ``HAxp5`` and the majority cells stay allowed,
and so do XOR, XNOR and full adders in RVT and LVT. The kit has no
``NOR2xp5``.

The same patterns serve the ECO's kit copy and the project's banned cell
check, which counts the banned instances of a layout.

Wire capacitance
~~~~~~~~~~~~~~~~

========= ============================ ==========
Layers    Use                          Capacitance
========= ============================ ==========
M1 to M3  signals                      +10%
M4 to M7  signals                      +6%
M8, M9    power only                   unchanged
========= ============================ ==========

Resistance is unchanged on every layer and via.

Updated kit copy
~~~~~~~~~~~~~~~~

The script ``eco/kit_update.py`` builds the copy in a folder of its own under
the build folder, and replaces the whole folder on each run, so the result
depends only on the installed kit and the banned cell list
(``eco/banned_cells.txt``). It makes these changes:

- Every banned cell gets ``dont_use : true`` in each Liberty file that holds
  it, for every threshold and for the SS, TT and FF corners. These are the
  kit's INVBUF and SIMPLE groups, 25 files in all, counting the kit's second
  RVT FF file of the SIMPLE group.
- In the RC settings, the capacitance of each ``set_layer_rc`` line for M1 to
  M7 is scaled by the layer's factor. The average signal and clock wire
  values are raised by 10%. They stand for a mix of layers, and the larger
  factor keeps the estimates made before routing on the slow side.
- In the extraction rules, the coupling and fringe capacitance of every table
  for M1 to M7 is scaled by the layer's factor. The resistance tables are
  left as they are.

Every other file of the kit is linked from the copy, so that the copy can
stand as the platform folder for the ECO's layout scripts and for sign-off.
The script prints the cells that it marks in each file and the rows that it
scales on each layer. It fails if a family is missing from any threshold and
corner that it applies to, or if a layer from M1 to M7 is missing from the RC
settings or the extraction rules.

The ECO's sign-off configuration names the updated Liberty and extraction
rules for each corner, and holds the ECO database to the frozen one: its
logic, pins, pin order and outline.

Run r06 timed the frozen layout on the updated kit with no repair. The
layout holds 9,647 banned instances, 15.4% of its cells, nearly all of them
LVT ``INVx1`` and ``BUFx2``. The added wire capacitance alone cost the
walker's endpoints within 160 ps of failing 4 to 15 ps of setup slack at SS,
and the worst setup slack fell from +114.9 to +110.6 ps. The worst hold
slack at FF moved from +3.5 to +3.8 ps.

RTL freeze
----------

The RTL is frozen at commit ee2bd58. The freeze was first declared at
f04d327, after the delay buffer change that pairs lone beats, and moved to
ee2bd58 when the throughput test with terminated traffic failed on it
(design review, R21). From then on an RTL change needs a reason from a
report, a review or a failing test, given in its commit message and in the
record of the run that shows it. CI runs the coverage check with the bench
from the first freeze on.

Speed grade 1.2 GHz
-------------------

The 1.2 GHz grade is the same block with ``core_clk`` at 833 ps (1.2 GHz).
Its level is ``psaltery_tte_fast``. It keeps the top module
``psaltery_tte``, its ports and port prefixes (``mac_``, ``cls_``, ``reg_``,
``scan_``), the clocks ``core_clk`` and ``reg_clk`` and the modes ``func``
and ``shift``. The grade is built on the updated kit from synthesis on, so
the banned cells are ``dont_use`` in every step and the raised wire
capacitance is in every estimate and extraction (see Kit update). No layout
of the grade may hold a banned instance.

You build the grade with ``make fast_gds``, which runs the flow with
``GRADE=fast``. That sets ``CORE_PERIOD=833`` (the period of ``core_clk``
and the crossing bounds in the constraints) and ``KIT=update``, and builds
in ``build/fast``. ``make`` without ``GRADE`` still builds release 1.0.

Clock period
~~~~~~~~~~~~

On the wire a packet takes 20 bytes more than its length (preamble and
inter-packet gap), and in the block a whole number of 64-byte beats. Line
rate at 400 Gb/s needs 400e9 / (8 x wire bytes) x beats beats per second.

============== ===== ========== ================ ==============
Packet length  Beats Wire bytes Beats per second Period at most
============== ===== ========== ================ ==============
64 bytes       1     84         0.595 G          1,680 ps
65 bytes       2     85         1.176 G          850 ps
75 bytes       2     95         1.053 G          950 ps
============== ===== ========== ================ ==============

Release 1.0 at 941 ps covers 64 bytes and every length from 75 bytes on (74
bytes would need 940 ps). The 65-byte packet is the worst case, because each
further beat brings 64 more bytes of wire time (129 bytes need 1.007 G beats
per second). Line rate at every length needs a period of at most 850 ps, and
833 ps keeps 2% on that.

Port budgets
~~~~~~~~~~~~

The stream ports keep release 1.0's outside delays, since the MAC and the
classifier do not get faster with the block (design review, S2). The whole
108 ps that the period loses comes out of the block's own share, given here
as the period less the outside delay and the 28 ps setup uncertainty. The
flop's setup time and the 5% OCV come off that share too.

===================== ============================ ============= ============== ==============
Interface             Ports                        Outside delay Inside, 941 ps Inside, 833 ps
===================== ============================ ============= ============== ==============
MAC stream            ``mac_`` in, ``mac_tready``  380 ps        533 ps         425 ps
Classifier stream     ``cls_`` out, ``cls_tready`` 425 ps        488 ps         380 ps
Scan on ``core_clk``  ``scan_en``, chains 0 to 14  40% of period 536.6 ps       471.8 ps
Register port         ``reg_``                     5 ns          4,972 ps       4,972 ps
===================== ============================ ============= ============== ==============

Chain 15 and every port in shift mode keep 40% of 10 ns, and both clocks
run at 10 ns in shift mode as before. Uncertainty stays at 28 ps for setup
and 8 ps for hold, and OCV at 5%, with 10% on the typical-only macros. Every
crossing and reset wire is bounded by one ``core_clk`` period, 833 ps, in
both modes (``set_max_delay``).

Footprint and power
~~~~~~~~~~~~~~~~~~~

The grade takes release 1.0's place on the chip. It keeps the outline of
245.700 by 196.560 um (48,294.8 um², against a goal of 48,290 to
48,300 um²), the pin positions and pin order, the macro places and
orientations of Macros and the grid of Power grid. Its cells must fit the
utilization bounds of Outline (the trial placement, run r11, fills 48%).
The grade's sign-off configuration holds outline, pins and pin order to
release 1.0's ECO layout in its ``[frozen]`` table, and the project's macro
check holds the nine macros to the same layout (design review, S3).

The specified macro powers for IR scale with the clock, by 941 / 833 =
1.130, rounded up to the next 0.1 mW.

=================== =========== ======== ============= =========
Macro               Release 1.0 Scaled   1.2 GHz grade Instances
=================== =========== ======== ============= =========
fakeram_256x128     6.0 mW      6.78 mW  6.8 mW        2
fakeram_256x64      3.5 mW      3.95 mW  4.0 mW        2
fakeram7_64x256     5.0 mW      5.65 mW  5.7 mW        4
fakeram7_64x21      0.5 mW      0.56 mW  0.6 mW        1
Total               39.5 mW     44.6 mW  45.0 mW       9
=================== =========== ======== ============= =========

Sign-off adds each macro's Liberty power at the grade's clock (1.345 pJ per
edge is 3.23 mW at 1.2 GHz). The grade's design description
(``design_fast.json``) gives ``core_clk`` 0.833 ns as period and target, so
the bench's sustained workload, and with it the activity for power and IR,
runs at 1.2 GHz (design review, S4). In run r23, the release run of
release 1.4, the grade takes 97.6 mW at TT, 10.3 mW of it in the clock
network, and the static drop is 1.57% (11.0 mV) on VDD, worst at a delay
buffer macro, and 1.42% (9.9 mV) on VSS, worst at a repair buffer near the
middle of the die, against 3%. The ECO database takes 86.9 mW and drops
1.39% and 1.19% in the same run.

Cycle budget and RTL
~~~~~~~~~~~~~~~~~~~~

The grade keeps the budget of Units and cycle budget: one beat per cycle,
and a latency of 25 of 27 cycles. The walker keeps two cycles per level,
because a third cycle at each of its six levels would give 25 + 6 = 31
cycles (design review, S1). Its paths are shortened within the two cycles
instead, for example by computing each entry's header length and next
offset beside the match and selecting afterwards, so that the adder no
longer follows the match. A register stage may go only into a unit outside
the walker whose path needs it, and it takes one of the two spare cycles.
Any RTL change for the grade sits behind a parameter whose default is the
released RTL, so that release 1.0's two databases still rebuild unchanged.
Its reason comes from a placed timing report, given as in RTL freeze. A
change that adds a stage updates this section and is reviewed again.

Timing
~~~~~~

=========================================== ======================= =============
Layout, kit, period                         Worst setup slack at SS Period needed
=========================================== ======================= =============
Release 1.0, original kit, 941 ps (r07)     +87.2 ps                about 854 ps
Release 1.0 ECO, updated kit, 941 ps (r09)  +22.0 ps                about 919 ps
Released RTL, updated kit, 833 ps (r11)     -14.7 ps, TNS -48.4 ps  about 848 ps
=========================================== ======================= =============

The worst path of runs r07 and r09 lies in walker level 2. The update bans
that path's SLVT full adders, so a larger SLVT share cannot win back the
time that the ECO lost on it. Run r11 placed the released RTL with ideal clocks at SS,
with 28 ps of uncertainty, 5% OCV, the scan flops and the clock gates. It
has 3.42% SLVT among 59,851 placed cells and no banned instance. Its figures
are placement estimates, not sign-off.

============================= ========= ===================================================================
Unit (run r11)                Slack     Worst path
============================= ========= ===================================================================
walker level 1, extract stage -14.7 ps  level 0's next-field position through level 1's field extract and match
capture                       -7.0 ps   ``mac_tvalid`` into the packets-in-flight count
realigner                     +176.5 ps ``cls_tready`` into ``cls_tlast``
============================= ========= ===================================================================

The clock tree keeps the targets of Clock plan: skew at most 40 ps,
insertion at most 300 ps and the macro clock pins 30 to 50 ps ahead. Port
registers stay within 30 ps of the mean, inside the 41.7 ps (5% of 833 ps)
that sign-off allows. SLVT may take at most 25% of the cells.

The grade's final database goes through the stages of Kit update once more
(``make fast_gds``). On it they swap no cell, since the grade holds none
that the update bans, and their repair brings a macro clock that the final
stage's sizing leaves outside the window back into it, by resizing the
macro's two clock buffers or by moving its tap. In run r13 it moved the tap
of the lookup's bank 0 key macro from 51.6 to 39.1 ps ahead, because
without BUFx2 the sizing had no pair that came close enough. On release
1.4's layout (run r21) it resizes the buffers of three macros that lay 31.7
to 32.4 ps ahead, outside the stages' window of 33 to 47 ps, and moves no
tap.

Release 1.0's gate copies (run r07) cost 7.1 mW of clock power and saved
about 4,200 hold buffers against run r05. At 1.2 GHz that clock power rises
by 13%, to 8.0 mW. The grade chooses its gate clusters with clock power and
hold repair both in view. Clusters of 48 registers would save 2.0 mW of
the grade's 11.1 mW of clock power and cost 806 more hold buffers, so the
grade keeps release 1.0's 24 (run r13).

Compact derivative
------------------

The compact derivative is the same block in a smaller outline, for chips
that place two instances and count every square micron twice. Its level is
``psaltery_tte_compact``. It keeps the top module ``psaltery_tte``, the
released RTL with ``HEADER_BYTES`` = 80, the testbench, the ports and port
prefixes, the clocks (``core_clk`` at 941 ps and ``reg_clk``), the modes
``func`` and ``shift``, the port budgets and the clock targets of release
1.0. It is built on the updated kit from synthesis on, so no layout of it
may hold a banned instance, and it carries spare cells for a later
metal-only fix. Its die may take at most 40,000 um², 17% below release
1.0's 48,295 um².

You build the derivative with ``make compact_gds``, which runs the flow with
``GRADE=compact``. That sets ``KIT=update``, the core of 4,081 sites by 653
rows, the denser upper grid, the clock tree's buffers and the spare cells,
and builds in ``build/compact``. ``make`` without ``GRADE`` still builds
release 1.0. The derivative closes in its own flow, so its layout is the
final stage's. The level with ``MISS_TUNNEL`` is built the same way with
``GRADE=compact_eco`` (see MISS_TUNNEL on the compact derivative).

Outline
~~~~~~~

The outline follows the formula of Outline, but the die ceiling sets the
core instead of a starting utilization. With the margins of 24 sites east
and west and 5 rows north and south, a core of height ``H`` at 1.25 to 1
gives a die of (1.25 H + 2.592) by (H + 2.7) um. That is 40,000 um² at
``H`` = 176.50 um, so:

.. code-block:: text

   H_core = 176.50 um, down to whole rows: 653 rows, 176.310 um
   W_core = 1.25 * H_core = 220.39 um, down to whole sites: 4,081 sites, 220.374 um
   die    = 222.966 by 179.010 um = 39,913 um²
   u      = (A_cells + A_macros) / A_core

================================= ====================================
Quantity                          Value
================================= ====================================
``A_cells``, placed (run r16)     12,330 um²
``A_macros``                      10,499.6 um²
Core area                         38,854 um², aspect ratio 1.2499
Starting utilization              58.8%
Die                               222.966 by 179.010 um, aspect ratio 1.2456
================================= ====================================

``A_cells`` comes from the derivative's own placement on the updated kit at
``HEADER_BYTES`` = 80, with the scan flops, clock gates, port and repair
buffers, taps and spare cells. The standard cells take 32% of the core
beside the macros, against 26% in release 1.0. The floorplan check accepts
56.8% to 60.8% on the placed design, and the aspect ratio within 1% of
1.25.

Floorplan and pins
~~~~~~~~~~~~~~~~~~

The macros keep release 1.0's arrangement and orientations, and the
floorplan script places them by query from the smaller core with the same
gaps: the bank column stands 20 um west of the north-east buffer pair, with
the 16.2 um lookup channel between its two stacks, and the buffer pairs
keep their 20 um channels. The bank column (84.0 + 42.0 = 126.0 um) leaves
about 50 um below it for the key and hash units. The project's macro check
holds the derivative's macros to the table that ``make macro_table`` writes
from its layout (``checks/compact_macro_table.txt``).

============================== ================ ======== ===================
Macro                          Master           Orient.  Lower left (um)
============================== ================ ======== ===================
``u_delay_buffer/u_data0``     fakeram7_64x256  MY       135.108, 130.704
``u_delay_buffer/u_data1``     fakeram7_64x256  R0       188.406, 130.704
``u_delay_buffer/u_data2``     fakeram7_64x256  R180     135.108, 1.368
``u_delay_buffer/u_data3``     fakeram7_64x256  MX       188.406, 1.368
``u_delay_buffer/u_flags``     fakeram7_64x21   MY       135.108, 83.712
``u_lookup/u_bank0_key``       fakeram_256x128  MY       65.448, 93.456
``u_lookup/u_bank0_rest``      fakeram_256x64   MY       65.448, 51.312
``u_lookup/u_bank1_key``       fakeram_256x128  R0       98.388, 93.456
``u_lookup/u_bank1_rest``      fakeram_256x64   R0       98.388, 51.312
============================== ================ ======== ===================

The pins keep release 1.0's edges and order, spread over the shorter edges
by the same script. The sign-off configuration holds the pin order to
release 1.0's ECO layout in its ``[frozen]`` table.

===== ===== ================== ==================
Edge  Pins  Span (um)          Pitch, least/mean
===== ===== ================== ==================
West  580   1.500 to 177.516   0.288 / 0.304 um
East  611   50.220 to 128.604  0.096 / 0.128 um
North 85    5.628 to 61.116    0.624 / 0.661 um
South 35    92.076 to 130.908  1.104 / 1.142 um
===== ===== ================== ==================

The ``cls_`` pins take 78.4 um between the delay buffer stacks, 2.7 M4
tracks a pin. The walker's window and the byte shifter from the delay
buffer to the east pins are the crowded parts. At global routing the
derivative left 74 gcell edges over their adjusted capacity by 76 tracks
on release 1.0's grid (run r16), all with free tracks and all at macro pin
edges, against 67 by 68 in release 1.0, and detailed routing ended clean.

Spare cells
~~~~~~~~~~~

A later fix of the derivative may change metal only, so the base layers
must already hold the cells that it needs. The scan chain stage adds a
spare group at each point of a 22 um grid over the core that no macro or
halo covers, 52 groups in all. Each group holds, all in LVT:

=============== ====== =====================================================
Cell            Inputs Use in a fix
=============== ====== =====================================================
``NAND2x2``     TIEHI  two-input gate
``NOR2x2``      TIELO  two-input gate
``INVx2``       TIELO  inverter, or the select inverter of the AO22
``AOI22x1``     TIEHI  and-or-invert
``OAI22x1``     TIEHI  or-and-invert
``XOR2x2``      TIELO  compare or parity
``AO22x2``      TIELO  two-input multiplexer with the group's inverter
``BUFx4``       TIELO  buffer for a longer wire
``SDFHx2``      D low  register, on ``core_clk`` and in its strip's chain
``TIEHIx1``     \-     holds the inputs of the NAND, AOI and OAI
``TIELOx1``     \-     holds the other inputs and the flop's D
=============== ====== =====================================================

That is 11 cells a group and 572 cells in all, 0.9% of the derivative's
64,602 cells (run r23). The kit has no MUX2, and AOI22 and OAI22 stop at x1, so the group
uses the AO22 with its inverter as the multiplexer. BUFx2 is banned by the
update, so the buffer is a BUFx4. Gate outputs are left open. Each spare
flop is clocked by ``core_clk`` from the tree, holds its D low and sits in
the scan chain of its strip, so timing sees no unclocked register and the
scan check no flop off a chain. A fix uses a flop by rewiring only its D
and QN, since the kit's scan flop has no Q. The instances are named ``spare_<group>_<cell>``, and sizing and
repair leave the gates and ties alone (``dont_touch``). The flops are not
held so, and the derivative's final layout has 47 of them at ``SDFHx1``
and 5 at ``SDFHx2`` (run r21), as has the level with ``MISS_TUNNEL``. Any
of them serves as a register. The cell census counts them apart.

Power grid
~~~~~~~~~~

The same 86 mW on 17% less area raises the power density by 21%, so on
release 1.0's grid the derivative dropped 1.87% (13.1 mV) on VDD and 1.26%
(8.8 mV) on VSS (run r16), against release 1.0's 1.39% and 1.19%. The
worst points lay at the south end of the channel between the south-east
delay buffer macros. The derivative halves the pitch of the M7 and M8
straps, to 10.8 um for each net, which gives every M6 strap a feed every
10.8 um. M7 straps then take about 10% of the M7 tracks. The other layers
and the macro grids are those of Power grid, and the supply pins are still
the M9 straps at 21.6 um. With it the block drops 0.92% (6.4 mV) on VDD and
0.86% (6.0 mV) on VSS (run r23), below the ECO database's figures, so the
chip's grid keeps 2.08% and 2.14% of the shared 3%. The locked limit stays 3% on
each rail.

Clock
~~~~~

The clock targets of Clock plan hold: skew at most 40 ps, insertion at most
300 ps and the macro clock pins 30 to 50 ps ahead of the registers beside
them. On the derivative's placement the tree builder chose LVT buffers with
SLVT inverters, which gave 35.2 ps of skew and left one macro 52.0 ps
ahead after the final stage. The derivative's tree therefore keeps to the
SLVT buffers that release 1.0's tree uses (``BUFx3`` to ``BUFx24``), and
the tap search of the clock tree stage follows the tree through inverter
pairs.

Results
~~~~~~~

Run r23, the release run of release 1.4, signed the derivative off
(SIGNOFF PASS, 30 checks) and gives these figures on the updated kit in
both modes at SS, TT and FF.

=================================== ======================= =======================
Figure (run r23)                    Derivative              ECO database
=================================== ======================= =======================
Die area                            39,913 um²              48,295 um²
Setup WNS, func, SS / TT / FF       +90.3 / +234.4 /        +16.8 / +229.2 /
                                    +284.6 ps               +286.5 ps
Hold WNS, SS / TT / FF              +21.0 / +11.2 / +4.6 ps +13.8 / +9.3 / +2.8 ps
Power at TT, workload (estimate)    87.8 mW                 86.9 mW
Clock power at TT                   9.9 mW                  9.2 mW
Static drop, VDD / VSS              0.92% / 0.86%           1.39% / 1.19%
Cells                               64,602                  64,149
SLVT share                          6.54%                   4.68%
Skew, insertion at SS               37.5 ps, 204.8 to       34.0 ps, 211.0 to
                                    242.4 ps                245.0 ps
Macro clocks ahead                  33.9 to 43.7 ps         33.6 to 44.5 ps
Hold buffers                        2,332                   3,028 + 256
=================================== ======================= =======================

The derivative's setup slack at SS is 73.5 ps more than the ECO database's,
because it is synthesized and placed on the updated kit from the start and
its wires are shorter. Its hold buffers all come from the flow. The ECO
database has 3,028 from the frozen block's flow and 256 from its own repair
stage. The bench's figures are those of the ECO database: a latency of 25
cycles and 1,000 beats per 1,000 cycles, also after each stall.

MISS_TUNNEL on the compact derivative
-------------------------------------

From release 1.3 on, the compact derivative has a further level with one
function more. A new bit ``CTRL[1]`` ``MISS_TUNNEL`` lets a packet that was
looked up and not terminated leave with the tunnel type of its key in
``cls_tuser`` ``TUNNEL``. The classifier can then tell a tunnelled packet
with an unknown VNI from a packet without a tunnel, and need not parse the
outer headers again. A packet that was not looked up keeps ``TUNNEL`` 0, the
bytes and the counters are as before, and with the bit clear the level
behaves exactly as the derivative. The bit is written and read with
``PARSE_EN``, cleared by a core reset and kept through a register reset. The
interface description gives the bit in Register map, its effect on
``cls_tuser`` in Classifier stream (east), and the order of a ``CTRL`` write
against packets in Where requests meet. The other levels read the bit as 0.

In the RTL the lookup forms the decision's tunnel type from the compare
stage's registers. It is the key's tunnel type when the packet is
terminated, or when it was looked up and ``MISS_TUNNEL`` is set, and 0
otherwise. Each packet therefore takes the bit in the cycle in which its
decision forms. The parse tables hold the bit beside ``PARSE_EN``, with the
same write, read and reset, and one wire carries it to the lookup.

The change to the RTL, the reference model and the testbench is a patch in
``eco/`` that the build applies to copies in ``build/compact_eco/src`` when
it runs with ``GRADE=compact_eco``, so that the other levels build without
the bit.

The level is ``psaltery_tte_compact_eco``. It keeps the derivative's top
module, ports and port prefixes, clocks (``core_clk`` at 941 ps and
``reg_clk``), modes, ``HEADER_BYTES`` = 80, the updated kit, outline, pins
and pin order, macro places, power grid and spare cells, and is laid out by
the derivative's flow from the patched RTL, so its cells and wires are its
own. It is held to the derivative's limits: a die of at most 40,000 um²,
setup and hold in both modes at SS, TT and FF with 5% OCV, a static drop of
at most 3% on each rail, SLVT at most 25% of the cells, no banned instance,
one beat per cycle and a latency of at most 27 cycles.
