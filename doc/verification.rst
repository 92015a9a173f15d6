Verification
============

The router is verified at its top ports. The reference model
(``model/sbr_model.py``) states every rule of the Interface page at the
transaction level, and ``model/gen_cases.py`` turns scenarios built on it into
the case files of ``tests/cases/``. The testbench (``tb/sbr_tb.sv``) drives the
ports in Verilator, checks every egress packet byte by byte against those
files and against its own scoreboard, and checks the stream protocol on every
port. The partitions are tested where they stand, through the top.

Testbench runs
--------------

``make bench`` runs them all; ``signoff run`` runs the same list from
``design.json``.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``test=workload``
     - sustained 64-byte and 1,500-byte traffic with every bearer on one leg,
       then on the other, and a 20-cycle stall of each egress stream. Prints
       latency, cycles per packet of each size (worse leg) and the cycles per
       packet of a same-bearer burst. Payload, COUNT, SN and TEID are checked
       from the configuration it wrote. Last, one bank gets a report in every
       cycle while its bearers send 64-byte packets, and ingress must still
       take them at 4 cycles per packet or better.
   * - ``test=mbist``
     - a march over all 27 instances from ``mbist_start``, every fail flag 0,
       ports held low for the march, then a packet and a report in the first
       open cycle find no configured bearer
   * - ``test=mbist_fault`` (stuck-at)
     - faults in one instance of every memory type raise exactly their flags
   * - ``test=mbist_fault`` (coupling)
     - a coupling fault that only the march's last read element finds, in one
       instance of every memory type
   * - ``test=cases`` (three runs)
     - the generated cases, once with egress always ready and once with
       ready at 70%
   * - ``test=resets`` (two seeds)
     - each reset alone in mid-traffic, both together, at the minimum
       lengths, from a random start state, at every cycle offset of the
       memory test handshake, and an access in the first cycle after each
       reset
   * - ``test=test_mode``
     - with ``test_mode`` high and ``scan_en`` low, reads of the context, the
       window and both halves of both bitmap words in every bank, and of a
       peer, each checked against the word that the memory models saw at
       that read, as the DFT page specifies. Context and peer reads with
       ``test_mode`` low then return the stored words. Last, the payload
       store is filled behind a stalled MN egress and read back in test
       mode, twice, and the beats that came from it must leave as the
       captured words
   * - ``test=mbist_handshake``
     - a march timed from the start rise to ``mbist_done``. The start is then
       lowered in each of the last six ``tck`` cycles before that edge, and
       ``mbist_done`` must be low and ``mbist_fail`` 0 from the second edge
       that samples the start low. Last, a core reset of 8 cycles is applied
       with the start held, at ten offsets from 60 cycles before the done
       rise to 48 after it. ``mbist_done`` must rise once, never fall while
       the start is high and fall within 3 ``tck`` cycles after the start
       does, and the ports stay low through the restarted march

Generated cases
---------------

.. list-table::
   :header-rows: 1

   * - case
     - contents
   * - ``basic``
     - setup in every bank and mode, packets of 1 to 1,500 bytes on both legs,
       reads of every target, illegal operations, dropped bearers and lengths
   * - ``spacing``
     - one bearer at ingress gaps of 0 to 5 cycles, two bearers interleaved,
       TEID updates 1 to 6 packets ahead of packets of the same and another
       bearer
   * - ``config_order``
     - reads of bank, header and top registers among packets to every bank,
       and context reads between one-beat packets of one bank
   * - ``reports``
     - partial, stale, duplicate and future reports, buffer sizes 0 and 4 MiB,
       unconfigured bearers, an update of a live bearer, a leg that is never
       delivered, and alternating packet lengths for the bytes-in-flight
       estimate
   * - ``protocol``
     - the counterexamples of the Murphi models, run in every bank
   * - ``pressure``
     - bitmap reads of even and odd local indices after word swaps and after
       reports, and reports under feedback back-pressure
   * - ``probe``
     - a split bearer with one leg full that takes that leg at COUNT low
       byte 255
   * - ``windows``
     - split bearers in every bank whose preferred leg passes 126, 127 and
       128 SNs in flight with delivered SN 0xFF and then 0, a report of a whole
       full window, clears of 5 SNs that start and end at each of the 128 bitmap
       positions in both bitmap macros and both halves, and reports queued
       behind back-pressure that are accepted and ignored in turn

Other checks
------------

.. list-table::
   :header-rows: 1

   * - check
     - command
     - what it checks
   * - model self-checks
     - ``python3 model/test_model.py``
     - the model against hand-computed values (checksum, leg choice, report
       acceptance, mean length)
   * - case check
     - ``python3 model/gen_cases.py --check``
     - the committed cases equal a fresh generation
   * - four-state check
     - ``scripts/fourstate.sh``
     - in Icarus, no control output is unknown after reset, and a packet and
       a report in the first cycle after reset drive none unknown
   * - Murphi models
     - ``make model``
     - message ordering and the bank pipeline (Models page); not in CI
   * - scan shift
     - ``make scan-shift-LEVEL``
     - a pattern through every chain of a level's stitched netlist (DFT page)
   * - scan capture
     - ``make scan-capture-LEVEL``
     - every memory's bypass register captures its macro's inputs, and the
       logic reads the bypass register and not the macro in test mode
       (DFT page)

