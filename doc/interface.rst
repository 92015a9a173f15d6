Interface
=========

This page states what you see at the ports of ``sbr_router`` and in its
configuration registers. It is the reference for the testbench and for the
reference model. Byte 0 of every 256-bit beat is bits 7:0, byte 1 is bits
15:8, and so on. Multi-byte header fields are sent in network order, most
significant byte first. Field positions inside a word are given as bit ranges
of that word.

Ports
-----

Every port lies on the south edge of the block. All inputs and outputs except
``tck``, ``trst_n``, ``mbist_start``, ``mbist_done`` and ``mbist_fail`` are
timed to ``clk``.

.. list-table::
   :header-rows: 1

   * - group
     - port
     - direction
     - width
     - meaning
   * - ingress
     - ``in_valid``, ``in_ready``
     - in, out
     - 1, 1
     - a beat is transferred in a cycle in which both are high
   * -
     - ``in_data``
     - in
     - 256
     - packet bytes, byte 0 first
   * -
     - ``in_last``
     - in
     - 1
     - last beat of the packet
   * -
     - ``in_empty``
     - in
     - 5
     - unused bytes at the top of the last beat; 0 on other beats
   * -
     - ``in_bearer``
     - in
     - 10
     - bearer, valid with the first beat
   * -
     - ``in_length``
     - in
     - 16
     - packet length in bytes, valid with the first beat
   * - clock, reset
     - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock, core reset (active low)
   * - MN egress
     - ``mn_valid``, ``mn_ready``
     - out, in
     - 1, 1
     - a beat is transferred in a cycle in which both are high
   * -
     - ``mn_data``, ``mn_last``, ``mn_empty``
     - out
     - 256, 1, 5
     - as on ingress
   * -
     - ``mn_bearer``
     - out
     - 10
     - bearer, valid with the first beat; 1023 on a read response
   * -
     - ``mn_count``
     - out
     - 32
     - PDCP COUNT for ciphering, valid with the first beat
   * -
     - ``mn_offset``
     - out
     - 7
     - first ciphered byte, valid with the first beat
   * - SN egress
     - ``sn_*``
     - as MN
     - as MN
     - as MN; the SN stream carries no read response
   * - feedback
     - ``fb_valid``, ``fb_ready``
     - in, out
     - 1, 1
     - a report is transferred in a cycle in which both are high
   * -
     - ``fb_data``
     - in
     - 64
     - delivery-status report
   * - test
     - ``tck``, ``trst_n``
     - in
     - 1, 1
     - test clock, test reset (active low)
   * -
     - ``mbist_start``, ``mbist_done``
     - in, out
     - 1, 1
     - memory test handshake, timed to ``tck``
   * -
     - ``mbist_fail``
     - out
     - 27
     - one fail flag per memory instance, timed to ``tck``
   * -
     - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - static test mode, scan shift enable
   * -
     - ``scan_in``, ``scan_out``
     - in, out
     - 48, 48
     - scan chains

Every stream follows the same rules. Once ``*_valid`` is high it stays high,
with the other outputs of the stream unchanged, until the beat is taken. A
sender never waits for ``*_ready`` before raising ``*_valid``. The router
drives ``*_valid`` of an egress stream low between packets only when it has no
beat to send.

Ingress
-------

Bearers 0 to 511 carry data. Bearer 1023 carries configuration operations.
Packets on bearers 512 to 1022 are dropped and counted in
``top.bearer_drops``. A data packet must have a length of 1 to 9,000 bytes,
and its number of beats and ``in_empty`` must agree with ``in_length``. A data
packet of another length is dropped and counted in ``top.config_errors``.

Bearer ``b`` belongs to bank ``b[1:0]`` and has the local index ``b[8:2]``
there.

Egress packet
-------------

Every data packet that is not dropped leaves on the MN or the SN stream as
the 51-byte outer header followed by the ingress bytes unchanged.
``*_count`` holds the packet's PDCP COUNT, ``*_offset`` is 51 and
``*_bearer`` is the ingress bearer. The packet has ``ceil((51 + L) / 32)``
beats for a length of ``L`` bytes, so a 64-byte packet has 4 beats and a
1,500-byte packet 49. The unused bytes of the last beat are free.

