Scan
====

Every flop of the router is a multiplexed-D scan flop, and each hardened
level stitches its own flops into chains of its own. A partition has 8
chains on its ``scan_in[7:0]`` and ``scan_out[7:0]``. The top has 48 scan
ports: bank ``k`` uses top chains ``8k`` to ``8k+7``, the header partition 32
to 39, and the top's own flops 40 to 47. Chain ``i`` of a level runs from
``scan_in[i]`` to ``scan_out[i]`` of that level. The RTL ties the
``scan_out`` ports of a level's own chains low, and the flow replaces the tie
with the chain.

At the top, each of chains 0 to 39 passes two plain registers of the top's
RTL on ``clk``. ``scan_head_q[k]`` takes ``scan_in[k]`` and drives the
partition's scan input, and ``scan_tail_q[k]`` takes the partition's scan
output and drives ``scan_out[k]``. The wire from a bank in the north-west
corner to the test ports is about 400 um long, and the registers cut it into
register paths, so no path runs from a scan port straight to a partition pin.
These registers stay plain flops in the layout and are on no other chain.

The head and tail registers were added to the RTL after the RTL freeze.
Until then the layout's stitch took a functional top flop into each end of
every partition chain, so with ``scan_en`` low a partition's scan input saw
that flop's output and not the ``scan_in`` port. Sign-off's equivalence and
RTL checks of the top failed on those 40 partition scan inputs (items
``equiv:macros`` and ``rtl:macros`` in the run record "Top to GDS", section
Sign-off). With the registers in the RTL, the netlist and the RTL drive
these pins alike.

In shift, ``test_mode`` and ``scan_en`` are high. Every clock gate passes
the clock then, because its test enable is ``scan_en``, and the memory
wrappers' bypass registers are clocked because their gate is enabled by
``test_mode``.

Test clocks
-----------

In shift and in capture the tester drives ``clk`` and ``tck`` from one
clock of its own, 200 MHz at most, and pulses both pins together. A capture
cycle is one such pulse with ``scan_en`` low, so the MBIST handshake
between ``clk`` and ``tck`` is captured like any other path. The ``tck`` tree
is built to the insertion delay of the ``clk`` register tree, so a path
between the two clocks is an ordinary same-edge path with small skew, and
the shift constraints time it as one, with both clocks at 5,000 ps and no
exception between them. In ``func`` and ``mbist``, ``tck`` is the
asynchronous 50 MHz test clock again.

The flow's own reading of the top's constraints (no sign-off mode) times
the two clocks the same way, as related clocks at the functional rates:
one core period of setup between them and a hold check on every crossing,
so that hold repair sees the shift mode's crossings. Its multicycles for
the test controls and the scan data stay off the ``tck`` registers, where a
multicycle counts ``tck`` periods for setup and ``clk`` periods for hold: one
earlier build asked for a 76 ns hold on ``scan_in[42]`` there and strung 60
delay cells on it. In ``func`` and ``mbist`` the scan input of the chain that
the ``tck`` flops lead has the shift period of 5,000 ps as its bound into
them: it reaches them only at SI pins, which ``scan_en`` (0 by case analysis
in those modes) deselects, and shift times that path in full.

The tester changes ``test_mode`` and ``scan_en`` only in the first 40% of
a shift period (2,000 ps at 200 MHz), and holds them until the next clock
pulse. ``test_mode`` is set before the first load and stays high for the
whole test. ``scan_en`` falls before the capture pulse and rises again before
the first shift pulse of the unload, so each change has the rest of that
period to settle. The block's constraints in shift give both ports 2,000 ps
of input delay for this reason. Inside the block, that period is shared as
follows.

.. list-table::
   :header-rows: 1

   * - part of the path
     - time (ps)
     - used in the clean run of faf5a93 (SS)
   * - tester, to the block's pins
     - 2,000
     - 2,000 (the port constraint)
   * - top, from the pins to each partition's pins
     - 1,000
     - 689
   * - partition, from its pins to every scan flop and clock gate
     - 1,970 (5,000 less 3,000 outside and 30 of uncertainty)
     - about 900

