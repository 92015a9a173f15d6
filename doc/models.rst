Protocol models
===============

Two Murphi models check the ordering rules of the router before the bank RTL
exists. ``formal/murphi/sbr_messages.m`` follows whole messages from ingress
to egress. ``formal/murphi/sbr_bank_pipe.m`` follows the bank operation
pipeline cycle by cycle. Both are written from the Interface and Partitions
chapters, not from the RTL. You run them with ``make model``, which calls
rumur, compiles its C with ``gcc -O2 -mcx16`` into ``build/formal/`` and fails
on any error, crash or time-out (300 s per model). ``make model`` is not part
of CI.

Message model
-------------

The model holds two banks with one bearer each, so every collision is between
responses of different banks at the return merge. At most five ingress
operations are issued (packet, bearer setup, bearer update, configuration
read, in any mix), and at most two reports. The dispatcher pushes each
operation to its bank's request queue, and pushes an order queue entry for
each packet and read. Payload goes to the header in ingress order. A bank
takes requests in order, and takes reports from its feedback queue in any
interleaving with them. Packets of an unconfigured bearer come back with
``drop`` set. The return merge pops the order queue and takes the next
response of the named bank. The header takes descriptors and payload in
order. The transport neighbour may report any SN that has left on a leg.

Every transfer is atomic, and every queue is deep enough for the whole run,
so back-pressure is not modelled.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - every descriptor carries the bearer of its ingress operation, and every ``DESC_PACKET`` pops its own payload
   * - data
     - COUNT, configuration version and read data equal those of a golden bearer that applies operations in ingress order
   * - order
     - descriptors reach the header in ingress order, and SNs leave each leg without a repeat or a gap
   * - message
     - a response whose kind does not match its order entry, or a request at the wrong bank, is an error
   * - reports
     - an accepted report belongs to the current setup of its bearer, and the delivered SN never passes the last SN sent
   * - deadlock
     - every reachable state can reach idle (rumur ``liveness``)

Pipeline model
--------------

The pipeline model holds one bank with two bearers and the stages B0 to B5.
B0 issues any operation or a bubble in every cycle, subject to the stall
rules of the Partitions chapter. This covers every same-bearer spacing and
every interleaving that round-robin arbitration can produce. The memory
contents are abstracted as versions modulo 4, stored relative to the newest
version of each bearer and memory. The newest version is therefore always 0,
and the model needs no separate golden counter.

.. list-table::
   :header-rows: 1

   * - operation
     - reads and uses
     - writes
     - bitmap
   * - packet
     - ``ctx_a``, ``ctx_b``, window
     - ``ctx_a``, window
     - set
   * - report
     - window
     - window
     - clear
   * - setup
     - none
     - ``ctx_a``, ``ctx_b``, window
     - clear
   * - update
     - ``ctx_a``
     - ``ctx_a``, ``ctx_b``
     - none
   * - read
     - ``ctx_a``, ``ctx_b``, window
     - none
     - none

The timing follows the Partitions chapter. A read at B1 returns the macro
word at B2. B2 takes the newest of B4, B5, the write register and the macro.
B3 takes B4's write for the same bearer. The single-port ``ctx_a`` and
``ctx_b`` take B5's write into the write register and retire it in a cycle
without a read. The window is written by B5, and its write register holds
that write for the next cycle. The bitmap updater queue holds 4 entries and
drains at most one per cycle, nondeterministically.

The model asserts that B3 never uses a word that is not the newest. This
covers the DR2 and DR5 cases. It also asserts that B5 never loads a write
register that still holds another bearer's write (the lost-write case), and
that the bitmap queue never overflows. An invariant checks that the memories
hold the newest words whenever the bank is idle. Deadlock is checked in a
bounded form: after 12 consecutive bubble cycles in which the bitmap updater
drains, the bank must be idle.

Results
-------

Both runs used 4 threads on this machine.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``sbr_messages``
     - 1,497,444
     - 4,328,338
     - 18 s
     - no error
   * - ``sbr_bank_pipe``
     - 1,101,520
     - 24,233,440
     - 48 s
     - no error

Each rule of the plan is a constant at the top of its model. Each failing
variant below was run once, with the constant set to false, by a command
like the following one::

  sed 's/  HOLD_BACK: true;/  HOLD_BACK: false;/' formal/murphi/sbr_bank_pipe.m > build/formal/v.m
  rumur --threads 4 --deadlock-detection stuck --output build/formal/v.c build/formal/v.m
  gcc -O2 -mcx16 -o build/formal/v build/formal/v.c -lpthread && build/formal/v

