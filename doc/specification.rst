=========================
Cobia-PRS specification
=========================

Cobia-PRS parses the packet headers of eight 100GbE ports. Each port has its
own parser partition, ``cobia_part``, which is hardened once and placed eight
times in the top level, ``cobia_prs``. A partition walks a tenant's parse graph
with one table lookup per cycle and fills a 512-bit header vector with
``EXTRACTORS`` field extractors. The top registers the port buses, maps port
and outer VLAN to one of 16 tenants, and carries APB4 table accesses to every
memory. The design is built on ASAP7 with OpenROAD-flow-scripts.

Ports, registers and the address map are given in the interface document. This
document gives the behaviour behind them, the schedule and the physical plan.

Names
=====

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - levels
     - ``cobia_prs`` (top), ``cobia_part`` (partition)
   * - partition instances
     - ``u_part0`` to ``u_part7``; port p is served by ``u_partp``
   * - clocks
     - ``clk`` (core, 941 ps in mode func, 10 ns in mode shift), ``pclk`` (APB, 10 ns, asynchronous to ``clk``)
   * - resets
     - ``rst_n`` (core), ``presetn`` (APB), both active low
   * - modes
     - ``func`` (``scan_en`` = 0), ``shift`` (``scan_en`` = 1)
   * - sizing parameter
     - ``EXTRACTORS`` of ``cobia_part``, 2 to 6, set to 4 (see Sizes and margins)

The period of ``clk`` is 941 ps, the largest whole picosecond at or below
1/1.0625 GHz.

Data flow
=========

A packet is four beats of 256 bits on consecutive cycles, the first marked by
``hdr_sop``. Byte i of a beat is carried on bits 8i+7 to 8i (byte lanes as in
AXI4-Stream), and beat b carries header bytes 32b to 32b+31. There is no
back-pressure. Packet starts on one port are at least 7 cycles apart.

The top registers each beat, matches the first beat against the tenant table,
and passes the beats and the match result to the port's partition. The
partition writes the header into two copies of its header buffer, walks the
tenant's parse graph from the root node, and moves fields of the header into
the packet's header vector. The vector leaves as two beats on consecutive
cycles, the first marked by ``phv_sop``, exactly 48 cycles after the first
header beat arrived. Vector beat 0 carries vector bytes 0 to 31 and beat 1
bytes 32 to 63, in the same byte lanes. Vector bytes 60 to 63 hold the
packet's status word (see Errors and status), which no move can write.

Tenant match
============

The top holds a table of 16 tenants in the ``clk`` domain. Each entry has a
valid bit, a port mask, a tag mode, a VLAN ID and a VLAN ID mask, and the root
node of the tenant's parse graph.

A packet carries an outer tag when header bytes 12 and 13, read as a 16-bit
big-endian number, are 0x8100 or 0x88A8. Its VLAN ID is then the low 12 bits
of bytes 14 and 15 read the same way. An entry matches a packet on port p
when it is valid, bit p of its port mask is set, and its tag mode holds:

.. list-table::
   :header-rows: 1

   * - tag mode
     - matches
   * - 0
     - any packet
   * - 1
     - a tagged packet whose VLAN ID equals the entry's VLAN ID in the bits set in the VLAN ID mask
   * - 2
     - an untagged packet
   * - 3
     - no packet

The lowest-numbered matching entry gives the packet's tenant (its index) and
root node. The match takes two cycles: the VLAN ID is compared with every
entry's key in the cycle after the first beat enters the top, and the tag mode,
port mask, priority and root follow in the next cycle. The partition samples
the result in the second cycle after the first beat. When no entry matches, the packet has no tenant: the partition is
told so by ``hdr_hit`` = 0, skips the walk and the extraction, and releases a
vector of zeros at the usual cycle with the no-tenant flag set in its status
word. A core reset clears every field of every entry, its valid bit among them, so until the table is loaded again
every packet leaves with the no-tenant flag.

The table is held in four identical copies, one beside each row of partitions,
which the match of that row's two ports reads. Every write and every reset
goes to all four copies in the same cycle, so they hold the same values from
the first core reset on, and a read returns the first row's copy. The copies exist only for the layout (see Tenant
match placement) and are not visible at any port.

Tables
======

Every table memory of a partition is a kit macro behind a wrapper module. The
fakeram and fakeregfile views are typical-only, so their instances carry a 10%
cell derate and every figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - table
     - macros
     - organisation
   * - bitmaps, 256 nodes x 256 bits
     - 2 x ``fakeram_256x128``
     - row n holds node n, bits 0 to 127 in ``u_bitmap_lo`` and 128 to 255 in ``u_bitmap_hi``
   * - node descriptors, 256 x 32
     - 1 x ``fakeram7_256x32``
     - row n holds node n
   * - transition entries, 512 x 64
     - 2 x ``fakeram_256x64``
     - entry e in ``u_trans_lo`` (e < 256) or ``u_trans_hi``, row e mod 256
   * - extract programs, 64 x 256
     - 1 x ``fakeram7_64x256``
     - row p holds program word p
   * - header buffers, 8 headers x 128 bytes, two copies
     - 8 x ``fakeregfile_64x64``
     - four regfiles a copy, see Header buffers