.. list-table::
   :header-rows: 1

   * - bytes
     - field
     - value
   * - 0
     - IPv4 version and header length
     - 0x45
   * - 1
     - type of service
     - peer ``tos``
   * - 2 to 3
     - total length
     - 51 + L
   * - 4 to 5
     - identification
     - 0
   * - 6 to 7
     - flags and fragment offset
     - 0x4000 (do not fragment)
   * - 8
     - time to live
     - peer ``ttl``
   * - 9
     - protocol
     - 17 (UDP)
   * - 10 to 11
     - header checksum
     - see below
   * - 12 to 15
     - source address
     - peer ``src_addr``
   * - 16 to 19
     - destination address
     - peer ``dst_addr``
   * - 20 to 21
     - UDP source port
     - peer ``src_port``
   * - 22 to 23
     - UDP destination port
     - peer ``dst_port``
   * - 24 to 25
     - UDP length
     - 31 + L
   * - 26 to 27
     - UDP checksum
     - 0
   * - 28
     - GTP-U flags
     - 0x34 (version 1, PT, E)
   * - 29
     - GTP-U message type
     - 0xFF (G-PDU)
   * - 30 to 31
     - GTP-U length
     - 15 + L
   * - 32 to 35
     - TEID
     - MN or SN TEID of the bearer
   * - 36 to 38
     - sequence number, N-PDU number
     - 0
   * - 39
     - next extension header type
     - 0x84 (NR RAN container)
   * - 40
     - extension length
     - 2 (8 bytes)
   * - 41 to 42
     - PDU type 0 (DL USER DATA) and flags
     - 0
   * - 43 to 45
     - NR-U sequence number
     - the leg's SN
   * - 46
     - padding
     - 0
   * - 47
     - next extension header type
     - 0
   * - 48 to 50
     - PDCP data PDU header, 18-bit SN
     - 0x80 or COUNT[17:16], COUNT[15:8], COUNT[7:0]
   * - 51 onwards
     - PDCP SDU
     - the ingress bytes

The header checksum is ``~fold(partial_checksum + total_length)``, where
``fold`` adds the carries of a 16-bit one's-complement sum back in. Software
computes ``partial_checksum`` of a peer as the one's-complement sum of the
IPv4 header words other than total length and checksum: 0x4500 or ``tos``,
0, 0x4000, ``ttl`` * 256 + 17 and the four halves of the two addresses.

Delivery-status report
----------------------

.. list-table::
   :header-rows: 1

   * - bits of ``fb_data``
     - field
   * - 8:0
     - bearer
   * - 9
     - leg (0 MN, 1 SN)
   * - 33:10
     - highest delivered NR-U SN
   * - 63:34
     - desired buffer size in bytes

Reports of a bearer are taken in the order in which they arrive. The block
passes one report at a time to the four banks, so a report for a bank whose
feedback queue is full holds back the reports of every bank, and ``fb_ready``
falls once two more reports have been taken.

Configuration operations
------------------------

Every beat of a bearer-1023 packet holds one operation. A beat's fields are:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - opcode: 1 write, 2 read
   * - 7:4
     - target
   * - 17:8
     - index
   * - 31:24
     - tag, returned in the response
   * - 191:64
     - data (128 bits)
   * - other
     - reserved, written 0

``in_length`` of a configuration packet is 32 times its number of beats. Its
last beat is full when that beat's ``in_empty`` is 0 and ``in_length`` is 32
times the packet's beats. Otherwise the last beat's operation is ignored and
counted in ``top.config_errors``, and the beats before it act.

.. list-table::
   :header-rows: 1

   * - target
     - name
     - index
     - write
     - read data
   * - 0
     - bearer setup
     - bearer
     - sets up the bearer (below)
     - next COUNT, policy, MN TEID, SN TEID
   * - 1
     - bearer update
     - bearer
     - replaces policy and TEIDs only
     - as target 0
   * - 2
     - window
     - bearer
     - not allowed
     - ``win_mn`` in 63:0, ``win_sn`` in 127:64
   * - 3
     - bitmap
     - bearer in 8:0, leg in 9
     - not allowed
     - the leg's 128-bit in-flight bitmap, bit ``i`` for SNs whose low 7 bits are ``i``
   * - 4
     - bank counters
     - bank in 1:0
     - not allowed
     - ``packets_dropped``, ``reports_ignored``, ``overruns``, ``retired_sns`` (32 bits each, from bit 0 up)
   * - 8
     - peer
     - peer in 5:0
     - writes the entry and marks the peer valid
     - the entry
   * - 9
     - header counters
     - 0
     - not allowed
     - ``peer_drops``, ``mn_packets``, ``sn_packets``, ``responses_sent``
       (``mn_packets`` and ``sn_packets`` count data packets sent on each
       stream, and read responses are counted only in ``responses_sent``)
   * - 12
     - top counters
     - 0
     - not allowed
     - ``bearer_drops``, ``config_errors``, ``packets_in``, ``reports_in``