.. list-table::
   :header-rows: 1

   * - constant set to false
     - model
     - failure
   * - ``HOLD_BACK``
     - pipeline
     - B5 overwrites a write register holding another bearer
   * - ``HOLD_BACK_NEXT_REGISTER`` (rule read literally)
     - pipeline
     - B5 overwrites a write register holding another bearer
   * - ``FORWARD_B5``
     - pipeline
     - B3 uses a stale word (COUNT repeated)
   * - ``BITMAP_CREDITS`` (stall only when full)
     - pipeline
     - bitmap updater queue overflows
   * - ``READS_IN_ORDER_QUEUE``
     - messages
     - response kind does not match its order entry
   * - ``SETUPS_PER_BEARER`` set to 2
     - messages
     - report of an earlier setup delivers SNs

Findings
--------

The following rules of the specification were found wrong or incomplete.
The committed models contain the fix that a block user would expect.

* The hold-back rule fails when it is read as "the write register holds a
  write in the B0 cycle". A setup reads neither ``ctx_a`` nor ``ctx_b``, so
  the ``ctx_a`` spacing rule lets it follow a packet of another bearer by one
  cycle. The packet's write enters the register in the same cycle in which
  B0 decides, so B0 does not see it. The next ``ctx_a`` read then blocks the
  retire, and the setup's write overwrites it. The fix compares against the
  register as it will be in the read cycle, which is B5's write of this cycle
  or a held write that a read blocks now. Counting configuration writes as
  ``ctx_a`` and ``ctx_b`` readers for spacing would also work.
* "Another bearer" in the hold-back rule is taken to mean a bearer other
  than that of the operation in B4. A same-bearer overwrite is safe, because
  B4's word already includes the held write.
* Stalling B0 only when the bitmap queue is full lets up to five operations
  in B1 to B5 push into a queue with one free entry. B0 must stall when the
  free entries do not cover every bitmap-changing operation in B1 to B5 plus
  the one at B0, as the response FIFO rule already does.
* A report carries no setup generation. If a bearer is set up again while
  reports of its earlier setup can still arrive, an old report can confirm
  SNs of the new setup that were never delivered. The specification should
  state that software must not set up a live bearer again until its reports
  have stopped. The committed message model allows one setup per bearer.
* The specification does not say whether a setup reads ``ctx_a`` and
  ``ctx_b``. The models assume that it does not, because it writes whole
  words. It also does not say whether B0 may pass a stalled request to issue
  a waiting report. The pipeline model lets B0 issue any operation that is
  not stalled.
* The window write register is taken to hold the write that B5 has just put
  into the macro. If the register instead drove the macro write one cycle
  later, B2 would also need the register's content from the read cycle. That
  structure was not checked.

Bench cases
-----------

Cycles are B0 issue cycles in one bank, counted from the first operation.
Bearers A and B belong to the same bank and are both set up before the case
starts.

.. list-table::
   :header-rows: 1

   * - case
     - sequence
     - expected
   * - lost ``ctx_a`` write
     - packet of B at cycle 0, setup of A at cycle 1, packet of B at cycle 5, then packets of B
     - B's COUNT grows by exactly 1 on every packet, and A starts from its setup COUNT
   * - B5 forwarding
     - packet of B at cycle 0, packet of B at cycle 3
     - the second packet has COUNT and SN one above the first
   * - bitmap queue full
     - two reports of B at cycles 0 and 1, then packets of B at cycles 2 to 7, while the bitmap updater is busy with another bearer's word
     - B0 stalls and every set and clear reaches the bitmap (read target 3 afterwards)
   * - configuration read among packets (DR3)
     - ingress packet of bank 0, update of bank 0, read of bank 1, packet of bank 1
     - egress order is packet, read response, packet, each with its own bearer
   * - report of an earlier setup
     - setup of B, packet of B (MN SN 0), setup of B, packet of B (MN SN 0), then a report for MN SN 0 sent for the first packet
     - documents the hazard: the report is accepted and confirms the new SN 0

Limits of the models
--------------------

The pipeline model holds only one window memory. The SN leg follows the same
rules, and a run with both legs exceeded 20 million states in five minutes,
so it was cut. It also leaves out the response FIFO credit rule, the
configured-bearer register, the leg decision arithmetic, B6, bitmap reads
through the updater and fairness of the round robin. The message model has
one bearer per bank, a budget of five operations and two reports, no header
or top configuration targets, no range or length drops, no back-pressure, and
it merges the two egress streams into one order.