Node descriptor
---------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 6:0
     - lookahead offset, in bytes from the cursor
   * - 9:7
     - bit offset of the field, counted from the most significant bit of the first byte
   * - 12:10
     - field width minus one (1 to 8 bits)
   * - 21:13
     - child base, the address of the node's first transition entry
   * - 31:22
     - reserved, stored and ignored

Bitmap
------

Bit i of node n's bitmap is set when the node has a child for index i. Table
word w (0 to 7) of the bitmap holds bits 32w+31 to 32w.

Transition entry
----------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - next node
   * - 14:8
     - cursor advance, in bytes
   * - 15
     - terminal: the walk ends with this entry
   * - 21:16
     - program named for this lookup's extraction step
   * - 22
     - exception: sets the exception flag of the packet's status
   * - 63:23
     - reserved, stored and ignored

Table word 0 of an entry holds bits 31:0 and word 1 bits 63:32.

The children of a node are stored from its child base in the order of their
indices, and its default entry directly after them, at child base plus the
number of set bits. Entry addresses are taken modulo 512.

Program word
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 6:0
     - window offset of step A, in bytes from the cursor
   * - 14:8
     - window offset of step B
   * - 21:16
     - next program
   * - 127:32
     - six moves of step A, move e in bits 32+16e+15 to 32+16e
   * - 223:128
     - six moves of step B, move e in bits 128+16e+15 to 128+16e
   * - 7, 15, 31:22, 255:224
     - reserved, stored and ignored

Each move has 16 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 4:0
     - source, the first window byte moved (0 to 24)
   * - 7:5
     - length minus one (1 to 8 bytes)
   * - 13:8
     - destination, the first vector byte written (0 to 59)
   * - 14
     - reserved
   * - 15
     - enable

Move e is carried out by extractor e. Moves with e at or above ``EXTRACTORS``
are ignored, so the program format does not change with the parameter. Step B
is used only in the word read for lookup 0 (see Extraction).

Header buffers
--------------

Each copy of the header buffer is four regfiles of 64 words of 64 bits, side by
side. Header byte x of the header in slot s lies in regfile (x/8) mod 4, row
4s + x/32, bits 8(x mod 8)+7 to 8(x mod 8). Beat b of a packet is therefore
written to row 4s + b of all four regfiles in one cycle. Each regfile has its
own read address, so one read returns the four consecutive 8-byte words that
hold any 25-byte window. Rows 32 to 63 are not used.

Each slot keeps a mask of the beats written to it. Bytes of beats not written,
and bytes past byte 127, read as zero.

Frame schedule
==============

Each partition runs a free-running frame of 7 cycles, counted from the end of
its core reset. A packet starts its walk at the first frame boundary S at or
after cycle 6, when its fourth beat has been written, so every lookahead read
sees the whole header. Lookup k (0 to 5) is issued at S + 5k. Because 5k mod 7
takes six different values for k = 0 to 5, lookups of packets that start in
different frames never meet, and one phase of every frame is free. Each
single-port table memory has its own free phase, which serves APB reads and
writes.

.. list-table::
   :header-rows: 1

   * - memory
     - read at
     - free phase
   * - bitmaps, node descriptors
     - S + 5k
     - 2
   * - lookahead header copy
     - S + 5k + 1
     - 3 (unused: the copy is written on its own port)
   * - transition entries
     - S + 5k + 3
     - 5
   * - extract programs
     - S + 5k + 5
     - 0
   * - extraction header copy
     - S + 5k + 6 and S + 8
     - none (read-only port)

Phases count edges from the frame boundary. Times in this section are the
clock edges at which a memory captures its address, relative to cycle 0, the
cycle in which the packet's first beat is at the west pins of the top.

Slots and vector registers
--------------------------

Frames are numbered modulo 40. A packet whose walk starts at the boundary of
frame F uses header slot F mod 8 and vector register F mod 5. A slot is held
from the first header write, at cycle 3, to the last window read at S + 31,
which is at most cycle 43. A vector register is held from its first write at
S + 8 to the release of the second vector beat at cycle 47. The next packet
that can use the same slot starts 56 cycles later and the next to use the same
vector register 35 cycles later, so neither is reused early. At most 6 slots
and 5 vector registers are in use at once.

Transition loop
===============

A walk keeps a cursor, the byte offset of the current header. It starts at 0
at the tenant's root node. Lookup k uses cursor c(k) at node n(k) and returns
in five cycles:

1. At S + 5k the bitmaps and the node descriptor of n(k) are read. In cycle 1
   the lookahead position q = c(k) + lookahead offset is formed, limited to
   127, and addresses the lookahead copy, which is read at S + 5k + 1. Each of
   the 16 chunks of 16 bitmap bits is counted, and the bitmap and the counts
   are registered.
2. The byte pair at q and q + 1 is read as a 16-bit big-endian number, and the
   field of the descriptor's width at its bit offset is taken from it as the
   index i (0 to 255). The 16 prefix counts, already added to the child base,
   and the total count are formed, and the index's upper half selects one
   chunk and its prefix count. These are registered.
3. The chunk is masked below the low half of the index, counted and added.
   When bit i of the bitmap is set the entry address is child base plus the
   number of set bits below i. Otherwise it is the default entry, child base
   plus the total count. The transition memory is read at S + 5k + 3.
