Partitions
==========

The router is built as three hardened levels. ``sbr_router`` holds the top
logic and places ``u_bank0`` to ``u_bank3`` (module ``sbr_bank``) and
``u_header`` (module ``sbr_header``). The formats named here are the packed
types of ``rtl/sbr_pkg.sv``. Every partition port is a plain vector.

Port rules
----------

Every stream between partitions is a valid/ready stream. Both sides of every
partition boundary register valid and ready. The receiving side of each port
is a two-entry buffer (``sbr_skid``), whose ready is a flop output, so no ready
ripples across a boundary. This is the buffered handshake taken as a
two-entry FIFO, as in the libre-riscv-dev mailing list thread "pipeline sync
issues". The sending side drives valid and data from flops.

Each partition registers ``rst_n`` twice on entry and holds every port's ready
low while in reset. ``part_up`` is a flop output that is high when the
partition is out of reset and not running its memory test.

``sbr_bank``
------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock, core reset from the top's distribution stage
   * - ``req_valid``, ``req_ready``, ``req_data``
     - in, out, in
     - 1, 1, ``BANK_REQ_W``
     - requests (``bank_req_t``) in ingress order
   * - ``fbq_valid``, ``fbq_ready``, ``fbq_data``
     - in, out, in
     - 1, 1, 64
     - reports (``report_t``) of this bank's bearers
   * - ``rsp_valid``, ``rsp_ready``, ``rsp_data``
     - out, in, out
     - 1, 1, ``DESC_W``
     - responses (``desc_t``, kinds ``DESC_PACKET`` and ``DESC_READ_DATA``), one per packet and per read, in request order
   * - ``bist_start``
     - in
     - 1
     - level; a rising edge starts the march, and a fall before ``bist_done`` rises stops it with ``bist_done`` low
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 6
     - march done (level until ``bist_start`` falls), one flag per memory
   * - ``part_up``
     - out
     - 1
     - out of reset and not testing
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains

The parameter ``FB_QUEUE_DEPTH`` (from 8 to 24) sets the depth of the
feedback queue. The plan's 16 was set to 8 after the first synthesis, to
bring the total nearest the planned size (see the specification, Levels), and
8 is the RTL's default.

Operation pipeline
~~~~~~~~~~~~~~~~~~

Stages B0 (arbitration), B1 (memory address), B2 (memory data and
forwarding), B3 (leg decision and assignment), B4 (state registers), B5
(write-back and response), B6 (response port register).

* B0 chooses between the request port and the feedback queue, round robin
  when both wait. A report is not issued in the cycle after any operation of
  its own bearer, so a report reads its bearer's state from the B3 register
  and its multiply stays out of the one-cycle loop.
* B0 issues an operation only when the response FIFO has room for it and for
  every operation in B1 to B5.
* Two operations that read ``ctx_a`` of different bearers are issued at least
  two cycles apart. Operations of one bearer may be issued in consecutive
  cycles. Configuration reads count as readers of ``ctx_a``.
* A read of ``ctx_a`` or ``ctx_b`` in B1 keeps that memory's write register
  from retiring in that cycle. B0 therefore holds back an operation that
  reads the memory when, in the cycle in which it would read, the register
  would hold one bearer's write while B5 writes another bearer's word to the
  same memory. The register as it will be in that cycle is the write that B5
  makes now, or else the write that it holds now if a read blocks its
  retirement now. The operation in B4 is the one that will be in B5 then.
  The free cycle retires the register, so no write is lost.
* ``ctx_a`` and ``ctx_b`` are single-port. B5 puts each write into the
  memory's one-entry write register, which writes the macro in the next cycle
  without a read of it.
* ``win_mn`` and ``win_sn`` are read in B1 for every operation and written by
  B5. A one-entry write register holds each write for the cycle in which the
  macro is written.
* B2 takes each word from the newest of: the write register, B5, B4, and the
  macro, matched on the local index. B3 also takes the state that the
  operation in B4 wrote for the same bearer, so the same bearer can be
  assigned in consecutive cycles.
* The configured-bearer register (128 bits) is read at B2 and written at B5
  (setup) or cleared by reset and by the memory test.
* The bitmap updater takes set and clear operations from a four-entry queue,
  keeps one word per bitmap macro in registers and writes it back when another
  bearer's word is needed. Such a miss takes three cycles (write back, read,
  update). B0 issues an operation that changes the bitmap
  only when the queue has room for it and for every such operation in B1 to
  B3, and in B4 when B4 will store into the queue. An operation that finds
  its bearer's word cached is applied at once. A bitmap read waits at B0
  until the updater is idle and no bitmap operation is in flight.
* A retired SN and the new SN of a full window share one bitmap bit, so
  setting the new SN's bit covers both.
* The response FIFO holds 8 entries.

``sbr_header``
--------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock, core reset
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - in, out, in
     - 1, 1, ``DESC_W``
     - descriptors (``desc_t``) in ingress order
   * - ``pay_valid``, ``pay_ready``, ``pay_data``, ``pay_last``, ``pay_empty``
     - in, out, in, in, in
     - 1, 1, 256, 1, 5
     - payload beats of every packet that has a ``DESC_PACKET`` descriptor, in ingress order
   * - ``mn_*``, ``sn_*``
     - as the top's
     - as the top's
     - egress streams, driven straight to the top's ports
   * - ``bist_start``, ``bist_done``, ``bist_fail``
     - in, out, out
     - 1, 1, 3
     - memory test; fails are ``peer``, ``pay_lo``, ``pay_hi``
   * - ``part_up``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - as the bank's
     - as the bank's
     - as the bank's

A ``DESC_PACKET`` descriptor with ``drop`` set discards its payload. One whose
peer is not valid is dropped and counted in ``peer_drops``. A
``DESC_READ_DATA`` descriptor becomes a read response. ``DESC_HEADER_WR`` and
``DESC_HEADER_RD`` operate on the peer table and the header counters.

Payload passes through a 24-beat register FIFO. The overflow store
(``pay_lo`` and ``pay_hi``, 256 beats) is written only while the register FIFO
is full. While the store holds data, payload beats from the port go to the
store, the store is read in every cycle in which the register FIFO has room,
and the port is held off while the store itself is full.

``sbr_router`` units
--------------------

* ingress port: two-entry buffer on ``in_*``, packet split into request and
  payload, range and length checks
* dispatcher: bank ``b[1:0]``, order queue push, payload to ``u_header``
* configuration decoder: operations to banks, to the header or to the top
  counters, in ingress order with the packets
* order queue: one entry per packet with a payload, per bank read, per header
  operation and per top read, 32 entries
* return merge: pops the order queue and takes the next response of the named
  source, passes it to ``u_header`` as a descriptor
* feedback router: two-entry buffer on ``fb_*``, report to bank
  ``bearer[1:0]``
* MBIST controller and test-clock interface: four-phase handshake with
  ``sbr_sync2`` synchronizers, start line to every engine, fail flags gathered
* reset synchronizers and distribution: ``rst_n`` through ``sbr_sync2``, then
  one registered stage to the partitions