The partitions' budget table therefore gives the test controls 3,000 ps
outside in shift (the integration notes, section "Partition budgets").

One of chains 40 to 47 holds the 35 ``tck`` flops. They stand at the head of
the chain, followed by a ``DLLx1`` lockup latch and then by ``clk`` flops, so
the chain ends on a ``clk`` flop and its ``scan_out`` is timed from the ``clk``
tree like every other scan output. The latch is clocked by ``tck`` and is open
while ``tck`` is low. The bit that the last ``tck`` flop launches on a rising
edge passes the latch only at the falling edge, so the first ``clk`` flop
takes it one edge later whatever the skew between the trees, up to half a
shift period.

Chains
------

The chains are cut by placement, and their lengths follow the flop count of
each run. The stitch prints the table below for every run and fails when the
longest chain is more than 110% of its level's mean. The figures here come
from the runs named in the last section.

``sbr_bank`` (5,953 flops, 768 of them memory bypass flops):

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - length
     - clocks
     - lockup latches
   * - 0 to 2, 4 to 7
     - ``scan_in[i]`` to ``scan_out[i]``
     - 744
     - ``clk``
     - 0
   * - 3
     - ``scan_in[3]`` to ``scan_out[3]``
     - 745
     - ``clk``
     - 0

``sbr_header`` (11,136 flops, 384 of them memory bypass flops):

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - length
     - clocks
     - lockup latches
   * - 0 to 7
     - ``scan_in[i]`` to ``scan_out[i]``
     - 1,392 each
     - ``clk``
     - 0

``sbr_router`` (4,299 scan flops of its own, 35 of them on ``tck``, and the 80
plain head and tail registers of the partition chains). The scan flops form
chains 40 to 47, and the ``tck`` flops lead whichever of them begins nearest
to their center (chain 42 in the run named below):

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - length
     - clocks
     - lockup latches
   * - 0 to 31
     - ``scan_in[i]`` to ``scan_out[i]``
     - 746 or 747 (head register, the bank chain, tail register)
     - ``clk``
     - 0
   * - 32 to 39
     - ``scan_in[i]`` to ``scan_out[i]``
     - 1,394 (head register, the header chain, tail register)
     - ``clk``
     - 0
   * - 40, 44, 45, 47
     - ``scan_in[i]`` to ``scan_out[i]``
     - 537
     - ``clk``
     - 0
   * - 41, 43, 46
     - ``scan_in[i]`` to ``scan_out[i]``
     - 538
     - ``clk``
     - 0
   * - 42
     - ``scan_in[42]`` to ``scan_out[42]``
     - 537 (35 on ``tck``, then 502 on ``clk``)
     - ``tck``, ``clk``
     - 1

The balance limit applies to each level's own chains. At the top these are
chains 40 to 47, whose mean is 537.4.

``u_peer`` has 128 bypass flops and not 256. The header never reads the
upper half of the peer word, so synthesis removes the bypass flops of that
half, and the macro's ``wd_in[255:128]`` (which carry only the BIST data bit)
are not observed. The other wrappers keep one bypass flop for every data bit.

Scan flops
----------

Synthesis maps every flop to ``DFFHQNx*``, because ``DFFHQx4`` has no scan
twin and is in ``DONT_USE_CELLS``. ``flow/dft/scan_replace.tcl`` swaps each
plain flop for the scan flop of the same edge, size and threshold voltage
(``DFFHQNx1_ASAP7_75t_L`` becomes ``SDFHx1_ASAP7_75t_L``), connects SE to
``scan_en`` and ties SI to the flop's own QN until the stitch. The instance
keeps its name, so equivalence checks match registers by name.

The ASAP7 scan flops have QN only. A ``DFFHQNx*`` keeps its function
unchanged. A ``DFF*Qx4`` that reaches the swap gets an inverter ahead of D
(or loses the inverter that already drives only that D), so that its QN
carries the old Q. The scan flops have no asynchronous set or reset, so a
``DFFASRHQN`` cannot be swapped. The script lists any such flop as not
scannable, and the RTL has none.

