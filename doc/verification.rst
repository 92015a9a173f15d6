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

The top's own draw covers every module and catches 26 of 30 and 17 of 20,
with the same survivors before and after these runs.

These survivors of the bank's draw remain:

* ``u_bmp_0`` test-mode observation, bit 23 of the captured write data
  inverted. In test mode the read data of a memory is the word that its
  bypass register captured from the memory's inputs. The bitmap updater
  drives its cached word on the write data during a read, and the Interface
  page does not define that word, so no run can predict the value. The scan
  shift simulation covers the register as a chain stage, but not its capture.
* BIST engine element register, bit 2 inverted when a march is stopped, and
  bit 2 set by reset. Both change only the engine's write enable and data
  bit while its select is low, where every wrapper takes the functional
  pins, and the next march clears the element before it starts.
* ``win_mn`` read enable high in every cycle. The extra reads return data
  that no operation uses. In test mode the captured read enable differs,
  which no run can predict, as above.
