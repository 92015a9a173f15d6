Design review
=============

The plan was reviewed against the requirements before design work. Each
row gives a failing case that was worked through the plan, its severity, the
fix now in the specification (or the reason for none), and the test or run
that covers it. Rows DR1 to DR11 come from the first review, SR1 to SR6 from
a second review of the plan, and PR rows from faults found while the
specification was written. The state of each test is in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR1
     - Sustained 1,500-byte packets wait about 18 cycles for their
       descriptor and overfill a 16-beat register FIFO. The SRAM store then
       alternates writes and reads, never empties, and a packet takes about
       94 cycles against 49.
     - high
     - 24-beat register FIFO. The store is written only while the FIFO is
       full, and while it holds data the ingress payload queues behind it
       and it is read in every cycle the FIFO has room.
     - bench ``workload`` (stall phase, cycles per packet after a 20-cycle
       stall on each leg)
   * - DR2
     - One bearer every fourth cycle: packet A writes ``win_mn`` at B5 while
       packet B reads it at B1, and SNs repeat.
     - high
     - Forwarding to B2 from B4, B5 and a write register at each of
       ``ctx_a``, ``ctx_b``, ``win_mn`` and ``win_sn``, and the B3 loop.
     - Murphi pipeline model; cases ``spacing`` and ``protocol``
   * - DR3
     - A configuration read outside the order queue takes the order slot of
       the next packet, and every later packet leaves with another packet's
       fields.
     - high
     - Configuration operations pass the dispatcher in ingress order and
       take order queue entries of their own.
     - Murphi message model; case ``config_order``
   * - DR4
     - Bytes sent since the last report restart at zero on a partial report,
       so a leg accepts 108 KB against a 64,000-byte buffer.
     - high
     - The window word holds bytes in flight, added at assignment and set
       from the outstanding SNs at each report (see SR4).
     - case ``reports`` (partial delivery against the model's leg choice)
   * - DR5
     - A configuration write of ``ctx_b`` at B5 meets another bearer's read
       at B1 on the single port, giving wrong TEIDs or a lost write.
     - high
     - One-entry write register retired in a cycle without a read,
       forwarding to B2, and the hold-back rule of PR1.
     - Murphi pipeline model; cases ``spacing`` and ``protocol``
   * - DR6
     - A delayed old report reopens a closed leg. A 4 MiB buffer size cut to
       16 bits reads as zero.
     - medium
     - Reports outside the range from the delivered SN to the last SN sent
       are ignored and counted. The buffer size saturates.
     - case ``reports`` (stale, duplicate and future reports, sizes 0 and
       4 MiB)
   * - DR7
     - After power-up, a reset or a march, a bearer's first packet reads
       undefined context and drives X onto the egress valid.
     - high
     - Configured-bearer register in each bank and valid-peer register in
       the header partition, cleared by reset and by every march.
     - bench ``mbist`` (packet and report right after the march), case
       ``reports`` (unconfigured bearer), four-state simulation
   * - DR8
     - The BIST select was timed only at 200 MHz, so its switching at the
       start and end of a march was not timed at speed.
     - medium
     - ``func`` holds the select at functional, ``mbist`` leaves it free.
     - ``signoff run`` timing in mode ``mbist`` at every level
   * - DR9
     - The locked cell figures are twice each estimate, so three times the
       plan passes the size check.
     - low
     - No change: the figure is a ceiling. The planned size is held by
       ``FB_QUEUE_DEPTH`` and by the project's count of placed cells.
     - synthesis record in runs/
   * - DR10
     - A 145 x 92 um header outline leaves too little area for 19,000 cells
       with 6,400 scan flops and the 24-beat FIFO.
     - high
     - Outlines recomputed with scan flops, hold buffers and the larger
       FIFO, and set again from the first synthesis.
     - floorplan check of starting utilization
   * - DR11
     - The top's 2% share of static drop fails with one source point per
       bump.
     - medium
     - Shares of 2.5% for the top and 0.5% for each partition, and bumps
       modelled as points spread over their pads at a stated pitch.
     - ``signoff run`` ir at every level and the sum of the levels' drops
   * - SR1
     - A bearer whose peers are written late, or a leg whose last 128 SNs
       are lost, stays closed for good, because nothing sent can be
       reported.
     - high
     - A chosen leg whose window is full retires its oldest SN as lost.
       With no open leg the packet still goes out, and in split mode a full
       leg is tried when the COUNT's low byte is 255.
     - cases ``reports`` (leg never delivered) and ``probe`` (full leg taken at
       COUNT low byte 255)
   * - SR2
     - Context reads between short packets of one bank keep ``ctx_a`` busy,
       so a write register is overwritten and a COUNT update is lost.
     - high
     - Configuration reads count as ``ctx_a`` readers for the two-cycle
       rule, and B0 holds back a reader when the write register would be
       overwritten by another bearer (PR1).
     - Murphi pipeline model; cases ``config_order`` and ``protocol``
   * - SR3
     - Rewriting a live bearer's context to change its policy rewinds its
       COUNT and SNs under the same key.
     - high
     - Two operations: bearer setup initializes the bearer, bearer update
       changes only policy and TEIDs.
     - case ``reports`` (update of a live bearer)
   * - SR4
     - Subtracting a whole-unit mean per delivered SN lets the bytes in
       flight drift without bound under continuous traffic.
     - high
     - Each accepted report sets bytes in flight to the outstanding SNs
       times the mean length, so the error cannot build up over reports.
     - case ``reports`` (alternating lengths), error measured by the model
   * - SR5
     - With ``scan_en`` held in every mode, scan capture paths through the
       memory bypass registers are timed in no mode.
     - medium
     - ``shift`` holds ``test_mode`` at 1 and leaves ``scan_en`` free, so
       shift and capture paths are both timed.
     - ``signoff run`` timing in mode ``shift``
   * - SR6
     - A march can run while the ports take traffic and configuration, so a
       write is lost and march data reads as a configured context.
     - high
     - From the start of a march until every engine is done, the ready
       outputs are low and the functional logic is held in reset.
     - bench ``mbist``
   * - PR1
     - With only the two-cycle rule, a write register can still be
       overwritten: bearer Y read in cycle 0, bearer X in cycles 2, 3 and 4.
       Y's write-back arrives in cycle 4 and X's in cycle 6 with no free
       cycle between them.
     - high
     - B0 holds back a reader of ``ctx_a`` or ``ctx_b`` for one cycle when the
       write register, as it will be in the read cycle, holds another
       bearer's write than the one B5 writes then. Judged on the register as
       it is now, the rule still loses a write (packet of B, setup of A one
       cycle later, packet of B at cycle 5), which the Murphi model showed.
     - Murphi pipeline model (variants without the rule fail); case
       ``protocol`` (the counterexample in every bank)
   * - PR2
     - A report and a packet of one bearer that reach the bank close
       together can be taken in either order, so a check that expects one
       order fails at random.
     - low
     - No change: either order is allowed and the Interface page says so.
       Cases separate such events by a quiet period.
     - cases ``reports`` and ``spacing``
   * - PR3
     - Both legs full dropped the packet in the plan, which is the root of
       SR1.
     - high
     - Replaced by retirement (SR1). The bank drops only packets of bearers
       that are not configured or disabled.
     - case ``reports``
   * - PR4
     - The bitmap updater stalled B0 only when its queue was full, but up to
       five operations in B1 to B5 can still add to it, so the queue
       overflows (reports at cycles 0 and 1, packets at cycles 2 to 7).
     - high
     - B0 reserves queue room for every bitmap operation in B1 to B5.
     - Murphi pipeline model (variant without credits fails); cases
       ``protocol`` and ``pressure``
   * - PR5
     - Reports carry no setup generation. After a second setup of a live
       bearer, a late report of the first setup confirms new SNs that were
       never delivered.
     - medium
     - No change in hardware. The Interface page tells software to disable
       the bearer and wait for its reports to stop before a new setup.
     - Murphi message model (one setup per bearer; the variant with two
       fails)