A level can keep registers plain by name with ``DFT_PLAIN_FLOP_PATTERN``,
a regular expression set in its ``config.mk``. Only the top sets it, to
``^scan_(head|tail)_q``, because those registers shift through D and are on
no chain of their own.

The swap counts the flops before and after and stops the flow if the count
changes or a plain flop is left. The flow's synthesis hook already swaps the
flops of ``1_synth.odb``, so on the normal flow this pass finds every flop
swapped and only checks the counts and the ties.

Stitching rules
---------------

``flow/dft/scan_stitch.tcl`` runs after global placement and applies these
rules:

* A level's own chains are those whose ``scan_out`` still leads back through
  buffers to a tie cell. At the top the partition chains are wired in the
  RTL, so only chains 40 to 47 are cut from placement there.
* A chain whose ``scan_out`` port is driven by a tail register runs through
  a partition. The stitch follows it through buffers and inverters from
  ``scan_in[k]`` to the head register, on to the partition's ``scan_in`` pin,
  from the partition's ``scan_out`` pin to the tail register and on to
  ``scan_out[k]``. It fails when a register is missing or shared, when a
  port reaches the partition directly, or when a register is not on the
  partition's clock. These chains are left as the RTL wires them. The
  segment length of each partition chain is read from the partition's own
  ``scan_chains.txt`` in its results folder, which the stitch finds beside
  the views folder named in ``ADDITIONAL_LEFS``.
* The head register of each partition chain is placed 1.5 um outside its
  partition's ``scan_in`` pin, and detailed placement legalizes it there.
  Global placement had left these registers anywhere in the box between the
  die-edge port and the pin, most of them in the strip under the header,
  where the tree gave two of them a leaf of their own about 80 ps after the
  mean of the port registers. The tail registers stay where global placement
  puts them, near their ``scan_out`` ports, since a trial with them beside
  the partition pins missed the 450 ps output budget of ``scan_out`` by
  56 ps.
* A scan input of the level's own chains that reaches no buffer gets a
  ``BUFx2`` at its pin (``scan_in_buffer_k``): the chain that the ``tck``
  flops lead begins near its port, and had joined the port straight to an SI
  pin.
* Each flop's clock is traced back through buffers, inverters and clock gates
  to its port, so the flops behind a clock gate and the bypass registers
  count as ``clk`` flops.
* The flops of the largest clock group are ordered in a serpentine of
  horizontal bands, two bands for every chain, sorted by x and alternating in
  direction. The order is cut at multiples of the mean length, so the
  chains differ by at most two flops.
* The flops of any other clock (``tck`` at the top) lead the chain whose
  first ``clk`` flop of the equal cut lies nearest to their center, ahead of
  a ``DLLx1`` lockup latch, and that chain takes fewer ``clk`` flops. They are
  ordered back from that flop to the nearest flop each time. Every chain
  then ends on a flop of the main clock. The latch is clocked with the flop
  ahead of it and is open while that clock is low, so the bit is held
  through the high phase and the next clock takes it one edge later
  whatever their skew. A latch adds no shift cycle.