4. The entry is read and registered.
5. The next node drives the bitmap and descriptor addresses for S + 5k + 5.

Every stage starts at a macro output or a register and ends at a macro input or
a register. The cursor for the next lookup is c(k+1) = min(c(k) + advance, 127).

A walk ends after a terminal entry or after six lookups. The number of lookups
taken is L (1 to 6). The cursor then stays at c(L): a terminal entry's advance
is applied, so the steps after the walk see the bytes that follow the last
header identified. A cursor that would pass byte 127 saturates at 127 and sets
the saturation flag.

Extraction
==========

Each packet has seven extraction steps. In each, every enabled move of the
step copies its bytes from the step's window into the vector. The program
memory is read at S + 5k + 5 for every k from 0 to 5, whatever the walk's
length. For k < L, the entry of lookup k names the program. From k = L on, the
next-program field of the word read for k - 1 does.

Step A of word k (step Ak) runs at S + 5k + 6 and its window starts at header
byte min(c(k) + window offset A, 127), with c(k) = c(L) for k >= L. The word
read for k = 0 also holds step B, which runs at S + 8 with its window at
min(window offset B, 127), since c(0) = 0. Step B of any other word is
ignored. The seven steps take seven different phases, so the extraction copy
serves one step per cycle.

Window byte j (0 to 24) is header byte base + j, read as zero when that is past
byte 127 or lies in a beat that was not written. A move copies window bytes
source to source + length - 1, in order, to vector bytes destination to
destination + length - 1. Window bytes past 24 read as zero, and vector bytes
from 60 on are never written by a move. Moves of one step that write the same
vector byte leave the bitwise OR of their bytes. Steps take effect in time
order, A0, B, then A1 to A5, so a later step overwrites what an earlier one
wrote. The read of a step's window at S + 5k + 6 is followed by the field
select, registered at S + 5k + 7, and the vector write at S + 5k + 8. The last
vector write is at S + 33.

Each packet has its own vector register, cleared at its first write. A packet
with no tenant has no walk and no extraction, and leaves a vector of zeros with
its status word.

Errors and status
=================

A beat without ``hdr_sop`` outside a packet is a stray beat. It is ignored and
counted as a framing error. A packet whose beats stop before the fourth, or
that is cut by a new ``hdr_sop``, has a framing error. It is still parsed, with
its missing beats read as zero, and leaves at the usual cycle with its framing
flag set.

A first beat less than 7 cycles after the first beat of the last accepted
packet on the same port is dropped with the rest of its packet and counted,
because it would meet the accepted packet's schedule. Dropped packets don't
restart the count, so a source at 5-cycle spacing loses every other packet.
Up to three beats without ``hdr_sop`` that follow a dropped first beat belong
to the dropped packet and are discarded without a further count. A new
``hdr_sop`` inside a packet always falls within 7 cycles of that packet's
start, so it is dropped and the packet it cuts has a framing error.

Every accepted packet, errored or not, leaves at the fixed cycle. Its status
word is:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - final node: the next-node field of the last entry read (0 with no tenant)
   * - 11:8
     - tenant (0 with no tenant)
   * - 14:12
     - lookups taken, L (0 with no tenant)
   * - 16
     - framing error
   * - 17
     - no tenant
   * - 18
     - walk limit: six lookups without a terminal entry
   * - 19
     - cursor saturated: some c(k) + advance passed 127
   * - 20
     - exception: an entry read by the walk had its exception bit set
   * - 15, 31:21
     - zero

Status bits 8j+7 to 8j are vector byte 60 + j.

Each partition counts accepted packets, dropped first beats, framing errors
(stray beats and packets with a framing error) and packets with no tenant, in
32-bit counters that wrap and are cleared by the core reset. A counter holds
its event at most 5 cycles after the beat at the west pins that causes it (for
a short packet, its first missing beat), and a read returns the count of one
cycle of its transfer.

Latency
=======

Cycle 0 is the cycle in which the first beat is at the west pins. Every packet
leaves on the same cycle after its first beat, set by the worst frame
alignment.

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - top input register, beat 0
     - 1
   * - VLAN compare registered in the top
     - 2
   * - tenant match registered in the top
     - 3
   * - partition input register, beats 0 to 3
     - 2 to 5
   * - tenant, root and hit taken by the partition, with beat 2
     - 4
   * - beats 0 to 3 written in both copies
     - 3 to 6
   * - first frame boundary S
     - 6 to 12
   * - entry of lookup 5 registered
     - S + 29
   * - last vector write
     - S + 33
   * - partition output register, beats 0 and 1
     - 46, 47
   * - top output register, beats 0 and 1
     - 47, 48
   * - last vector beat at the east pins, worst case S = 12
     - 48

The fixed latency is 48 cycles, the limit, so no stage can be added without
removing one. The stages that can be taken out if one must be added are the
partition input register and the partition output register. A packet that
started early waits in its vector register.

Table access
============

The APB bridge answers accesses to its own registers in the ``pclk`` domain and
passes every table access across to the ``clk`` domain. The table bus carries
one 32-bit word at a time from a root register in the north strip, through one
register per partition row, to the partitions. Address, data and
``tbl_write`` are shared by the two partitions of a row. ``tbl_sel`` is a
one-cycle request strobe decoded for each partition. A partition serves the
request and answers with a one-cycle ``tbl_ack``, with ``tbl_rdata`` valid in
the same cycle (zero on a write). Read data returns through a registered OR of
the rows. The acknowledges return one wire a partition, and the bridge ends a
request when every partition it selected has acknowledged.