The testbench holds the design's own assertions off (``$assertoff``) from
the start of the power-up reset until the ports open. In gate simulation of
the top from a random start, the banks' reset comes through the top's
synchronizers, which can read high on the first edges, and the bank
pipeline's context-write assertion then fired on random state at 1 ns.
After the power-up reset every assertion is on, mid-traffic resets included.

Mutants
-------

``signoff run signoff/sbr_bank.toml --only mutants`` draws 30 mutants over
the bank's own modules and 20 more in its control logic, and runs every
testbench run on each. The first draw left six survivors. Five of them broke
a rule of the Interface or Partitions page that no run exercised, and the
runs below were added for them.

.. list-table::
   :header-rows: 1

   * - mutant
     - rule it breaks
     - caught by
   * - bitmap clear mask keeps bit 73 for a clear that ends at 74 to 77
     - a report clears the bits of its newly delivered SNs
     - ``windows``, clears at every position
   * - bitmap clear mask keeps bit 54 for a clear that starts at 51
     - as above
     - ``windows``, clears at every position
   * - clock gate of feedback queue entry 4 always open
     - reports of a bank are taken in arrival order
     - ``windows``, queued reports
   * - delivered SN bit 1 read as 0 in the MN window check
     - a window is open while fewer than 128 SNs are in flight
     - ``windows``, window edges
   * - B0 keeps the feedback queue's turn after a report, so reports always
       go first
     - B0 serves the request port and the feedback queue round robin
     - ``workload``, report flood

The queued reports also catch a control mutant of the same draw that lets
the bank's feedback port buffer overwrite a waiting report.

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
   * - all modules (85% needed)
     - 24 of 30
     - 29 of 30
   * - control logic (70% needed)
     - 16 of 20
     - 17 of 20

These survivors of the bank's draw remain. The bank's draw has not been run
again since ``test=test_mode`` was added.

* ``u_bmp_0`` test-mode observation, bit 23 of the captured write data
  inverted. ``test=test_mode`` now checks test-mode read data of both
  bitmap macros in every bank against the word that the memory model saw,
  so it is expected to catch this mutant when the bank's draw is run again.
  The scan capture simulation checks the same capture on the bank's netlist.
* BIST engine element register, bit 2 inverted when a march is stopped, and
  bit 2 set by reset. Both change only the engine's write enable and data
  bit while its select is low, where every wrapper takes the functional
  pins, and the next march clears the element before it starts.
* ``win_mn`` read enable high in every cycle. The extra reads return data
  that no operation uses. In test mode the bypass register then captures
  the read enable high in idle cycles, but the logic uses ``win_mn``'s read
  data only in the cycle after a real read, so the ports show no
  difference. A scan capture in an idle cycle would see it.

The top's own draw covers every module. It caught 26 of 30 and 17 of 20
before ``test=test_mode``. Three of its four survivors in the first group
changed only test-mode read data, and that run now catches them:

.. list-table::
   :header-rows: 1

   * - mutant
     - caught by
   * - ``u_peer`` read data bit 96 inverted where the wrapper selects the
       bypass register
     - ``test=test_mode``, peer read
   * - ``u_pay_lo`` captured bit 33 stuck at 1
     - ``test=test_mode``, payload store read with the second payload
   * - clock of ``u_bank0.u_bmp_1``'s bypass register stuck low
     - ``test=test_mode``, bitmap reads of an odd local index

.. list-table::
   :header-rows: 1

   * - top's draw
     - before
     - after
   * - all modules (85% needed)
     - 26 of 30
     - 29 of 30
   * - control logic (70% needed)
     - 17 of 20
     - 17 of 20

The "after" figures come from ``signoff run signoff/sbr_router.toml --only
mutants`` on the RTL with the partition chains' head and tail registers
(15 min with two threads). These survivors of the top's draw remain. The
three in control logic were judged by reading the RTL, not proved, since
the proofs of the draw did not decide them:

* ``u_bank1`` event counter, bit 31 stuck at 0. A bank counts at most one
  event a cycle, so the bit first rises after 2^31 events, which no run can
  reach.
* ``u_bank2`` request port buffer, reset of ``in_ready`` lost, so the buffer
  shows ready while the bank is in reset. The top never offers the bank a
  request then. A core reset puts the top's dispatch in reset no later than
  the bank, the partitions leave reset last, and ``in_ready`` and
  ``fb_ready`` stay low until every partition reports that it is up, so the
  bank's ready is never sampled with a request valid during its reset.
  Equivalent at the ports.
* ``u_bank3`` issue, the rule that keeps a context reader of another bearer
  out of B1 behind a reader in B1 removed. ``hold_context`` still stops any
  issue that would lose a buffered ``ctx_a`` write, so the same operations
  are issued in the same order, at most a cycle earlier. Equivalent in
  every port outcome, though not cycle for cycle.
* ``u_bank0`` BIST engine, the last march element (one read of each word)
  taken as an element of two operations. The second operation is then a
  read of the same value, so every compare and fail flag is unchanged, and
  the bank's march takes 128 cycles longer, about 1,420 cycles in all. The
  header's march over 256 words takes about 2,600, and the top raises
  ``mbist_done`` only when every engine is done, so the top's ports see the
  same edges. Equivalent at the top's ports.
