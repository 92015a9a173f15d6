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
       from the configuration it wrote.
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

Test-mode read data is not checked by the testbench. The Interface page
states that it comes from a register that captures the memory's inputs, and
the scan shift simulation covers that register, but no functional run can
predict its value. Mutants in that logic therefore survive.