A partition serves a request to a table memory at that memory's next free
phase, and a request to a staging or status register in the next cycle. A
lookup sees a table write when the write's edge comes before the lookup's read
edge. Because the APB crossing is asynchronous, software cannot place a write
at a given edge, so a walk that runs while its tables are written can see old
and new entries mixed. Each entry is written in one edge, so no lookup reads a
partly written entry.

Wide entries (bitmaps, transition entries and programs) are written through a
staging register of eight words. Software writes the words, then writes the
entry's table address to the commit register, and the partition writes the
entry from the staging register in the entry's next free phase. A bitmap takes
staging words 0 to 7, a transition entry words 0 and 1, and a program word all
eight. The staging register keeps its words after a commit and through both
resets, so a commit can be repeated. Node descriptors are written directly.

Clocks, resets and crossings
============================

Clocks
------

``clk`` times the whole core. ``pclk`` times the APB bridge, its registers and
its half of the crossing. The two clocks are asynchronous. In mode shift
``clk`` runs at 10 ns and ``scan_en`` is 1.

Register banks with a shared enable are clocked through the kit's ICG behind a
wrapper, with ``scan_en`` on its test enable. A register with a reset value is
never behind a gate whose enable leaves out the reset. A gate takes its
enable under its own tree, about 190 ps ahead of the registers' mean at SS, so
no gate enable comes from an input port in the same cycle. The partition's
miss counter, whose event depends on ``hdr_hit``, counts its event one cycle
after the match.

Resets
------

Resets are synchronous inside the design, because ASAP7's scan flops have no
asynchronous reset. Each reset input is brought into each clock domain by a
two-flop synchronizer. ``rst_n`` must be held low for at least 4 ``clk``
cycles and ``presetn`` for at least 2 ``pclk`` cycles.

The core reset leaves the ``clk`` synchronizer into a reset pipeline of two
registers, whose last stage resets the top's ``clk`` registers and the
bridge's ``clk`` half. The pipeline has five copies, each taken from the
synchronizer with a whole cycle: one for the north strip (the bridge and the
table bus root) and one for each row of partitions, whose last stage resets
that row's tenant table copy, write bus stage, input and output port registers
and table bus row registers. Each partition takes the first stage of its row's
copy and registers it once more, so that its reset reaches every partition
register, and every clock gate enable that includes it, from a register of its
own, on the same edge as the top's registers. The core enters reset 4 to 5
cycles after ``rst_n`` falls, on the edge at which its registers take their
reset values, and leaves it 4 to 5 cycles after ``rst_n`` rises, on the first
edge at which they run again, as the synchronizer samples it. After power-up
the ``clk`` outputs are unknown until the core reset has reached them, so a
first reset of the minimum width leaves ``phv_valid`` unknown for up to 2
cycles after ``rst_n`` rises. A first reset of 8 cycles or more defines every
output from the cycle ``rst_n`` rises.

``rst_n`` alone clears the core's state: packets in flight are lost and
``phv_valid`` is 0 while the core is in reset. It clears every field of the tenant table, in every copy.
Table contents in SRAM and the staging registers survive it. While the core is
in reset the west ports take no beat. After the reset, ingress takes nothing
until it sees ``hdr_valid`` with ``hdr_sop``, and the spacing check starts
clear. A packet whose first beat arrives 6 or more cycles after ``rst_n``
rises is parsed. One that arrives earlier can be lost, and its later beats can
count as stray beats.

``presetn`` alone resets the bridge, with the outcome at the APB port given
in the interface (section APB). The core keeps parsing with its tables.

APB crossing
------------

A transfer is held in ``pclk`` registers and announced to the ``clk`` domain
by a request toggle through a two-flop synchronizer. The ``clk`` half copies
the held address and data as qualified data, does the access, holds the read
data, and completes the transfer by an acknowledge toggle back through a
two-flop synchronizer. A transfer is outstanding while the two toggles differ.

A reset of one domain alone must neither make a toggle edge nor lose one, and
either reset can be as short as its minimum width, which is shorter than a
period of the other clock. The bridge therefore keeps a hold state in the
``clk`` half, with a four-phase handshake across the domains:

1. ``hold`` is set in the ``clk`` domain while the core reset or ``presetn``
   is asserted. ``presetn`` reaches the ``clk`` domain from its ``pclk``
   synchronizer through a second synchronizer and one register, so the
   ``clk`` half never leaves a ``presetn`` before the ``pclk`` half has.
   A phase bit in the ``clk`` domain flips each time a core reset sets
   ``hold``. Only ``presetn`` resets it to 0, because the core reset is what
   flips it.
2. The ``pclk`` half sees ``hold`` through its synchronizer and drops
   core-ready. From then on every table access ends at once with
   ``apb_pslverr`` and no effect, and a transfer still outstanding ends with
   ``apb_pslverr`` as well. It returns what it has seen of ``hold`` as an
   echo. The phase reaches ``pclk`` through a synchronizer of its own, and the
   ``pclk`` half captures it while it sees ``hold`` set and returns the
   captured phase through another synchronizer. ``presetn`` clears the echo
   and the captured phase.