An index bit that the table does not name must be 0, and a bearer index is 0
to 511. Any other opcode, target or index, a write to a read-only target, and
a last beat that is not full, is ignored and counted in
``top.config_errors``. It gets no response.

Bearer setup and update data:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - next COUNT
   * - 33:32
     - mode: 0 disabled, 1 MN only, 2 SN only, 3 split
   * - 39:34
     - MN peer index
   * - 45:40
     - SN peer index
   * - 50:46
     - MN base delay
   * - 54:51
     - MN rate shift
   * - 59:55
     - SN base delay
   * - 63:60
     - SN rate shift
   * - 95:64
     - MN TEID
   * - 127:96
     - SN TEID

A bearer setup writes the context, clears both legs' windows and bitmaps,
and marks the bearer configured. A window after setup holds next SN 0,
delivered SN 0xFF, bytes in flight 0, desired buffer size 32 (64 KB) and mean
length 0. A setup of a bearer that is already configured starts its SNs again at 0,
and a report of the earlier setup that is still on its way would then be
taken for the new SNs. Before you set up a live bearer again, disable it by
an update and wait until its reports have stopped. A bearer update changes
only the policy and the TEIDs. The bearer's
COUNT, SNs, windows and bitmaps run on. An update of a bearer that is not
configured is ignored and counted in the bank's ``packets_dropped``.

