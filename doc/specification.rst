Split-bearer router specification
=================================

The split-bearer router takes user-plane packets of 512 split bearers from the
SDAP/QoS neighbor, gives each one a PDCP COUNT and an NR-U sequence number on
the master (MN) or secondary (SN) leg, prepends the PDCP header, the NR RAN
container and the GTP-U/UDP/IPv4 outer header, and sends it on the MN or SN
egress stream to the cipher-and-transport neighbor. Delivery-status reports
from the transport neighbor update each leg's window. The chip carries eight
routers, one per user-plane pipeline.

The block is built in ASAP7 at 1.0 GHz as three hardened levels and holds 27
SRAM macros. What you see at its ports and in its registers is in the
Interface page. The partition ports and the bank pipeline rules are in the
Partitions page. This page gives the structure, the budgets and the
floorplan that those rules follow from.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells, first plan
     - cells, corrected plan
     - macros
   * - top
     - ``sbr_router``
     - 1
     - 12,000 of its own
     - 21,000 of its own
     - none directly
   * - bank partition
     - ``sbr_bank``
     - 4 (``u_bank0`` to ``u_bank3``)
     - 21,000 each
     - 29,500 each
     - 6 each
   * - header partition
     - ``sbr_header``
     - 1 (``u_header``)
     - 19,000
     - 32,000
     - 3

The first plan totalled about 115,000 placed cells. The first synthesis of
every level came to about 201,000 synthesized cells with ``FB_QUEUE_DEPTH`` at
8, the low end of its range, so the plan is corrected to those counts. The
parameter is the only size setting, and it moves each bank by about 1,200
cells. Four things account for the difference:

* ASAP7's only flops with a scan twin have a QN output alone, so about one
  cell in six is an inverter.
* Every partition port is a two-entry buffer, as the port rules require, and
  both 311-bit egress streams have one. The header partition holds 11,100
  flops against the 8,400 of the first estimate.
* Each memory's read data has a test-mode bypass register (768 flops in a
  bank).
* The bank's response FIFO of 8 entries of 156 bits covers the longest wait
  at the return merge.

The function is unchanged. The synthesis record in runs/ has the counts of
each level.

Data flow
---------

A data packet enters the top's ingress port. Its first beat gives the bearer
and length, which become a request to bank ``bearer[1:0]``. Its beats go to
the header partition's payload port at once, and the bank number is pushed
into the order queue. The bank assigns COUNT, leg and SN and returns a
response. The return merge pops the order queue and passes each response, in
ingress order, to the header partition as a descriptor. The header partition
reads the peer entry, builds the 51-byte outer header, realigns the payload
behind it and sends the packet on the chosen stream.

Configuration packets (bearer 1023) are decoded at the top into operations.
Bank operations travel with the packets through the dispatcher, so a write
takes effect before every later packet of its bearer. Reads take order queue
entries of their own, and their data leaves as a one-beat response on the MN
stream in ingress order.

Reports go from the feedback port to the bank's feedback queue. The bank's
operation pipeline takes requests and reports in one order, so every
read-modify-write of bearer state is ordered.