3. The ``clk`` half clears ``hold`` only when neither reset is asserted, the
   echo of ``hold`` has come back from ``pclk`` with a phase equal to the
   current one, and no table access it started is still in flight on the
   table bus.
4. Core-ready rises in ``pclk`` when the cleared ``hold`` arrives there, and
   only after ``pclk`` has seen ``hold`` set at least once since its own
   reset.

While ``hold`` is set, the ``clk`` half starts no access and makes its
acknowledge toggle follow the synchronized request toggle, so every request
that it has not answered when the reset comes, or that is made during the
reset, is absorbed and ends with ``apb_pslverr``. Because ``hold`` stays set
until the ``pclk`` half has seen it, a short core reset between two ``pclk``
edges still reaches the bridge. The phase keeps this true for a core reset
that comes while the echo of the previous ``hold`` is still on its way back,
because that echo returns the old phase. When ``pclk`` sees ``hold`` set
without a gap across two core resets, it captures the new phase once that
arrives, so the second ``hold`` ends as well. Because the ``clk`` half leaves
its hold only after the ``pclk`` registers have been cleared, a short
``presetn`` cannot leave the two halves out of step. After ``presetn`` the
phase and its captured copy are both 0, and the cleared echo still requires
the round trip. The bridge starts a new table access only while core-ready is
high and no transfer is outstanding. ``rst_n`` is also synchronized into
``pclk``, so that core-ready falls at once on a long core reset.

The outcome of a transfer that meets a core reset is given in the interface
(section Meeting requests). Every table write is idempotent (a commit writes
the staging register again), so software repeats one that ended with
``apb_pslverr``.

Floorplan and clocking
======================

The die is about 1:2, with west and east the long edges. Partitions stand in
two columns and four rows, all in orientation R0. Row r holds ``u_part2r`` in
the west column and ``u_part2r+1`` in the east column. Channels between
partitions are 11.904 um wide, 62 pitches of the 0.192 um grid shared by M4,
M5 and M6 and the widest such channel within the 12 um limit. Partition
origins sit on that grid, so the partitions' pins and straps lie on the top's
tracks.

.. list-table::
   :header-rows: 1

   * - region
     - size (um)
     - contents
   * - partition
     - 158.976 x 158.976
     - 53% of its core in cells and macros
   * - west strip
     - 12.096 x 707.904
     - input registers, and each row's tenant table copy and match
   * - east strip
     - 12.096 x 707.904
     - output registers
   * - north strip
     - 24.192 x 354.048
     - APB bridge, crossings, reset synchronizers, table bus root, scan ports
   * - south strip
     - 12.096 x 354.048
     - crossing input bus of row 3
   * - row channels, spine
     - 11.904 wide
     - crossing buses, table bus, clock, reset, scan
   * - die
     - 354.048 x 707.904
     -

The west partition's inputs and the east partition's outputs abut their
strips. The east partition's input bus crosses west to east in the channel
below its row, and the west partition's output bus in the channel above its
row. Partition input pins are spread over the south half of the west edge and
output pins over the north half of the east edge. The top's header pins face
what they serve. On the west edge the bus that crosses a channel is centred
on the channel's mouth, so that a quarter of it turns down the strip, a
quarter up and half runs straight in, and the west partition's bus stands
beside its input pins. The east edge is laid out likewise (integration notes,
Outline and pins). The top routes
M7 over the partitions for vertical runs. Each crossing is a single cycle from a top
register to a partition register.

Inside a partition data flows west to east. The macros stand in columns
between three vertical logic channels, each macro facing the channel whose
logic it serves:

- the front-end channel holds the lookahead byte select and the cursor, faced
  by the lookahead copy and the node descriptors;
- the loop channel holds the prefix counts and the popcount, faced by both
  bitmaps and both transition memories;
- the extraction channel holds the extractors, faced by the program memory and
  the extraction copy, with the vector registers and the output by the east
  edge. The program memory stands at the south end of the east column, so that
  the vector registers and the output logic above it form one region by the
  output pins.

Only the index, child base, next node and cursor advance pass between the
front-end and loop channels. The fakeram pins are all on the macro's west edge
on M4, with M1 to M4 obstructed, so M5 and M6 pass over them.

The core clock enters at the middle of the north edge. The top's tree runs a
matched spine down the middle of the die and a branch along each row channel
to the partitions' clock pins, at the middle of their north edges, and to the
strip registers. It is balanced against the insertion delay that the
partitions' Liberty views give. The spine runs from the root, 8 um below the
north edge, to a hub at the middle of the four rows' channels, splits there
into a leg up to a hub midway between the channels above rows 0 and 1 and a
leg down to one midway between those above rows 2 and 3, and each of those
splits into a leg to the trunk buffer of each of its two rows, in the channel
above the row. Each leg is cut into equal stretches of at most 140 um with a
BUFx24 between two, below the 144.5 um above which the tree builder's
long-wire repair adds buffers of its own; at the frozen outline the legs are
two stretches of 134.3 um, two of 85.4 um and one of 85.4 um, so that every
trunk buffer is six BUFx24 and 525 um of spine from the port. With the same
buffers and wire on every row's way, the rows see the clock together at every
corner: a serial spine that reached the rows one after another, with balance
chains of small buffers on the upper rows, balanced them at SS but left the
last row 52 ps after the first at FF, since buffers speed up at FF more than
wire. Each row's trunk buffer drives one balance link, which drives a BUFx24
halfway between the spine and each partition clock pin of the row and a delay
chain for the top's registers nearest that row. Both chains end on a BUFx12f,
and links are added and taken at their start. After the tree is built the
balance chains gain links where a row's partition clock pins come before the
latest row's, and each register chain is sized, up or down, until the row's
registers are clocked at the middle of the earliest and latest partition
register that the slow view gives. The tree builder grows the trees below the
register chains and the clock gates.