Window word (``win_mn`` and ``win_sn``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - unit
   * - 23:0
     - next NR-U SN
     -
   * - 31:24
     - delivered SN, low byte
     -
   * - 47:32
     - bytes in flight
     - 32 bytes
   * - 57:48
     - desired buffer size, saturating
     - 2 KB
   * - 63:58
     - mean packet length
     - 32 bytes

Peer entry:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - ``src_addr``
   * - 63:32
     - ``dst_addr``
   * - 79:64
     - ``src_port``
   * - 95:80
     - ``dst_port``
   * - 103:96
     - ``tos``
   * - 111:104
     - ``ttl``
   * - 127:112
     - ``partial_checksum``

Read response
-------------

Each read leaves on the MN stream as a one-beat packet with ``mn_bearer``
1023, ``mn_count`` 0, ``mn_offset`` 0, ``mn_empty`` 0 and ``mn_last`` 1.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - opcode, 2
   * - 7:4
     - target
   * - 17:8
     - index
   * - 31:24
     - tag
   * - 32
     - status: the bearer is not configured, or the peer is not valid
   * - 255:128
     - read data

Bits that the table does not list are 0. The read data is 0 when the status
bit is set. Counter reads see every
operation ahead of them in ingress order. ``responses_sent`` does not yet count
the response that carries it. ``packets_in`` counts data packets of bearers 0 to
511 with a legal length. A read of a bank's counters counts every report
that ``fb_*`` took 72 or more ``clk`` cycles before ``in_*`` took the read,
and a read of the top counters counts it in ``reports_in`` from 12 cycles,
under the condition of the Order section. A read that enters sooner may
count the report or not. Every counter is 32 bits wide and wraps to 0
after 2^32 - 1.

Leg choice
----------

A bank takes each packet of a configured bearer whose mode is not disabled.
Let ``len`` be ``ceil(L / 32)`` saturated at 63. For each leg:

* in flight ``F = (next_sn - delivered - 1) mod 256``; the window is open when
  ``F < 128``;
* the leg is eligible when its window is open and ``bif + len <= dbs * 64``;
* its estimate is ``base_delay * 64 + (bif >> rate_shift)``.

In MN-only and SN-only mode the permitted leg is the one named. In split mode
both legs are permitted and the leg is chosen in this order:

#. when the packet's COUNT has low byte 255 and exactly one leg's window is
   full, that leg;
#. the eligible leg with the lower estimate, MN on a tie;
#. with no eligible leg, the open leg with the lower estimate, MN on a tie,
   and ``overruns`` is counted;
#. with no open leg, the leg with the lower estimate, MN on a tie.

In single-leg mode a permitted leg that is open but not eligible is taken
and ``overruns`` is counted. Whenever the chosen leg's window is full, its
oldest SN is retired as lost: delivered SN grows by 1, that SN's bitmap bit
is cleared, ``bytes in flight`` falls by the mean length (not below 0) and
``retired_sns`` is counted. A retired SN is taken as lost, so a leg whose
packets are never delivered keeps carrying traffic, and a dead leg in split
mode is tried once every 256 COUNTs.

The packet then takes the bearer's next COUNT and the leg's next SN. Both
grow by 1, ``bif`` grows by ``len`` (saturating) and the SN's bitmap bit is set.
The mean length takes ``len`` when it is 0 (no packet yet) and otherwise
becomes ``(3 * mean + len + r) >> 2``, where ``r`` is 3 when ``len > mean`` and 0
otherwise, so that it settles exactly on a constant length from either side.
Retirement and the choice by rule 4 count no overrun.

A packet of a bearer that is not configured, or whose mode is disabled, is
dropped and counted in ``packets_dropped``. It uses no COUNT.

Reports
-------

A report for leg ``L`` with SN ``r`` is accepted when the bearer is configured
and ``D = (next_sn - 1 - r) mod 2^24`` is at most ``F``. An accepted report
delivers ``N = (r - delivered) mod 256`` new SNs, clears their bitmap bits,
sets delivered to ``r[7:0]``, sets ``dbs`` to ``min(1023, bytes >> 11)`` and
sets ``bif`` to ``D * mean`` (saturating). Every other report is ignored and
counted in ``reports_ignored``.

``bif`` is therefore exact after a report that confirms every SN sent, and
otherwise estimates the ``D`` outstanding SNs by the mean length. Packets sent
after the report add their exact ``len``, and each retired SN removes the mean.
The error is therefore at most the sum of ``|len_i - mean| + 1`` over the SNs
that were outstanding at the last accepted report or retired since. For ``R``
SNs retired since that report, this is at most ``(128 + R) * (spread + 1)``
units for a spread (largest minus smallest ``len``) of the leg's recent
packets, so the error grows only while SNs are retired without an accepted
report, and the next accepted report sets it back. It is 0 for traffic of one
length once the mean has settled. A duplicate of the last
accepted report is accepted again and takes its buffer size.

Order
-----

* Every operation of one bearer (packet, report, configuration) takes effect
  in the order in which its bank takes it, and gives the same result as if
  the operations were done one at a time. This holds at every spacing,
  including back-to-back packets of one bearer.
* Packets and configuration operations reach a bank in ingress order, so a
  configuration write takes effect before every later packet of its bearer.
* A report acts before every packet and configuration operation of its
  bearer (setup, update, window or bitmap read) whose first beat ``in_*``
  takes 72 or more ``clk`` cycles after the edge at which ``fb_*`` took the
  report. An operation that enters sooner is taken before or after the
  report, and either outcome is allowed. The bound holds with egress stalled
  or not, as long as no other operation of the report's bearer, or of the
  bearer of an earlier report still waiting, enters in between.
* A report waits while its bank takes an operation of its own bearer in the
  cycle before. Configuration writes to one bearer in consecutive beats
  therefore hold its report, and every later report of every bank, until
  they end.
* A report taken after a setup is judged against the window that the setup
  left, and one taken before it against the old window, or it is ignored
  when the bearer was not yet configured.
* A peer write reaches the header partition in ingress order among the
  packets. Every packet behind it in ingress order uses the new entry and
  sees the peer as valid, and every packet ahead of it uses the old entry.
  A peer read behind a peer write returns the written entry.
* A bitmap read returns the bitmap with every change of the operations taken
  before it.
* On each egress stream, packets and read responses leave in ingress order.
  The header partition serves packets in ingress order across both streams,
  so a stall on one stream holds the other once its next packet is behind the
  stalled one. Each stream's output buffer holds two beats, so a later packet
  can start on one stream while at most two beats of earlier packets wait on
  the other.

Throughput and latency
----------------------

With every bearer of the traffic on one leg, the router sustains one 64-byte
packet every 4 cycles and one 1,500-byte packet every 49 cycles. Without
contention, the first egress beat of a packet leaves at most 21 cycles after
its first ingress beat was taken. After an egress stall, the buffered payload
drains at the egress rate and the sustained rate returns.

Resets
------

``rst_n`` and ``trst_n`` are asserted at any time and released through a
two-flop synchronizer in their own domain. ``rst_n`` must stay low for at least
8 cycles of ``clk``, and ``trst_n`` for at least 4 cycles of ``tck``. At
power-up, hold ``trst_n`` low for at least 4 ``tck`` cycles with ``tck``
running, and release ``rst_n`` no earlier. Otherwise the ``tck`` side can keep
a random march request, and a march then runs after every core reset.
``tck`` may stop in functional use after that first test reset.

A core reset clears every pipeline, queue and counter, the configured-bearer
and valid-peer registers, and the core side of the memory test. Memory
contents are kept but count as undefined. ``in_ready`` and ``fb_ready`` are low
from the second ``clk`` edge after ``rst_n`` falls until every partition is out
of reset, and the egress streams are idle by the end of the minimum reset
length. A transfer that the neighbor offers in the two cycles after ``rst_n``
falls may be lost. ``in_ready`` and ``fb_ready`` rise at most 10 ``clk`` cycles
after ``rst_n`` rises, unless a march then starts.

A test reset alone clears the ``tck`` side of the memory test handshake and
drives ``mbist_done`` and ``mbist_fail`` low within 4 ``tck`` cycles. Traffic
continues. A ``mbist_start`` that is high when the test reset ends counts as a
rise. When you assert both resets together, release ``rst_n`` no earlier than
``trst_n``, because a request left on the ``tck`` side from before the reset
would otherwise start a march once the core is out of reset.

A core reset alone stops a running march. While ``mbist_start`` is high, a core
reset alone, during a march or after it, starts a new march when it ends,
because the request from ``tck`` is still raised. A ``mbist_done`` that has
risen stays high, so that march is not reported, and ``in_ready`` and
``fb_ready`` stay low until it ends.

Memory test
-----------

A rising ``mbist_start`` starts a March C- on all 27 memory instances at the
core clock. ``mbist_done`` rises when every engine is done, with ``mbist_fail``
valid, and stays high until ``mbist_start`` falls. ``mbist_done`` then falls
within 3 ``tck`` cycles, and a new march can start. A start that rises while
the core is in reset takes effect once every partition is out of reset. If
the start rises and falls again during a core reset, a march may run or not,
and ``mbist_done`` stays low.

If ``mbist_start`` falls before ``mbist_done`` rises, the march still runs to
its end, but ``mbist_done`` stays low and ``mbist_fail`` stays 0. Because
``mbist_start`` is registered on ``tck``, a march that ends just then can still
raise ``mbist_done`` at the edge that first samples the start low, with
``mbist_fail`` valid, and ``mbist_done`` falls at the next edge. A new rise
of ``mbist_start`` is answered by the next march to finish. That is the march
still running when the core side sees the new request, or else a new one, so
``mbist_done`` always rises with the flags of a whole march.

``in_ready`` and ``fb_ready`` fall within 3 ``tck`` cycles after
``mbist_start`` rises, or after 2 ``tck`` cycles after ``trst_n`` rises if
that is later, and rise again before ``mbist_done`` rises. Meanwhile the
functional logic is held in reset, so packets in flight are lost and egress
streams are cut. Afterwards no bearer is configured and no peer is
valid.

.. list-table::
   :header-rows: 1

   * - ``mbist_fail`` bits
     - instances
   * - 6k + 0 to 6k + 5
     - bank k: ``ctx_a``, ``ctx_b``, ``win_mn``, ``win_sn``, ``bmp_0``, ``bmp_1``
   * - 24, 25, 26
     - header: ``peer``, ``pay_lo``, ``pay_hi``

Scan
----

``test_mode`` is high in every test mode and low in functional use. In test
mode the read data of every memory comes from a scan register that captures
the memory's inputs. ``scan_en`` shifts every chain by one bit per clock
edge. During shift both ``clk`` and ``tck`` must be pulsed from the one shift
clock, because one of the top's chains 40 to 47 begins with the test-clock
flops, ahead of a lockup latch. Scan chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to
39 run through the partitions (bank ``k`` has chains ``8k`` to ``8k + 7`` and the
header partition 32 to 39), and chains 40 to 47 hold the top's own flops.