* A synchronizer first stage (``sbr_sync2``'s ``meta``) stands directly ahead
  of its own second stage. It then feeds only that flop. No chain begins or
  ends on it, and a chain whose cut would begin on such a pair begins on the
  next single flop instead.
* Falling-edge flops stop the stitch, because none are expected and their
  chain order would need its own rule.

Note that every flop inverts, so the bit at ``scan_out[i]`` is the bit
shifted in L cycles earlier, inverted when the length L is odd.

The stitch also checks that every clock gate's SE leads to ``scan_en``, and
that every scan flop is on a chain. It writes two files into the level's
results folder: ``scan_chains.txt``, the chain order, and
``scan_stitched.v``, the netlist as stitched.

.. list-table::
   :header-rows: 1

   * - line in ``scan_chains.txt``
     - fields
   * - ``chain``
     - index, input port, output port, ``length`` and flop count, ``lockups``
       and latch count, ``clocks`` and clock ports
   * - ``flop``
     - instance, master, clock and edge (``clk/H``), x and y in um
   * - ``lockup``
     - instance, master, clock before it, clock after it
   * - ``partition``
     - instance, module, its scan input and output pins, ``length`` and the
       flop count of that partition chain (``unknown`` when the partition's
       chain list was not found)

On a chain through a partition the ``flop`` line of the head register comes
first, then the ``partition`` line, then the ``flop`` line of the tail
register, and the chain's ``length`` counts all three. The head and tail
registers are plain ``DFFHQNx*`` flops that do not invert, so the bit at
``scan_out[k]`` is inverted when the partition's own chain length is odd.

Flow hooks
----------

.. list-table::
   :header-rows: 1

   * - ORFS variable
     - script
     - set in
   * - ``POST_FLOORPLAN_TCL``
     - ``flow/dft/scan_replace.tcl``
     - ``flow/NAME/config.mk`` of every level
   * - ``POST_GLOBAL_PLACE_TCL``
     - ``flow/dft/scan_stitch.tcl``
     - ``flow/NAME/config.mk`` of every level

The stitch uses ``POST_GLOBAL_PLACE_TCL`` and not
``POST_GLOBAL_PLACE_SKIP_IO_TCL``, because the designed floorplans place
every pin, and the flow then skips the placement without pins. Resizing,
detailed placement and the clock tree follow the stitch, so the shift paths
are legalized, clocked and repaired for hold like any other path.

Shift simulation
----------------

``scripts/scan_shift_sim.py`` flushes every chain of a stitched netlist in
Icarus. It builds the cell models from the kit's slow-corner Liberty with
Yosys ``read_liberty``, adds its own model of the ICG cells (which
``read_liberty`` leaves out) and takes the memories and partitions as black
boxes from their Liberty. A partition read this way gets one shift register a chain, of
the length that the ``partition`` lines give, so that a top netlist is
simulated through every one of its 48 chains without the partitions'
netlists. It then holds ``scan_en`` and ``test_mode`` high,
every ``*_n`` input high, and every other input low, and shifts a random
pattern into all chains at once for the longest chain's length plus 64
cycles.

With two clocks, the shift runs twice: once with ``tck`` rising 1 ns after
``clk`` and once the other way round, in a 9 ns cycle. A chain that changes
clock without a lockup latch then gains or loses a bit in one of the runs.

To run it on a level after placement:

.. code-block:: sh

   make scan-shift-sbr_bank
   make scan-shift-sbr_bank DFT_STAGE=6_final

or directly:

.. code-block:: sh

   python3 scripts/scan_shift_sim.py --top sbr_bank \
     --netlist build/flow/sbr_bank/results/asap7/sbr_bank/base/scan_stitched.v \
     --chains build/flow/sbr_bank/results/asap7/sbr_bank/base/scan_chains.txt \
     --macro-lib $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib ...

The script passes only when every chain's pattern emerges at its
``scan_out`` exactly its length later, with the inversion that its length
gives. It also fails when a flop of the netlist is not a scan flop, is on no
chain or on two chains, when the longest of the level's own chains is over 110% of their mean,
when a chain begins or ends on a synchronizer first stage, when a partition segment
has no known length, when a chain through a partition does not pass exactly
its own head and tail register, and when a tool, file or model is missing.
A plain flop is accepted only as such a register. For a chain that fails, it prints the
delay at which the pattern does emerge, or that it never does. Its last line
is ``SCAN SHIFT PASS`` or ``SCAN SHIFT FAIL``.

Floorplan check
---------------

``make check-floorplan-NAME`` (``scripts/check_floorplan.py``) also traces the
chains in the database after global placement. It follows each chain from
its ``scan_in`` port through buffers and lockup latches, and passes a
partition from its ``scan_in[k]`` pin to its ``scan_out[k]`` pin as one
segment. It fails when a chain does not reach the ``scan_out`` port of its
own index, when a scan flop is on no chain, when a chain begins or ends on a
synchronizer first stage, when the longest of the level's own chains is over
110% of their mean, or when a chain through a partition does not pass
exactly its own head and tail register and nothing else. It prints the
distance from each of those registers to its port.

To run the shift simulation of the top in a work folder of your own:

.. code-block:: sh

   make scan-shift-sbr_router DFT_BUILD=build/<yourname>

Test-mode read data
-------------------

Each memory wrapper holds a bypass register of one flop for every data bit
of its macro. The register's clock gate is enabled by ``test_mode`` and
test-enabled by ``scan_en``, so the register is clocked by ``clk`` while
either is high and stands still in functional operation.

With ``test_mode`` high and ``scan_en`` low, the register takes at every
``clk`` edge the word on the macro's input pins: the write data, with the
address and the enables folded onto its low bits by XOR. It does this in
every cycle, whether or not the macro is enabled. The pins are taken behind
the BIST multiplexers, so while the BIST select is high the register sees
the engine's address, enables and repeated data bit.

.. list-table::
   :header-rows: 1

   * - wrapper
     - macro
     - word
     - address bits
     - enable bits
   * - ``sbr_mem_128x64``
     - ``fakeram7_128x64``
     - 64
     - ``addr_in`` on 6:0
     - ``ce_in`` on 7, ``we_in`` on 8
   * - ``sbr_mem_rf_128x64``
     - ``fakeregfile_128x64``
     - 64
     - ``raddr_in`` on 6:0, ``waddr_in`` on 13:7
     - ``ren_in`` on 14, ``wen_in`` on 15
   * - ``sbr_mem_64x256``
     - ``fakeram7_64x256``
     - 256
     - ``addr_in`` on 5:0
     - ``ce_in`` on 6, ``we_in`` on 7
   * - ``sbr_mem_256x128``
     - ``fakeram_256x128``
     - 128
     - ``addr_in`` on 7:0
     - ``ce_in`` on 8, ``we_in`` on 9

Bit ``i`` of the captured word is ``wd_in[i]`` (``wdata_in[i]`` on the
register file) XOR the address or enable bit that the table places on
``i``, and ``wd_in[i]`` alone above those bits. The register file's write
mask is tied high inside the wrapper and is not observed.

While ``test_mode`` is high, the wrapper returns the bypass register as its
read data in place of the macro's. The select is combinational, so the word
captured at one edge is the read data in the next cycle, which is the
latency of a macro read. A read in test mode therefore returns the inputs
that the macro saw at that read. The macro's own read data then reaches
only the wrapper's BIST compare registers. The functional enables still
reach the macro, so a write in test mode or in a capture cycle changes the
memory, and its contents are not defined after a scan test, as after a
march. In shift the bypass flops are chain stages, and the read data carries
whatever is being shifted through them.

At the ports, a configuration read in test mode returns, in place of the
stored words, the words that the bypass registers captured at its own read:

.. list-table::
   :header-rows: 1

   * - read target
     - read data
   * - bearer setup or update
     - the ``ctx_b`` word in 127:64 and the ``ctx_a`` word in 63:0
   * - window
     - the ``win_sn`` word in 127:64 and the ``win_mn`` word in 63:0
   * - bitmap
     - bits 127:0 (MN leg) or 255:128 (SN leg) of the ``bmp_0`` word for an
       even local index, or of the ``bmp_1`` word for an odd one
   * - peer
     - bits 127:0 of the ``peer`` word

This holds while no write of that bearer is still in the bank's pipeline or
write registers, and for a bitmap read only when the word is not in the
bitmap updater's cache. Otherwise the bank forwards the newer word, or the
updater returns its cached one, and no bypass register is read. The status
bit and the other response fields are as in functional operation.

The payload store is read while it holds beats, in every cycle in which the
register FIFO has room. A beat read from it in test mode leaves egress, in
the place of the stored beat, as the words captured at that read: the
``pay_lo`` word in its low 16 bytes and the ``pay_hi`` word in its high 16
bytes. The store's write data is the payload beat held at its input, so the
captured words carry that beat with the address and enables folded in.

Capture simulation
------------------

``scripts/scan_capture_sim.py`` checks the bypass registers of a stitched or
final netlist in Icarus. It reads the netlist and builds the cell models
with the shift simulation's own code, and gives each memory black box a
body that drives its read data all zeros or all ones and prints its input
pins at the capture edge.

Each load shifts a random pattern into every chain with ``test_mode`` and
``scan_en`` high, pulses one capture with ``scan_en`` low, and shifts the
chains out while the next load goes in. Every flop is read back from the
unload, with the inversion of each stage after it, and every bypass flop
must hold its bit of the word in the table above. There are two loads, with
the macros reading all zeros in the first capture and all ones in the
second.

The script then checks that the logic reads the bypass registers and not
the macros. For each of 128 random states it sets every flop directly and
pulses one capture as it is, once with every macro reading all ones instead
of all zeros, and once for each memory with its bypass register inverted.
Changing the macros' read data must change no captured flop other than the
wrappers' BIST compare registers (``all_ones_q`` and ``all_zeros_q``).
Inverting a bypass register must change some flop outside it in at least
one state. The probes set the flops directly because shifting each state in
would take a whole load.

The script fails when a bypass flop holds anything other than its macro's
inputs, when a data bit of a memory has no bypass flop, when a bypass flop
is on no chain, when the macros' read data reaches a flop in test mode, when
no probe shows the logic reading a bypass register, when the chain list
names a cell that the netlist lacks, and when a tool, file or model is
missing or the simulation stops early. Its last line is
``SCAN CAPTURE PASS`` or ``SCAN CAPTURE FAIL``.

The top holds no memory of its own, so its run covers the top's own
memories only, which are none. The partitions are black boxes there, as in
the shift simulation, and their 27 memories are checked on the partitions'
own netlists. The top's run checks that every partition instance sees each
capture edge with ``test_mode`` high and ``scan_en`` low.

``make signoff`` runs it on the final netlist of every level
(``signoff-step-scan-capture-NAME``). To run it yourself:

.. code-block:: sh

   make scan-capture-sbr_bank DFT_STAGE=../eco/6_final DFT_BUILD=build/<yourname>

These runs used the final netlists of the last full build, the partitions'
``eco`` variant and the top's ``base`` variant:

.. list-table::
   :header-rows: 1

   * - netlist
     - bypass flops
     - simulation time
     - result
   * - ``sbr_bank`` final
     - 768 in 6 memories
     - 2 min 56 s
     - pass. Every bypass bit matched in both captures, the macros' read
       data reached no flop, and inverting each bypass register changed
       flops in 17 (``u_win_sn``) to 26 (``u_bmp_1``) of 128 probes
   * - ``sbr_bank`` final, D of ``u_bmp_0.bypass_q[23]`` cut in a copy
     - 768
     - 2 min 58 s
     - fail, ``u_bmp_0.bypass_q[23]`` holds x in both captures and in every
       probe
   * - ``sbr_header`` final
     - 384 in 3 memories
     - 5 min 37 s
     - fail, ``u_peer`` has no bypass flop for bits 255:128. All 384 bypass
       flops matched, and the read checks passed
   * - ``sbr_router`` final, partitions as black boxes, with the chain list
       of the same build
     - none
     - 2 min 54 s
     - pass, all 5 partitions saw ``test_mode`` high and ``scan_en`` low at
       both captures
   * - ``sbr_router`` final, with the chain list of a later stitch
     - none
     - none
     - fail at once, 91 chain entries (the head and tail registers among
       them) are not cells of the netlist

The header fails because synthesis removes the bypass flops of ``u_peer``'s
upper half, which the header never reads (section Chains). Those 128 macro
inputs carry only the BIST data bit, but they are still not observed, so the
run stays a failure until the header keeps the flops.

Runs
----

The bank and the header partition were built with ORFS in a scratch folder
through detailed placement, with both scan hooks in the flow and their
designed floorplans. Their netlists were written from ``3_place.odb``, so
they hold the buffers that repair added on the chains. The top's own logic
was synthesized by ORFS, its partition instances were removed, and it was
placed at 40% utilization in a plain OpenROAD session before the swap and the
stitch.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - flops
     - chains
     - simulation time
     - result
   * - ``sbr_bank``, after detailed placement
     - 32,739
     - 6,287
     - 8 of 785 to 786
     - 49 s
     - pass
   * - ``sbr_bank`` as above, SI of one flop of chain 5 cut in a copy
     - 32,739
     - 6,287
     - 8 of 785 to 786
     - 37 s
     - fail, chain 5 never emerges (X from cycle 786)
   * - ``sbr_header``, after detailed placement
     - 32,659
     - 11,144
     - 8 of 1,393
     - 69 s
     - pass
   * - ``sbr_router`` own logic, partitions removed, placed without the
       designed floorplan, two skewed runs
     - 19,041
     - 4,255
     - 8 of 531 to 532
     - 27 s
     - pass
   * - ``sbr_router`` as above, lockup latch of chain 40 bypassed in a copy
     - 19,041
     - 4,255
     - 8 of 531 to 532
     - 27 s
     - fail, chain 40 emerges after 531 cycles with ``clk`` late

The whole top was later stitched in the flow on its designed floorplan, with
the partitions as macros from their placed views. Its stitched netlist was
simulated with each partition as a black box of known chain lengths, and
scratch copies were used to see both scan checks fail:

.. list-table::
   :header-rows: 1

   * - input
     - check
     - result
   * - ``sbr_router`` stitched netlist, 48 chains, two skewed runs
     - shift simulation (72 s)
     - pass, 4,299 top flops and 34,948 partition flops
   * - as above, SI of chain 1's end flop moved to chain 2's segment
     - shift simulation
     - fail, chain 1 never emerges at ``scan_out[1]``
   * - ``sbr_router`` ``3_3_place_gp.odb``
     - floorplan check
     - pass, 48 of 48 chains, 40 of 40 partition ends
   * - as above, chain 1's end flop taken out again
     - floorplan check
     - fail, 4,298 of 4,299 flops on chains, 39 of 40 partition ends

With the head and tail registers in the RTL, the top was synthesized,
floorplanned and placed again by ORFS in a work folder of its own, on the
same partition views. The stitched netlist and the globally placed database
were checked, and scratch copies in which the head register of chain 3 is
bypassed (``u_bank0/scan_in[3]`` fed straight from the port) were used to see
each check fail:

.. list-table::
   :header-rows: 1

   * - input
     - check
     - result
   * - ``sbr_router`` stitched netlist, 48 chains, two skewed runs
     - shift simulation
     - pass, 4,379 top flops (80 of them head and tail registers) and 34,948
       partition flops, ``tck`` flops at the head of chain 42
   * - as above, head register of chain 3 bypassed in the netlist
     - shift simulation
     - fail, chain 3 emerges after 746 cycles, 747 expected
   * - as above, head register of chain 3 left out of the chain list
     - shift simulation
     - fail, chain 3 does not pass its own head register, one flop on no chain
   * - ``sbr_router`` ``3_3_place_gp.odb``
     - floorplan check
     - pass, 48 of 48 chains, 40 of 40 partition chains through their own
       registers, head registers 8.3 to 382.4 um and tail registers 10.3 to
       301.6 um from their ports
   * - as above, head register of chain 3 bypassed and its D left open
     - floorplan check
     - fail, 39 of 40 partition chains, one register on no chain
   * - ``3_2_place_iop.odb``, bypassed as above before the stitch
     - stitch
     - stops, ``scan_in[3]`` does not reach a head register alone

The chain lengths depend on the flop count alone, not on the floorplan. No
routed or final netlist has been simulated, and the partitions' own netlists
have not been simulated under the top.