The clock budget that follows, at the clock tree stage of the top's flow
(cts-top-56), is: the partition clock pins at 470 to 477 ps at SS and 322 to
326 ps at FF, the partition's own insertion to the middle of its registers
(331 ps at SS from its slow view) on top of that, and the top's registers
aimed at the same sum, 783 to 898 ps at SS and 507 to 559 ps at FF. The 5%
derates on the register latency, about 80 ps at SS and 53 ps at FF, are what
each header input's hold delay must cover, since input and output budgets
are counted from the register nearest the mean arrival and have no common
clock path with the capturing register.

Before the top's tree is built, each clock gate is moved to the mean of the
registers it clocks, unless that mean lies inside a partition, so that every
gated tree starts beside its registers; the placer had drawn the first row's
table copy gates together to their enable logic, up to 120 um from their
registers.

The registers of each row are cut into taps of at most 40 um along their
strip, band or spine part, each with a zone buffer for its strip or band and
a delay chain of its own that brings the tap's registers to the row's target.
Each load of the row, register-group and zone nets more than 60 um from its
driver, and each gate zone off a trunk buffer, is reached over a branch of
repeaters 60 um apart, so that every tap's delay is mostly buffers and a
balance made at the slow corner holds at the fast one. The clock gates' taps are fed from the row's trunk
buffer ahead of the row's chains, and they do not set the row's register
chain. Like every other tap, each gate tap then gains links until its
registers reach the row's target. When a row's register chain is down to one link and its latest tap is
still after the target, every partition clock pin buffer gets the same
number of links ahead of it. The nets from the clock port to the partition
clock pins (the spine, its legs, the row trunks and the pin branches) are the
project's own buffers, so the top's global route set-up gives them the
double-spacing rule that the tree builder gives the root nets of the trees it
grows. The partition's tree is the tree builder's alone and has no such nets.

A partition obstructs M2 to M6, so no horizontal top wire crosses one. During
global placement each register of the east partition's input bus is held in
the channel band below its row and each register of the west partition's
output bus in the band above its row, so that each of their nets runs along a
strip and the channel or along the channel and the spine. The global router
takes M7 away over a macro whose layer below is blocked while M7 is the top of
its range, so for the top's global route M8 joins the range behind an
obstruction over the whole die, and the range returns to M7 before detailed
routing. The global placer sees no rows in the spine beside the partitions, so
that no cell is placed where its nets would have to cross a partition to reach
a strip at the same height; the rows come back before legalization, for the
buffers beside the partitions' pins. The top's scan chains take their
registers channel band by channel band and, between two bands, along the
strip, so that no scan hop crosses a partition horizontally.

The west strip holds the header input registers, the first register stage
of the partition inputs and each row's tenant table copy and match. The 5%
derates on the top's register latency leave each header input about 53 ps
of hold to cover at FF, which the clock tree stage repairs with about six
BUFx2, the slowest buffer that the kit's don't-use list leaves, next to the
input's register. Placed freely, the strip's cells gathered beside each row's
header pins and left the stretches near the channels almost empty, and the
hold buffers then filled those bands to 87% of their area. After global
placement the strip is therefore read as one line along its height, cut at
the channel mouths, in which each cell takes the length that its area fills
at 55% of the strip's width and each register that a header input reaches
through buffers takes the area of ten BUFx2 more. The cells keep their order
and their row's stretch and move as little as that allows (the single-row
step of the Abacus legalizer); the crossing registers held in the channel
bands stay where they are. Spread evenly over the whole strip instead, the
cells moved 37 um on average and overflowed the global route beside the
first row's partition pins, and spread over the mouths they overflowed it at
the mouth below the first row.

The routed partition's hold at the fast corner is repaired on its extracted
parasitics by giving cells on the failing paths the next slower threshold
flavour of the same layout, so that no wire moves.

Inside the partition the tree builder grows the register tree and the clock
gates' trees. The memories' clock pins are taken off the net before the tree
is built. Each memory then gets a buffer of its own beside its pins, fed from
the register tree net whose arrival brings it nearest its target. The target
is the registers' mean arrival less the memory's advance:

.. list-table::
   :header-rows: 1

   * - memories
     - advance
   * - lookahead copies (``u_look_0`` to ``u_look_3``)
     - 30 ps
   * - every other memory
     - 0