A report reaches B0 four cycles after ``fb_*`` takes it, and an operation
three cycles after ``in_*`` takes its first beat. At worst a report finds
``FB_QUEUE_DEPTH + 4`` reports ahead of it (the feedback queue, the bank's
two-entry port buffer, the top's one report register and the other entry of
the top's port buffer). Each takes six cycles at B0, because its bitmap clear misses the
updater's word (three cycles) and the round robin gives every other turn to
a packet of another bearer that also misses. A report is therefore issued
ahead of every operation that enters ``6 * FB_QUEUE_DEPTH + 24`` cycles after
it, 72 cycles at the default depth of 8. Bank counters count at B4 in that
same order. ``reports_in`` counts a report as it leaves the top's port
buffer, at most 12 cycles after it was taken.

Bank
----

Each bank holds 128 bearers in six macros.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - word
     - use
   * - ``ctx_a``
     - ``fakeram7_128x64``
     - next COUNT and leg policy
     - read and written per assignment
   * - ``ctx_b``
     - ``fakeram7_128x64``
     - MN and SN TEIDs
     - read per assignment, written by configuration
   * - ``win_mn``, ``win_sn``
     - ``fakeregfile_128x64``
     - window state of one leg
     - both read per operation, one written
   * - ``bmp_0``, ``bmp_1``
     - ``fakeram7_64x256``
     - in-flight bitmap of even and odd local indices, MN half in bits 127:0
     - read-modify-write by the bitmap updater

The pipeline has seven stages (B0 to B6) and forwards every write that a
later read could miss. The bearer state computed at B3 goes straight to the
next operation of the same bearer, so one bearer is assigned on consecutive
cycles. The single-port ``ctx_a`` needs a read and a write for every
assignment, so operations of different bearers that read it are issued two
cycles apart. At the stated rates a bank sees at most one packet every two
cycles (a 64-byte packet has two ingress beats), so this rule costs no
throughput there. A stream of one-beat packets to one bank leaves at one
every two cycles or at the bitmap updater's pace, whichever is slower. The
updater serves one packet at a time, in three cycles when the packet's
bitmap word is not the one that it keeps for that macro (``bmp_0`` keeps a
word of an even local index, ``bmp_1`` of an odd one), and in one cycle
otherwise.

The leg rule and the report rule are in the Interface page. Bytes in flight
is an estimate because the memories hold no length for each SN. A report
sets it to the outstanding SNs times the mean length. Its error is bounded
by the SNs outstanding at the last accepted report and those retired since,
so it grows only while SNs are retired without an accepted report.

Header partition
----------------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
   * - ``peer``
     - ``fakeram7_64x256``
     - peer header table, 64 entries of 128 bits
   * - ``pay_lo``, ``pay_hi``
     - ``fakeram_256x128``
     - payload overflow store, 256 beats, low and high halves

Two single-port macros of 128 bits give one 256-bit access per cycle, which
cannot carry a write and a read of payload in every cycle. Payload therefore
passes a cut-through register FIFO of 24 beats, which covers the 21-cycle
latency bound plus the longest wait at the bank's B0. The SRAM pair extends
it while egress is stalled or a descriptor is late. While the store holds
data, new payload goes behind it and the store is read in every cycle in
which the register FIFO has room, so it drains at the egress rate.

Latency
-------

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - top ingress port register
   * - 1
     - dispatch register, order queue push
   * - 2
     - bank request register (B0)
   * - 3 to 8
     - bank B1 to B6
   * - 9
     - top return register
   * - 10
     - merge register
   * - 11
     - header descriptor register
   * - 12 to 13
     - peer header table read
   * - 14 to 16
     - length, checksum and header assembly
   * - 17
     - realignment and leg select
   * - 18
     - egress port register

The plan takes 18 cycles against the limit of 21. The three spare cycles are
kept for relay registers on long top-level wires. The testbench measures the
figure.

Throughput
----------

The outer header is 51 bytes. A 64-byte packet therefore leaves in
``ceil(115 / 32) = 4`` beats and a 1,500-byte packet in
``ceil(1551 / 32) = 49`` beats. At one 64-byte packet every 4 cycles, or one
1,500-byte packet every 49 cycles, the egress stream carries a beat in every
cycle, so the header partition must build the next header while the current
payload leaves. Ingress carries 2 and 47 beats for these packets, so it has
room to spare.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - mbist
     - reaches
   * - ``clk``
     - 1.0 GHz
     - 200 MHz
     - 1.0 GHz
     - every level
   * - ``tck``
     - 50 MHz
     - 200 MHz
     - 50 MHz
     - the top's test-clock interface only

``tck`` is asynchronous to ``clk``. A four-phase request and acknowledge with
two-flop synchronizers carries the memory test start into ``clk`` and the done
back into ``tck``. The fail flags are stable before done rises, so they cross
as data qualified by the synchronized done.

ASAP7 scan flops have no asynchronous reset, so every flop uses a synchronous
reset. Each reset port goes through a two-flop synchronizer in its own domain.
The core reset then reaches each partition through one registered stage and
two more inside the partition, so a partition is released last. The minimum
reset lengths in the Interface page cover those stages.

Case analysis sets ``test_mode`` and ``scan_en`` in every mode.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - BIST select
   * - func
     - 0
     - 0
     - functional
   * - mbist
     - 0
     - 0
     - free
   * - shift
     - 1
     - free
     - free

Leaving ``scan_en`` free in shift times both the shift paths and the capture
paths through the memory bypass registers at 200 MHz. Leaving the BIST select
free in mbist times its switching and the BIST and functional memory paths at
1 GHz.

Memory test and scan
--------------------

Each memory sits in a wrapper with its BIST multiplexers between the
functional input registers and the macro pins, so no functional read or write
gains a cycle. In test mode the read data comes from a bypass register that
captures the macro inputs, so the macro inputs are observable and its outputs
controllable. Each partition has a BIST engine that runs a March C- on all
its memories in parallel. The deepest memory has 256 words, so a march takes
about 2,600 cycles against the limit of 20,000.

Every flop is on a scan chain. Each partition has 8 chains and the top has 8
of its own, 48 in all, balanced within 110% of their level's mean. A lockup
latch joins flops of different clocks, no chain ends on a synchronizer's
first stage, and every clock gate is an ICG whose test enable is
``scan_en``.

Floorplan
---------

.. code-block:: text

    north
    +---------+--+---------+--+---------+--+---------+
    | u_bank0 |  | u_bank1 |  | u_bank2 |  | u_bank3 |
    +---------+--+---------+--+---------+--+---------+
    | spine: dispatch, merge, feedback distribution   |
    +-------------+-------------------+---------------+
    | ingress     |     u_header      | feedback,     |
    | port logic  |                   | MBIST, test   |
    +-------------+-------------------+---------------+
      in_*   clk    mn_*      sn_*       fb_*   test

Every top port lies on the south edge, west to east: ingress, clock and
reset, MN egress, SN egress, feedback, test, each bus in ascending bit order.
The spine is a band of top logic about 30 um high, because at its busiest
point it carries about 500 wires east and west, more than a 12 um channel on
M2, M4 and M6 can hold. Channels between banks are plain and at most 12 um
wide.

In a bank the two bitmap macros sit in the north corners and the context and
window macros along the east and west edges, each turned so that its pins
face the logic. The bank's ports lie on its south edge. In the header
partition the payload macros stand along the east and west edges and the peer
table on the north edge. Its descriptor port is on the north edge, the
payload port on the west edge and the egress ports on the south edge, over
the top's MN and SN pins.

The first outlines count scan flops at 0.36 um2, other cells at 0.08 um2,
five hold buffers on every macro input, and the macros, at the starting
utilization of 52% for a bank and 54% for the header partition. That gives a
bank of about 98 x 151 um and a header partition of about 175 x 92 um, which
fits the 84 um height of the payload macros. The die is then about 448 x 280
um (1.6:1). The outlines are set again from the first synthesis and the die
is fixed at RTL freeze.

Partitions route M1 to M6 and carry power on M1 and M2 rails and M5 and M6
straps, with power pins on M6. The top routes signals up to M7, joins
partition pins with M7 straps and carries power on an M8 and M9 mesh.

Power
-----

The static drop limit of 3% per rail is shared as 2.5% for the top and 0.5%
for each partition, because the drops of the levels add and a partition fed
over its own pins drops a few tenths of a percent. The top is fed from the
chip's bumps above the router. VDD and VSS bumps each stand on a 50 um square
grid, VDD bumps at (25 + 50i, 25 + 50j) um from the die origin and VSS bumps
25 um further in x and y, and each bump is modelled as points spread over a
16 um pad on the M9 straps, which are centred on the bumps. The SRAMs are counted at 3 mW
(128x64 and the register file), 5 mW (64x256) and 6 mW (256x128), which are
estimates.

Partition budgets
-----------------

Partition ports are timed with 650 ps of input and output delay at the
partition, which leaves 350 ps inside for the port flop and its buffer. The
top's clock tree delivers ``clk`` to each partition's clock pin earlier than to
the top's flops by that partition's own insertion delay, so that port
registers on both sides of a boundary see one edge. Flat timing across the
levels is the check.

Where the block's flat timing uses more of the cycle outside a partition
than 650 ps, or gives an output less than 0 ps of hold outside, the
partition's own constraints take that group's measured budget, widened by at
least 10 ps and rounded out to 5 ps. This only tightens a partition's
constraints. The groups and their figures are in the integration notes,
section Partition budgets; each partition's SDC holds them as a table that
``make port-budgets`` reads.

One input has less outside instead: the bank's ``rsp_ready`` has 450 ps
outside and 550 ps inside. It enables the clock gate of the bank's 179
response send registers, and with 650 ps outside the flow had to delay that
gate's clock, which put those port registers 30 to 35 ps after the bank's
other port registers. The top drives ``rsp_ready`` from a register and used
247.7 ps outside in the block's flat timing (closure 2 layouts).

The port registers on both sides of a boundary are held to 30 ps of their
mean clock arrival at the slow and the fast corner (``make port-skew``). The
clock trees are built for it: the top's register tree has its early branches
delayed to its late ones, each partition's early port registers get one
buffer at their leaf buffers, and each partition's clock feed at the top is
trimmed to the boundary's mean.

Verification
------------

The Python reference model (model/) states the block's function at the
transaction level and writes the directed cases in tests/cases/. The
self-checking testbench (tb/) drives the top, checks every egress packet
against those cases and against its own scoreboard, and measures latency,
throughput and the memory test length. The bank's message ordering and its
pipeline were model-checked in Murphi before the RTL was written (Models
page). What each level's sign-off checks is listed in the README.