The lookahead copies start the index stage of the transition loop, and the
only paths into them with less than 110 ps of setup slack at the clock tree
stage are the descriptor memory's read data into their read address, with
30 ps. Every other memory has a path in within about 30 ps of zero, or
addresses a memory in the next cycle that has. Memory inputs need 50 ps of
hold, so no memory is aimed later than the mean. Before the tree, the ideal
clock carries each advance as a latency at the memory's clock pins, so that
placement times the same paths. Each memory clock buffer (BUFx24) draws about
40 uW, so it is placed centred on the nearest M5 VDD strap whose row holds
it. Left 1.3 um along the rail from a strap, such a buffer dropped 0.60% of
the supply, over the partition's 0.5%. The clock tree stages of both levels
repair hold with the cells that the kit's don't-use list allows, so the kit's
hold buffers (HB1xp67 to HB4xp67) are not used.

Partitions have M1 and M2 rails and M5 and M6 straps, with their supply pins
on M6, and route signals on M1 to M6. The top adds M7 straps and an M8 and M9
mesh and routes signals on M1 to M7. Power is fed at a bump array on M9 with a
pitch of at most 40 um on each rail. The static drop limit of 3% per rail is
shared out as 0.5% to the partition and 2.5% to the top. Every SRAM macro
counts 3 mW, and each partition instance counts in the top's analysis with the
power of its own run, SRAMs included.

The top's grid is given in the table below. The drop analysis draws each
partition's current at the middle of its M6 supply pins, so the M7 pitch
divides the distance between the two partition columns' middles (5.34 um at
the frozen outline) and a VSS and a VDD strap stand 0.544 um either side of
every partition's middle. The bump columns alternate VDD and VSS, with five
rail pitches (34.176 um) between the two partition columns' middles, a VDD
column just west of each middle and a VSS column just east of it. Rows are
40 um apart on each rail, VSS half a pitch from VDD, and each bump has a 16 um
pad over at least two M9 stripes of its rail. The core straps end half a row
halo (0.54 um) from a partition, so that they reach the rail at the edge of
the first row beside it.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of each rail (um)
   * - M5 (top)
     - vertical
     - 0.12
     - 5.4
   * - M6
     - horizontal
     - 0.288
     - 5.4
   * - M7
     - vertical
     - 0.544
     - 5.34, aligned to the partitions' middles
   * - M8
     - horizontal
     - 2.0
     - 8.0
   * - M9
     - vertical
     - 2.0
     - 8.0

Sizes and margins
=================

Latency
-------

The walk cannot start before the fourth beat is written at cycle 6, and waits
up to 6 more cycles for a frame boundary, so S is 6 to 12. The last of the six
lookups is issued at S + 25 and its program read at S + 30. The last step
reads its window at S + 31, selects at S + 32 and writes the vector at S + 33.
The partition output register and the top output register add two cycles for
each beat, so the second beat reaches the east pins at S + 36, which is 48 for
S = 12.

Slots and vector registers
--------------------------

Packets start at least 7 cycles apart, so at most one walk starts in each
frame. A header slot is held from cycle 3 to at most cycle 43, 41 cycles, which
covers at most 6 frames. A vector register is held from S + 8 to cycle 47,
which is at most 33 cycles for S = 6, so at most 5 packets hold one at once.
Eight slots give a power-of-two row address and 5 registers are the fewest
that work.

Stage margins
-------------

Each stage of the flow closes at zero slack with its own setup margin on top
of the sign-off uncertainty of 28 ps: 95 ps at placement, 57 ps after clock
tree synthesis and 29 ps after global route. These are 10%, 6% and 3% of
941 ps, rounded up.

Extractors
----------

Each extractor adds about 2,560 cells to a partition at synthesis. With
``EXTRACTORS`` at 2 to 6 the synthesized partition has 20,407, 22,532,
25,231, 27,762 and 30,365 cells (macros and clock gates included), so 4 comes
nearest the 24,000 cells of the estimate and is the value built.

Partition and die size
----------------------

The outline below is fixed at RTL freeze. It is derived from the routed
partition, whose cells and macros fill 55.8% of the 153.36 um square core
(23,519 um2), so 13,124 um2 with the clock tree, hold, scan and repair cells.
At 53% this needs a core of 24,762 um2, 157.36 um square, and a partition of
159.52 um with the 1.08 um core margin on each side. Partition sides are whole
steps of 1.728 um (nine pitches of the 0.192 um grid), so the choice lies
between 92 steps (158.976 um, 53.4%) and 93 steps (160.704 um, 52.2%). The
nearer, 92 steps, is the frozen size.

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area
   * - partition
     - 158.976
     - 158.976
     - 25,273 um2
   * - partition core
     - 156.816
     - 156.816
     - 24,591 um2 (53.4% in cells and macros)
   * - die
     - 354.048
     - 707.904
     - 0.2506 mm2

The die is two partitions and one channel wide, plus the west and east
strips, and four partitions and three channels high, plus the north and south
strips:

- width: 2 x 158.976 + 11.904 + 2 x 12.096 = 354.048 um
- height: 4 x 158.976 + 3 x 11.904 + 24.192 + 12.096 = 707.904 um

The die keeps the ratio 1:2. The first full layout pass ran at the earlier
size of 155.52 um (90 steps), a die of 347.136 x 694.08 um. The flow
configuration and the floorplan section give the frozen outline from the
second layout pass on.
The partition routed at the frozen outline fills 53.3% of its core in cells
and macros (53.8% with taps).

Channel tracks
--------------

An 11.904 um channel holds 330 horizontal tracks on M2, 248 on M4 and 186 on
M6 (pitches of 36, 48 and 64 nm), 764 in all, and as many vertical tracks on
M3, M5 and M7. A half-channel carries an input bus of 271 wires (256 data,
valid, start, hit, tenant and root) or an output bus of 258, with the row's
table bus branch and scan wires, about 350 wires or 46% of its tracks. The
spine beside a jog carries about 370 wires, 48% of its tracks.

Tenant match placement
----------------------

Every port's VLAN compare reads the VLAN ID and mask of all 16 entries, and
its priority logic the mode, valid bit, port mask bit and root of all 16, so a
port's match needs 576 table bits. With one table for all eight ports in the
west strip, the placer spread about 7,600 cells of table and match logic over
217 to 563 um of the strip, and 553 nets crossed one line of it at 400 um
(place-top-22). The strip is 12.096 um wide, which gives 336 vertical tracks on
M3, 252 on M5 and 189 on M7, 777 in all, before the power straps and pin access
take their share. The global route kept its overflow there (grt-top-30).

A single table held next to the table bus root in the north strip brought the
traffic down to each port's tag bytes and result, but left the furthest port's
tag registers 650 um from it. Repeated wire takes about 0.75 ps/um at the slow
corner, so that path missed placement by 535 ps (place-top-31). No place in the
strip within about 300 um of every port has room for the 1,100 um2 of table and
match logic.

Each row of partitions therefore has its own copy of the table, and the
placer puts each copy with the compare and priority logic of the row's two
ports in the row's west strip, since every one of their nets ends in that
row. The result registers stay by their partition as crossing registers, so
each match path is a path inside its row. Held in placement regions of the
strip during global placement instead, the copies and the rest of the die
diverged (GPL-0305, place-top-32 and -33), so no region is used.

The tenant write bus (strobe, index and data) runs down the strip with one
register stage for each row, because one cycle from the bridge in the north
strip to the last row's copy, about 650 um, missed placement by 387 ps
(place-top-34). Each row delays the strobe by the stages still to come below
it, so every copy is written on the same edge, four cycles after the bridge's
strobe. Index and data are taken from the row's own stage. The bridge holds
them from the start of one tenant access to the start of the next, which
comes no sooner than a whole APB transfer later, so each copy sees the same
values on that edge. The transfer ends only after its acknowledge has crossed
back to ``pclk``, at least two ``pclk`` cycles later, so the copies are
written before it ends.

Reads come from the first row's copy. The read from the bridge's index in
the north strip through the copy's read multiplexer missed placement by 154 ps
in one cycle (place-top-37), and by 271 ps with the index registered again
beside the copy, whose select tree spans the copy (place-top-39). The bridge
therefore holds the index through the access and takes the read data three
cycles after it sets the index, and the read is a two-cycle path.

Each port's match takes its tag bytes from a copy register beside the row's
tenant table copy, loaded on every beat. The compare registers hold the first
beat's result in the cycle that the partition samples it, so no enable is
needed, and none comes from ``hdr_valid`` or ``hdr_sop``: with an enable, those
inputs' hold repair delayed all 32 copy registers and set the worst path at
global route (-228.1 ps, grt-top-35).

.. list-table::
   :header-rows: 1

   * - line across the west strip
     - nets wholly in the strip (place-top-22, one table)
     - nets wholly in the strip (place-top-35, a copy per row)
   * - 100 um
     - not measured
     - 171
   * - 250 um
     - 342
     - 164
   * - 400 um
     - 553
     - 170
   * - 600 um
     - 21
     - 173

The strip's 777 vertical tracks carry at most 323 such nets (at 520 um,
inside the crossing band below row 0) after the change.

RTL freeze
==========

The RTL is frozen at commit ``0d5952a``, the last change to ``rtl/`` (the
APB bridge ends its hold only on an echo of the current hold). The outline of
the section Partition and die size is frozen with it. From then on an RTL
change needs a reason from a report, a review finding or a failing test, and
CI adds coverage to its sign-off run.

One such change followed: the tenant table's four copies and the write bus's
register stage for each row (Tenant match placement), whose reason is the
top's global route overflow at the west strip (grt-top-30, route-top-30) and
the placement runs place-top-31 to -34. It was reviewed as rows T1 to T4 of
the design review table.

A second change followed: the partition's miss counter registers its event
and counts it one cycle later (Clocks), whose reason is the partition's clock
tree stage in part-clock-4, which missed its margin by 17.7 ps at that
counter's gate enable from ``hdr_hit``. A register enable in place of the gate
was tried first and failed: synthesis folded the event into the increment's
carry chain, and the clock tree stage missed by 357.6 ps at the counter's top
bit. It is row T5 of the design review table.

A third change gives the core reset's pipeline a copy for each row of
partitions (Resets). Its reason is grt-top-35, where the single last stage in
the north strip reached the far rows' tenant table copies and table bus
registers 209 ps late at the global route's margin. A copy of the last stage
alone was tried first (place-top-36): the first stage then fed the far
partitions and the row copies 190 ps late at placement. Every register is
reset on the same edge as before. It is row T6 of the design review table.
A fourth change makes the tenant read a two-cycle path, with the tenant
access one cycle longer, and loads the match's tag byte copies on every beat
(Tenant match placement). It is rows T7 and T8.
