Specification
=============

Satara-PRACH detects the NTN uplink PRACH short preamble on the four beams of
a LEO regenerative payload and tracks the timing window of every detection. It
is built in IHP SG13G2 for a 115 MHz clock (8.70 ns) as two levels. The
correlation lane ``prach_lane`` is a hardened partition that serves one beam
and is placed four times. The top level ``prach_top`` holds the spine logic
and two SRAMs, and places the four lanes around an east-west spine. As placed,
the design holds about 83,000 cells and 18 SRAM macros.

What is seen at the ports and registers is specified in Interface, and the
arithmetic of the lane and the decisions of the top in Processing.

Data flow
---------

Each beam delivers 16-bit I and Q samples at 3.84 Msps, one sample in 29.95
cycles on average. The samples of beam *b* cross the spine to lane *b* and are
written into the lane's history of 1,024 samples. Every 128 samples the top
sends all four lanes a segment command. For each segment a lane transforms 256
history samples with a 256-point FFT, multiplies the spectrum by the conjugate
Zadoff-Chu spectrum of the beam's root, transforms back and adds the power of
every lag into its accumulator. A preamble repetition is 256 samples long and
spans two segments. After the second one the lane picks its ``PEAKS``
strongest local maxima and holds them until the top has taken them.

The top places each occasion's 256-lag window from the time base's delay and
drift, schedules the segments, and collects the candidates of every lane and
repetition in its ordering memory. After the last repetition it merges them
to resolve the lag ambiguity between beams, updates one tracker record for
each detection and sends the reports to the east edge.

.. list-table:: SRAM macros
   :header-rows: 1
   :widths: 18 8 36 16 22

   * - instance
     - level
     - macro
     - size (um)
     - use
   * - ``u_bank0``, ``u_bank1``
     - lane
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - history banks
   * - ``u_work``
     - lane
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - engine work memory
   * - ``u_acc``
     - lane
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - lag power accumulator
   * - ``u_order``
     - top
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - ordering memory
   * - ``u_tracker``
     - top
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - window tracker

Every SRAM sits behind a wrapper that registers its address, controls and
write data beside the macro and captures its read data straight into a flop.
Synthesis may merge equal wrapper registers of two macros. This happens once,
to the write data of the two history banks, which is one register set beside
the pair.
Clock gates and synchronizers also sit behind wrappers (``prach_clock_gate``,
``prach_sync2`` and ``prach_reset_sync``).

Lane
----

The lane contains the ingest, the correlation engine, the accumulator, the
peak picker, the segment control and the registers at its ports.

History and ingest
^^^^^^^^^^^^^^^^^^

The history follows the bank-switched memory organization described in the
reference thesis "Design and Development of a High-Speed Winograd Fast Fourier
Transform Processor Board" (sections 3.2 and 4.3.4). Consecutive blocks of 128
samples alternate between the two 512x32 banks (see Processing, section
History), so every segment spans both banks and the sample writer and the
engine mostly use different banks. The engine's history reads have priority.
A sample that finds the write buffer empty and its bank free is written in
the cycle in which it arrives. Otherwise it waits in a three-entry buffer, a
ring in which each entry is loaded only by its own sample, and the buffer
writes its oldest sample in every cycle in which that sample's bank is free.
Pass 0 reads the inputs of each butterfly in the order *n*, *n* + 128,
*n* + 64, *n* + 192. The first two and the last two of these always lie in
different banks, so the engine reads one bank in at most two consecutive
cycles and leaves it free in at least two of every four. A run of samples in
consecutive cycles therefore fills the buffer by about one entry every two
cycles. A cycle model of the buffer against every read pattern of pass 0
(``scripts/write_buffer_bound.py --direct``, every segment start, run
placement and bank boundary) finds that three entries take any run of up to
five samples, and any five samples within 16 cycles, and write each within
six cycles of its arrival. A sixth sample in consecutive cycles can find the
buffer full. The sample rules allow at most five: beam 0's samples come at
least 29 cycles apart, so a run of *k* + 1 consecutive samples of another
beam spans *k* cycles against beam 0's 29\ *k* or more, and both ends of the run lie
within 64 cycles of beam 0's samples of the same numbers only while
28\ *k* ≤ 128. A trailing beam's last sample of a window is written at most
64 + 6 = 70 cycles after beam 0's, before the top issues the segment command
72 cycles after it (Interface, Occasions), and pass 0 reads the newest samples
of its window last. The bank address and controls
are selected ahead of the wrapper's input register, so every macro pin is
driven straight from a flop. An overrun is flagged when a sample would
overwrite history that the running segment still needs, and when a sample
finds the buffer full, which loses that sample.

Engine
^^^^^^

The engine makes nine passes over the two-port work memory. Four forward
radix-4 passes compute the FFT, one pass forms the Zadoff-Chu product, and four
inverse radix-4 passes compute the correlation, the last of them delivering
the lag power (see Processing, section Segment). Pass 0 reads the history
instead of the work memory. Every pass issues one read and one write per
cycle. The radix-4 kernel needs no multiplier, and one pipelined complex
multiplier forms the up to three twiddle products of a butterfly, the
Zadoff-Chu product of pass 4 and the power of pass 8. The Zadoff-Chu spectrum
is generated in natural bin order by a quadratic phase recursion modulo 139
and a cosine and sine table. The recursion's step, the negated inverse of the
root modulo 139, is found by counting in the first cycles of the segment. The
table holds the phases 0 to 69, and a phase above 69 reads 139 minus the phase
with the sine negated. The Winograd kernels of the reference thesis are
not used.

The inverse passes run with digit-reversed addresses, so pass 8 delivers the
lags of each quarter in natural order and the picker can decide a lag as soon
as its right-hand neighbour arrives. The next pass issues its first read in
the cycle after the current pass issued its last. This overlap is safe
because an element is written exactly *L* cycles after it was read, with *L*
at most 24, and no pass reads an address earlier than 31 cycles after the
previous pass read it (see `Pass overlap`_). An assertion in the RTL checks
every read against the pending writes.

Accumulator and picker
^^^^^^^^^^^^^^^^^^^^^^

The accumulator reads the old sum of a lag on port B of its two-port memory
and writes the new one on port A a few cycles later. Within a segment every
lag is touched once, so the two ports never address one word in one cycle.

A segment without ``seg_first`` adds its powers to the old sums, and a sum
that would pass 2\ :sup:`32` − 1 is held at that value (see Processing,
section Lag power and accumulation). One segment adds at most 2\ :sup:`26`
to a lag, because both parts of a pass-8 output lie within 16 bits. The 24
segments of a 12-repetition occasion therefore stay below 2\ :sup:`31`, and
at the top neither the accumulator nor the candidate power of the picker
(2\ :sup:`24` − 1) reaches its limit. The lane accepts any number of segments
without ``seg_first``, so at its own pins a sum can saturate after 64
segments or more.

On the last segment of a repetition the picker keeps the ``PEAKS`` strongest
local maxima of the accumulated lags in a sorted register list. It inserts one
value per cycle as pass 8 streams by, so its time does not depend on
``PEAKS``. Only local maxima are kept because 139 of the 256 bins carry the
preamble, so a lag next to a peak keeps 0.34 of its power and would crowd out
a weaker preamble (see Design review, S1). The list closes within 8 cycles of
the last power and then waits on the ``pk_`` port.

Segment control and ports
^^^^^^^^^^^^^^^^^^^^^^^^^

Every lane port is registered at the lane pins and again on the top's side, so
each side of the boundary keeps half the period. ``clk``, ``rst_n``,
``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` are not registered,
because they must reach the lane's flops in the same cycle as the top's. A
segment command is accepted only while the lane is idle and is ignored
otherwise. The ``pk_`` port crosses the registered boundary with a pulse rule
on ``pk_ready`` (see Interface, section Lane ports).

Top
---

The spine carries the four sample streams from the west edge through a
register at the pins and a second register beside each lane's pin field. The
window placer turns the reference-point delay and drift into the start of each
occasion's window, and the segment scheduler issues the segment commands from
the beam-0 sample count (see Interface, section Occasions). The scheduler also
measures every segment for ``SEG_CYCLES``. The event counters behind
``SAMPLE_DROPS``, ``DROP_COUNT`` and ``OVERRUNS`` hold at all ones until a
write clears them.

The peak orderer polls the lanes round robin and takes one candidate word per
cycle in all. Each word has a fixed address in the ordering memory, which
holds one occasion of up to 12 repetitions (12 x 4 x 8 = 384 words at
``PEAKS`` = 8). After the last repetition the orderer merges the candidates
(see Processing, section Peak ordering). The window tracker keeps one 64-bit
record per beam and group of four lags in the tracker memory and updates it
once per detection. The tracker memory is cleared after ``rst_n`` and after a
memory BIST.

The report formatter writes each occasion's reports into a queue of
``4 * PEAKS`` reports, which feeds a two-entry skid buffer at the east edge.
The orderer and the tracker never wait on ``rpt_ready``, and an occasion that
does not fit into the queue is dropped whole and counted. The queue and the
skid buffer are cleared only by ``rst_n``. They keep offering their reports
through a memory BIST and are left alone by the data-path reset that ends it,
so a report that has been offered is never withdrawn (see Design review, S4).

The register port's front end runs on ``reg_clk`` and holds every register
of that clock, about 90 in all. Only the request and the acknowledge cross
between the clocks, each through a two-stage synchronizer. The held address,
write enable, write data and read data have no reset and are loaded only
while the handshake is idle on their own side, so a reset of one domain cannot
change them while the other domain samples them (see Design review, S3).

The register port, the time base logic, the clock root and the MBIST
controller sit at the centre of the spine.

Clocks, resets and modes
------------------------

Every register is on ``clk`` except those of the register port's front end,
which are on ``reg_clk``. The two clocks are asynchronous.

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 14 14 58

   * - mode
     - ``clk``
     - ``reg_clk``
     - held by case analysis
   * - ``func``
     - 8.70 ns
     - 20 ns
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``mbist``
     - 8.70 ns
     - 20 ns
     - ``test_mode`` 0, ``scan_en`` 0, ``mbist_en`` 1
   * - ``shift``
     - 40 ns
     - 40 ns
     - ``test_mode`` 1, ``scan_en`` 1, ``mbist_en`` 0

In ``func`` the pin ``mbist_en`` is timed with the south budget, because its
rising edge starts a BIST in functional operation. It reaches only the BIST
controller's pin register.

Setup is timed at the slow corner (1.08 V, 125 C) and hold at the slow and the
fast corner, with 5% OCV derates on cells and nets. The kit's fast views are
1.32 V at -40 C for the standard cells and 1.32 V at -55 C for the SRAMs, and
the fast corner uses both as supplied. The setup uncertainty is 3% of the
period (0.261 ns at 8.70 ns, 1.2 ns at 40 ns) and the hold uncertainty is
50 ps. The lane holds every pin to a transition of 1 ns, where the kit
allows 2.5 ns, because a long net with many loads, such as a macro's
read-data reset, loses recovery at its far end well inside the kit's limit.
The top keeps the kit's limit, since its register-port outputs cross a
channel and a lane, where no cell can stand.

The clock root sits at the centre of the spine. Every SRAM's ``CLK`` and
``BIST_CLK`` share one net, driven from an early branch of its level's clock
tree that reaches the macro ahead of the flops around it. The lead meets the
macro input hold without delay cells and lengthens the read paths by the same
amount (see `Macro inputs and the early clock branch`_). Clock gates are
``sg13g2_slgcp_1`` cells with their test enable on ``scan_en``, so every gate
is open during shift.

A register group in the lane that loads in a small part of the cycles is
clocked through a gate of its own. The enable is the condition under which a
register of the group can take a new value, so a gated group holds exactly
the values that it would hold on the free-running clock, apart from the three
cases described below the table. In scan capture the
gates act as in function. The asynchronous reset reaches every gated flop
without a clock. The engine's gate is open from a segment's start until its
last power (``start | busy | clear``). The gates of groups inside the engine
take the free-running clock and include that enable in their own, because a
gate behind another gate makes the deepest branch of the tree, and the tree
builder then delays every other branch to match it. The fraction below is
the share of the lane testbench's workload cycles (194,049) in which a register
of the group changes. The flops are counted in the synthesized netlist, where
each collar keeps one flop for its 32 data-background bits.

.. list-table:: Lane clock gates
   :header-rows: 1
   :widths: 18 26 8 30 18

   * - gate
     - registers
     - flops
     - enable
     - loads
   * - ``u_engine.u_clock_gate``
     - engine, apart from the groups below
     - 437
     - ``start | busy | clear``
     - 57.3% open
   * - ``u_held0_gate``, ``u_held2_gate``, ``u_held1_gate``
     - butterfly inputs ``held0``, ``held2``, ``held1``
     - 3 x 32
     - engine enable and ``gather_phase`` 0, 1, 2
     - 12.8 to 14.3%
   * - ``u_level_gate``
     - butterfly first level ``t0`` to ``t3``
     - 136
     - engine enable and ``gather_phase`` 3
     - 14.3%
   * - ``u_generator_gate``
     - Zadoff-Chu generator
     - 40
     - engine enable and ``clear | start | search | lead != 0 | step | restart``
     - 7.5% open
   * - ``u_base_gate``
     - ``base_address``
     - 10
     - ``begin_segment``
     - 0.02%
   * - ``u_command_gate``
     - segment command (``segment_start`` to ``segment_root``)
     - 28
     - ``accept``
     - 0.02%
   * - ``u_fields_gate``
     - command port registers (``seg_start_q`` to ``cfg_root_q``)
     - 28
     - ``seg_valid``
     - 0.05%
   * - ``u_sample_gate``
     - ``in_data_q``
     - 32
     - ``in_valid``
     - 3.3%
   * - ``u_ingest.u_pointer_gate``
     - write pointer and the buffer's count, head and tail
     - 16
     - ``in_valid | drain | clear``
     - 3.4% open
   * - ``u_ingest.g_entry[0..2].u_entry_gate``
     - write buffer entries, address and sample
     - 3 x 42
     - a sample stored into that entry
     - 0.04% open each
   * - ``u_accumulate.u_control_gate``
     - accumulator control
     - 18
     - ``clear | pow_valid | busy``
     - 6.5%
   * - ``u_accumulate.u_datapath_gate``
     - accumulator datapath
     - 240
     - ``pow_valid | (|stage_valid)``
     - 6.4%
   * - ``u_picker.u_track_gate``
     - quarter state and candidate
     - 304
     - ``value_valid | decide_pair``
     - 3.2%
   * - ``u_picker.u_list_gate``
     - candidate list
     - 82
     - ``candidate_valid | take | clear``
     - 1.1% open
   * - ``u_picker.u_port_gate``
     - ``pk_data``
     - 32
     - ``clear | closed | take | port_changed``
     - 0.04%
   * - ``u_work.u_collar_gate``, ``u_acc.u_collar_gate``
     - BIST collars of the two-port memories
     - 2 x 17
     - ``bist_en | bist_clear | busy``
     - 0% in ``func``

``in_data_q`` and the command port registers load only with ``in_valid`` and
``seg_valid``, because the lane reads them only with a sample or an accepted
command. Between those cycles they keep an older value where the free-running
registers would follow the pins, which no port can observe. ``port_changed``
is set in the cycle after a clear, a close, a take or an insert, since the
candidate word at the ``pk_`` port can change only then.

A two-port collar is clocked while its group's ``bist_en`` or ``bist_clear``
is high and until its last read has been compared (the collar's ``busy``). Its
fail flag therefore keeps its value between tests, and every register on the
BIST path is clocked while the group is tested. Outside a test the collar's
address and data registers keep their last value, which the macro ignores
while ``BIST_EN`` is low. The history banks' collars stay on the free-running
clock, because their wrapper is also placed at the top, where it has no
``scan_en`` input for a gate. The multiplier and the second butterfly level
are not gated, because their stages are valid in all but 0.2% of the cycles in
which the engine's gate is open.

The top gates the clock of every group of about eight or more registers that
holds its value in most cycles, with one gate per group in the unit that owns
it (51 gates, sixteen of them already in release 1.1, in the orderer and the
report formatter). A gate's enable is the condition under which any register
of its group loads, taken from registers or short logic. The west data
registers load only with ``chn_valid`` of their beam (the register beside the
lane one cycle later), and the ``tim_delay`` and ``tim_drift`` registers only
with ``tim_slot``, because these pins carry no data between their strobes. The
orderer's lane word registers are clocked while ``pk_valid`` is high and in the
cycle after it falls, since a lane drives ``pk_data`` to 0 while ``pk_valid``
is low. The MBIST controller and the pin registers of the lanes' fail flags
are clocked from a start until the controller is idle again, so they never run
in ``func`` and always run through a test. An asynchronous reset acts on
a gated flop while its gate is closed. In the sustained workload no gated flop is
clocked in more than 3.3% of the cycles (the stream registers, once per
sample). About 330 flops stay on the free-running clocks: the registers of the
two top SRAM wrappers, the segment timer, which counts in every cycle, and
groups of fewer than eight flops.

The tree's last buffers (its leaves) each drive at most eight register clock
pins within 50 um, and are ``sg13g2_buf_4`` at both levels. Left to itself,
the tree builder gives every leaf its characterization buffer,
``sg13g2_buf_8``, with twice the internal energy and 2.3 times the input
capacitance, for a load that ``sg13g2_buf_4`` drives at about 0.15 ns of
transition at slow, under that of the tree above. A lane's leaves are about
half of its tree's 500 cells (runs record "Clock tree leaf buffers").

A lane's registers sit behind the lane's own tree, whose mean insertion delay
is written with the lane's views (``prach_lane_CORNER.latency``, measured with
a clock buffer driving the pin). The lane's SRAMs must lead its registers by
1.2 ns, and the SRAM clock pins are the earliest sinks of the lane's tree. The
tree builder builds each gated branch below its gate and delays every other
branch to the latest one, the engine's, whose gate hangs from the root's
branches and drives seven levels of its own. The registers therefore come
about 2.1 ns behind the lane's pin at slow (release 1.2: 2.148 ns, with the
SRAMs 1.33 to 1.36 ns ahead; release 1.1, with five gates: 1.805 ns; release
1.0: 1.77 ns).

At the top, each lane's ``clk`` pin is therefore driven from a branch of its
own that leaves the clock port ahead of the register tree: a root buffer at
the centre of the four lane clock pins, one buffer for the west and one for
the east pair, and a buffer beside each pin. The port lies on the north edge,
about 1 mm from the spine, so this branch reaches the pins about 1.2 ns after
the port at slow. The top's own register tree reaches its registers about
2.2 ns after the port, which would leave the lanes' registers about 0.9 ns
late (0.55 ns with the five gates of release 1.1). The top's tree is
therefore delayed at its root by a chain of buffers, eight in release 1.2
and six in release 1.1,
added one at a time until the top's mean register arrival is within half a
buffer's delay of the lanes' registers at slow, and each lane's last buffer
takes the size that brings that lane nearest to the top's mean. The placement
estimate reads the long clock wires light, so the routed top's ECO measures
the same balance on the extraction and adds or removes buffers at the head of
the chain and sizes the lanes' last buffers again. The balance is set at slow
only, and the fast corner follows from it.

Port budgets follow the tree's mean arrival, so the later tree moves no
budget of the block, but the chip's clock tree must allow for the longer
insertion delay at the ``clk`` port. The top's SRAM branches tap the delayed
tree as before. The two branches below the port share no cell, so the on-chip
variation of both counts in full on every path across a lane boundary, 5% of
about 2.8 ns on each side at slow. Before this change the lanes' registers were
0.5 to 0.7 ns late, which gave every top-to-lane path a hold deficit that
delay cells at the top made up. The delay cells that the ECO places at every
top register taking a registered lane output serve the lane port budgets (0 ns
for hold on each side), not the clock offset, and stay.

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. The core reset is synchronized once at the top
and reaches the lanes unregistered, with recovery and removal timed across
both levels. In ``test_mode`` both synchronizers are bypassed and the resets
act straight from the pins. What each reset does alone and its minimum length
are given in Interface, section Resets.

The reset nets and ``scan_en`` reach their flops through buffer trees that
the flow builds after global placement (``flow/fanout_trees.tcl``), in place
of the chains that the placement repair would build. The loads are split by
place into groups of at most eight, the kit's fanout limit, each behind an
``sg13g2_buf_4`` at the group's centre, and each level above is built the
same way with ``sg13g2_buf_8`` up to a root beside the driver. A port keeps
its own input buffer ahead of the root. The trees are dont_touch, so that the
later repairs keep them, and the placement stage fails if a tree pin misses a
slew, capacitance or fanout limit. Each level has a tree on its reset (the
lane's ``rst_n``, the top's synchronized core reset), on ``scan_en`` and on
the reset of the accumulator's read-data flops (the lane) or of the ordering
memory's (the top). The lane's reset tree has four levels and reaches its
flops 0.8 to 1.4 ns after its root at slow (run record "Release 1.2").

Test
----

Scan
^^^^

Every lane has four scan chains and the top has four, none longer than 1,200
flops. No chain mixes clock domains, so the ``reg_clk`` registers form top
chain 3, and no chain ends on the first stage of a synchronizer. The scan
ports are declared in the RTL at both levels, and the chains are stitched by
the flow after synthesis. At the top every ``scan_out`` bit passes an AND gate
with ``test_mode``, so the scan outputs are constant in ``func`` and
``mbist``. The read-data flops of the SRAMs are not scanned and are held in
reset while ``test_mode`` is high, so scan capture never depends on macro
contents. The chain mapping is given in Integration notes, section Scan.

Memory BIST
^^^^^^^^^^^

One controller at the top tests all 18 macros through their BIST ports with
March C-, one operation per cycle. Its six elements are w0 in either order,
r0 w1 and r1 w0 upwards, r0 w1 and r1 w0 downwards, and r0 in either order,
10 operations per word. The 512-word macros (the eight history banks and the
ordering memory) are tested together first, then the 256-word macros (the
eight two-port memories and the tracker memory). The two-port memories are
tested as they are used, written through port A and read through port B,
because only ``B_DOUT`` has a read-data flop.

The controller broadcasts the group enables, the operation, the address and
the data background from registers, which drive the ``bist_`` pins of every
lane directly. The lane registers the bus at its pins, and a collar beside each macro
registers it a last time and drives the macro's BIST pins. The collars of one
lane see the same bus, and synthesis keeps every collar as a module until
mapping is done, so their equal registers are not merged into one set. In the final lane the median distance from a collar's operation
register to the centre of the macro pins that it drives is 47 to 134 um. The
farthest are the data-background registers, which each drive 32 pins across
the macro's width (run record "Release 1.0"). The functional
read-data flop captures the result, and the collar compares it with the
background and keeps a sticky fail flag. A March operation either reads or
writes a word, never both. In a write operation the macro's read enable is
low and its read data keep the last word read, which the collar does not
compare. The macros return the written word in a cycle with both enables
high, so a read that also wrote its expected value would pass on a faulty
cell. No functional access enables both either. The flags return through the lane's
boundary registers to the ``MBIST_FAIL`` bits. The BIST pins are separate
macro pins, so no test logic sits on a functional macro path, and every
address and control pin is driven from a flop through at most one gate.

``BIST_EN`` of a group is high only during that group's test, and no macro is
accessed in the cycle before or after a change of ``BIST_EN``, which the SRAM
wrappers assert. A start abandons the current occasion instead of waiting for
its end (see Design review, S2). The entry and exit sequence is given in
Interface, section Memory BIST.

A core reset ends a BIST wherever it stands. The controller, the collars'
fail flags and every register on the BIST path are reset with it, and the
macros keep the part of the March pattern written so far (Interface, section
Resets).

Floorplan
---------

The floorplan follows the data flow. The figures in this section are the
planned outline of the first floorplan, derived in `Area`_. The outline is
recomputed from the first synthesis, and the measured figures go into the
outline table below with the run that measured them.

Lane floorplan
^^^^^^^^^^^^^^

The work memory and bank 0 sit along the lane's outer edge, and the
accumulator memory and bank 1 along its spine-facing edge, all with their pins
facing the inside of the lane. A field of about 200 um between the accumulator
memory and bank 1 carries the lane's signal pins. The engine fills the band
between the two rows of macros, and the ingest, the picker and the port
registers sit in and beside the pin field. All signal pins of an IHP SRAM are
on its bottom edge, so the outer row is mirrored (MX) and the inner row is
placed R0. Macros are never rotated. The lane's width is a multiple of
0.48 um and its height a multiple of 3.78 um, so mirrored copies stay on the
placement and routing grid.

Top floorplan
^^^^^^^^^^^^^

The lanes are placed 2 x 2 around the east-west spine, each with its pin field
facing the spine.

.. list-table:: Lane placement
   :header-rows: 1

   * - instance
     - beam
     - position
     - orientation
   * - ``u_lane0``
     - 0
     - north-west
     - MX
   * - ``u_lane1``
     - 1
     - south-west
     - R0
   * - ``u_lane2``
     - 2
     - north-east
     - R180
   * - ``u_lane3``
     - 3
     - south-east
     - MY

Plain channels of 40 um separate the lanes from each other and from the
spine. The stream registers sit at the spine's west end and the report
formatter at its east end. The tracker memory sits between the lanes' pin
fields and the ordering memory in the east part of the spine, each against a
spine edge with its pins facing the spine's centre line. The north ports come
down the channel between the north lanes, and part of them cross the north
lanes on TopMetal1 (see `North ports`_). For that every lane keeps a strip of
120 um along its die-inner edge free of TopMetal1 straps and open in its
abstract. The strip is the abstract's east edge, which faces the die's centre
in all four placements. The scan ports come up the channel between the south
lanes.

.. list-table:: Outline
   :header-rows: 1
   :widths: 34 22 22 22

   * - item
     - planned
     - measured
     - run
   * - lane width
     - 1,360.32 um
     - 1,360.32 um
     - lane_place
   * - lane height
     - 812.70 um
     - 665.28 um
     - lane_outline, Release 1.1, Release 1.5
   * - lane utilization
     - 52%
     - 51.4% as routed
     - Release 1.5
   * - die width
     - 2,800 um
     - 2,800.80 um
     - top_floorplan
   * - die height
     - 2,030 um
     - 2,003.40 um
     - top_floorplan
   * - spine height
     - 285 um
     - 559.44 um
     - top_floorplan, Release 1.5
   * - channel width
     - 40 um
     - 39.84 um (x), 37.80 um (y)
     - top_floorplan

The lane came out 665 um tall instead of 810, because synthesis gave fewer
cells than planned, and fewer again at ``PEAKS`` = 2. The die keeps the
required 1.4:1 aspect ratio, so the spine grows to 559 um and the top's own
cells fill only about a quarter of it. A 285 um spine would give 1.62:1. The run records named in
the table hold the derivations.

Power grid
----------

The lane's grid has Metal1 rails along the standard-cell rows, TopMetal1
straps that carry the lane's supply pins, and Metal5 straps that cross the
SRAMs' Metal4 supply pins. No TopMetal1 strap enters the 120 um strip. The
top's grid has Metal1 rails and TopMetal1 straps in the spine, Metal5 straps
across the supply pins of the two spine memories joined to the spine's
TopMetal1, and TopMetal2 straps across the whole die joined to the lanes'
TopMetal1 pins. Supply enters at both ends of every TopMetal2 strap. Every
SRAM's ``VDDARRAY!`` is tied to ``VDD``. The static IR-drop limit of 3% per
rail is shared between the levels (see `IR drop`_).

Routing layers
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - level
     - signals
     - supply
   * - ``prach_lane``
     - Metal1 to Metal5
     - Metal1, Metal5, TopMetal1
   * - ``prach_top``
     - Metal1 to TopMetal1, with TopMetal1 over a lane only in its strip
     - Metal1, Metal5, TopMetal1, TopMetal2

Budgets
-------

Segment
^^^^^^^

A segment is due every 128 samples, 128 x 115 / 3.84 = 3,833 cycles, and must
finish within 2,450.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - step
     - cycles
   * - segment command to the first read (see Processing, section Timing of
       a segment)
     - 8
   * - nine passes of 256 reads
     - 2,304
   * - last read to last power (*L*)
     - 24
   * - read and write of the last lag in the accumulator
     - 4
   * - candidate list closed, boundary lags decided
     - 8
   * - ``seg_done`` back through the boundary registers
     - 2
   * - total
     - 2,350

A segment ends 100 cycles inside the bound. Processing counts 2,344 cycles,
without the accumulator's last write and the return of ``seg_done``. Without
the pass overlap a segment would take 9 x (256 + 24) + 16 = 2,536 cycles, over
the bound.

Pass overlap
^^^^^^^^^^^^

For every address, the read of the next pass must come after the write of the
current one. Both requests pass one register stage in the wrapper, so they
reach the macro in the order in which they were issued, and a read in the
same cycle as the write of its address would return undefined data. With the
address orders of Processing, the closest reuse at each pass boundary is:

.. list-table::
   :header-rows: 1

   * - passes
     - closest reuse (cycles)
     - address
   * - 0 to 1
     - 67
     - 48
   * - 1 to 2
     - 211
     - 12
   * - 2 to 3
     - 247
     - 3
   * - 3 to 4
     - 31
     - 240
   * - 4 to 5
     - 67
     - 3
   * - 5 to 6
     - 67
     - 12
   * - 6 to 7
     - 211
     - 48
   * - 7 to 8
     - 67
     - 195

The pipeline depth *L* must therefore be at most 30 cycles. With *L* = 24 the
write of address 240 leads the read of pass 4 by 7 cycles.

SRAM timing
^^^^^^^^^^^

The figures below are read from the kit's Liberty views of the macros over the
range that the design must hold: clock transition 0.06 to 0.19 ns at the
macro, input transition 0.03 to 0.19 ns, and up to 10 fF on ``DOUT``. Setup
and hold are the largest over the address, data and control pins, functional
and BIST alike, with the bit masks (tied constant) left out. Outside this range the tables reach 1.38 ns of hold (address,
at 0.6 ns clock transition), so the clock tree must keep the macro clock
transition within 0.19 ns at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 30 22 18 15 15

   * - macro
     - view
     - clock to ``DOUT`` (ns)
     - setup (ns)
     - hold (ns)
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - ``slow_1p08V_125C``
     - 6.29 to 6.46
     - 0.56
     - 1.00
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - ``fast_1p32V_m55C``
     - 2.32 to 2.37
     - 0.24
     - 0.40
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - ``slow_1p08V_125C``
     - 5.17 to 5.35
     - 0.56
     - 1.07
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - ``fast_1p32V_m55C``
     - 1.89 to 1.94
     - 0.24
     - 0.39
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - ``slow_1p08V_125C``
     - 5.07 to 5.24
     - 0.56
     - 1.09
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - ``fast_1p32V_m55C``
     - 1.86 to 1.92
     - 0.24
     - 0.41

The flops around the macros are taken from the standard-cell views at 0.1 ns
clock transition. ``sg13g2_dfrbpq_1`` has 0.30 ns clock to output (0.37 ns at
20 fF) and 0.21 ns setup at ``slow_1p08V_125C``, and 0.14 ns clock to output
at ``fast_1p32V_m40C``. Buffers are about 0.54 times as fast at the fast
corner as at the slow one.

Read paths
^^^^^^^^^^

A read-data flop beside its macro captures ``DOUT`` one cycle after the
macro's clock edge. It needs the data 8.70 - 0.261 - 0.21 = 8.23 ns after its
own clock edge. With the 5% late derate, the slow clock to ``DOUT`` leaves
the margins below for the wire and the clock skew. The early clock branch of
1.2 ns adds 0.95 x 1.2 - 0.05 = 1.09 ns, where 0.05 ns is the derate on the
two branches for a macro branch of about 0.5 ns.

.. list-table::
   :header-rows: 1

   * - macro
     - ``DOUT`` with derate (ns)
     - margin without lead (ns)
     - margin with lead (ns)
   * - 512x32
     - 6.78
     - 1.45
     - 2.54
   * - 256x32 two-port
     - 5.61
     - 2.62
     - 3.71
   * - 256x64
     - 5.50
     - 2.73
     - 3.82

The 512-word macros set the period. Their read data feed logic only from the
next cycle on.

Macro inputs and the early clock branch
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every macro input is driven straight from a flop beside the macro. Against a
hold of up to 1.09 ns at slow and 0.41 ns at fast, the flop's own 0.30 ns
(0.14 ns at fast) is far too short, so the macro's clock must lead the flop's
by *T*. For hold, the flop's branch takes the 5% early derate and the macro's
branch the 5% late derate, so the effective lead is 0.95 *T* - 0.05 ns at
slow. The hold check at slow needs

    0.95 *T* - 0.05 + 0.95 x 0.30 >= 1.09 + 0.05, so *T* >= 0.95 ns.

The plan's lead of about 0.9 ns does not add up. It leaves -0.05 ns at the
largest hold in the range. The lead is therefore 1.2 ns at slow, which leaves
0.24 ns. The same branch leads by about 0.65 ns at fast, where the check
leaves 0.95 x 0.65 - 0.03 + 0.95 x 0.14 - 0.41 - 0.05 = 0.26 ns.

The lead is taken from the setup of the macro inputs. With the derates the
macro's clock arrives 1.05 x 1.2 + 0.05 = 1.31 ns early. The flop's 0.37 ns
at 20 fF, 0.39 ns with the late derate, and 0.05 ns of wire then leave
8.70 - 0.261 - 1.31 - 0.56 - 0.44 = 6.1 ns. The plan's figure of about 4 ns
is too low.

MBIST cycles
^^^^^^^^^^^^

March C- makes 10 operations per word, and all macros of a group are tested in
parallel. The 512-word group takes 5,120 cycles and the 256-word group 2,560,
7,680 in all. The guard cycles around each change of ``BIST_EN`` and the
return of the last fail flags through the collar and the lane boundary add
about 20 cycles. Two idle cycles, the data-path reset and the 256-cycle clear
of the tracker memory follow, so a BIST started from idle reaches
``mbist_done`` after about 7,960 cycles.

Entry waits for what is already running. A segment finishes within 2,350
cycles and its candidates are taken within about 40 more. A merge that has
started finishes within one repetition, 7,666 cycles, with its tracker
updates and reports. The worst start therefore reaches ``mbist_done`` after
about 7,666 + 7,960 = 15,630 cycles, within the 20,000 allowed. Waiting for
the end of the occasion would take up to 24 x 3,833 = 92,000 cycles (see
Design review, S2). Testing a lane's four macros one after another would take
2 x 5,120 + 2 x 2,560 = 15,360 cycles for the March alone.

Area
^^^^

Cell counts are those of the synthesized netlist without buffers and ties.
The estimate takes 64 um2 for a scan flop (``sg13g2_sdfrbpq_1`` is 63.5 um2)
and 10 um2 for any other cell, and adds 15% for the clock tree, buffers and
repair. Utilization is standard-cell area, all of these included, over the
core area less the macro footprints.

.. list-table:: Lane
   :header-rows: 1
   :widths: 34 46 20

   * - item
     - derivation
     - um2
   * - scan flops
     - 3,100 x 64
     - 198,400
   * - other cells
     - 13,900 x 10
     - 139,000
   * - tree, buffers and repair
     - 15%
     - 50,610
   * - cells
     -
     - 388,010
   * - macros
     - 2 x 416.64 x 191.34 + 2 x 702.83 x 136.97
     - 351,975
   * - core at 52%
     - 388,010 / 0.52 + 351,975
     - 1,098,147

The requirements count about 83,000 cells as placed, 17,000 in each lane and
15,000 in the top. ``PEAKS`` sets the size within its accepted range of 2 to
8. Its value is taken from placed counts (run record "PEAKS sizing as
placed"): at 4 the final layouts held 18,430 cells in each lane and 17,862 in
the top, 91,582 in all, and the growth from synthesis to layout measured there
puts ``PEAKS`` = 2 nearest the requirement. ``PEAKS`` is therefore 2. As
placed in release 1.1 each lane holds 17,526 cells and the top 12,499,
82,603 in all (run record "Release 1.1"). The table above is the plan's estimate, from which
the first floorplan was drawn.

The first floorplan takes about 1,360 x 810 um. On the grid this becomes
2,834 sites of 0.48 um by 215 rows of 3.78 um, 1,360.32 x 812.70 um. The outer
row of macros is 702.83 + 416.64 = 1,119.47 um wide and leaves 241 um for
halos. The inner row with its 200 um pin field is 1,319.47 um wide and leaves
only 41 um, so the pin field is the first thing to narrow if the halos need
more. Both rows are 191.34 um high, which leaves a band of 430 um for the
engine.

.. list-table:: Top
   :header-rows: 1
   :widths: 34 46 20

   * - item
     - derivation
     - um2
   * - cells
     - (2,700 x 64 + 12,300 x 10) x 1.15
     - 340,170
   * - spine macros
     - 416.64 x 191.34 + 784.48 x 118.78
     - 172,902
   * - spine
     - 2,760 x 285
     - 786,600

The top's cells then fill 55% of the spine outside its macros. The die is
2 x 1,360 + 40 + 2 x 20 = 2,800 um wide and 2 x 810 + 2 x 40 + 285 + 2 x 22.5 =
2,030 um high (1.38 to 1), where the margins at the die edges carry the pins
and the ends of the TopMetal2 straps.

Scan chains
^^^^^^^^^^^

A lane's 3,100 scan flops in four chains give about 775 per chain. The top's
2,700 flops include about 90 on ``reg_clk``, which form chain 3 alone, so the
other 2,610 give 870 per chain. The top's ``clk`` flops can grow to 3,600
before a chain passes 1,200.

The report queue holds ``4 * PEAKS`` reports of 64 bits, and the merge keeps
the last repetition's ``4 * PEAKS`` candidates in registers, so the top's
flops grow with ``PEAKS``: 3,389 at 4 and 2,503 at 2 after synthesis. Less the
SRAM read-data flops, the synchronizers and the ``reg_clk`` chain, the three
``clk`` chains stay far below 1,200 flops at 2, and at 4 they held 1,053
each.

North ports
^^^^^^^^^^^

The north edge brings 41 time base signals (``tim_delay``, ``tim_drift`` and
``tim_slot``), 83 register port signals, and ``clk``, ``rst_n``, ``reg_clk``
and ``reg_rst_n``, 128 in all. The 40 um channel between the north lanes has
83 vertical tracks on Metal2 and 83 on Metal4 at the 0.48 um pitch. After the
global-route adjustment only 99 to 125 of them remain (99 with 0.65 on Metal2
and 0.15 on Metal4), too few for 128 signals. Each north lane's strip adds 36
TopMetal1 tracks at the 3.28 um pitch, 72 over both.

The plan sends about half of the north ports over the lanes, which would fill
64 of the 72 TopMetal1 tracks (89%). An even load is about 54 signals on
TopMetal1, 27 in each strip, and 74 in the channel, each about 75% of its
tracks.

Candidate unloading
^^^^^^^^^^^^^^^^^^^

After a picking segment the four lanes hold ``4 * PEAKS`` words, 32 at
``PEAKS`` = 8. Under the pulse rule a lane gives at most one word per four
cycles, and the orderer serves the lanes round robin, so it takes one word per
cycle in all. With about 6 cycles across the registered boundary and back,
unloading takes about 38 cycles at ``PEAKS`` = 8. A lane that finishes at the
bound has 3,833 - 2,450 = 1,383 cycles before its next command is due, so
unloading uses less than 3% of it.

Report port
^^^^^^^^^^^

The east port's outside delay of 5.65 ns leaves 8.70 - 5.65 - 0.261 = 2.79 ns inside
the block for ``rpt_valid``, ``rpt_data`` and ``rpt_ready``. Port budgets
count from the mean clock arrival at the registers, and the registers on port
paths may sit up to 0.3 ns from that mean. The output path is a scan flop at
the east edge (0.37 ns with derate), the port buffer driving 20 fF (0.19 ns)
and a short wire, about 0.9 ns with the skew. The input path is the
port buffer, a two-level tree to the enables of the skid buffer's two 65-bit
entries (about 0.5 ns), the enable multiplexer (about 0.2 ns) and the flop's
0.34 ns setup, about 1.6 ns with the skew. Both fit with at least 1.2 ns to
spare, as long as ``rpt_ready`` drives nothing but those enables.

IR drop
^^^^^^^

The static drop limit of 3% per rail is shared as 2.0% in the lane and 1.0%
at the top, because a lane cell sees the top's drop at the lane's supply pins
plus the lane's own. The lane's current flows through Metal1 rails
(0.135 ohm per square) and TopMetal1 straps (0.021 ohm per square). The top's
flows mainly through TopMetal2 (0.0145 ohm per square), which carries the
whole die's current but is thick and fed from both ends. For a TopMetal2 strap
of width *W* across the 2,800 um die, fed at both ends and loaded evenly with
a current *I*, the drop in the middle is *I* x 0.0145 x 2,800 / (8 *W*). The
top's 1.0% (12 mV of the 1.20 V supply) then allows 2.4 mA per um of strap
width, which sets the strap width once the power analysis gives the current of
each strap.

Design freeze
-------------

The RTL is frozen as it stands at commit 6e30301, which set ``PEAKS`` to 2
for the size that the requirements give as placed (Design review, T1). The
only change to ``rtl/`` between the first freeze at 9feecfb and release 1.1 is
that constant. Both levels are built from it to GDS by ``make signoff``. A later change to
``rtl/`` must give in its commit message the report, review finding or
failing test that calls for it. The outlines that the 52% lane utilization
gives are 1,360.32 x 665.28 um for the lane (release 1.5, below) and
2,800.80 x 2,003.40 um for the die. Releases 1.1 to 1.4 had a lane one row
lower, 661.50 um (run record "Release 1.1"). The first outline at ``PEAKS`` =
2, 653.94 um, came to 52.9% once the lane's transition limit and ECO had added
their buffers.

After release 1.1 the lane's clock gating was extended to cut its power, with
no change at any port (see `Clocks, resets and modes`_). Each change and the
share of workload cycles in which the group loads:

- ``prach_engine_butterfly``: ``held0``, ``held2`` and ``held1`` each load in
  one gather phase (14.3%, 12.8% and 12.8%), and the first adder level in the
  fourth (14.3%), against the engine gate's 57.3%. Four gates replace their
  load enables.
- ``prach_engine_zadoff_chu``: the generator steps only in its lead and in the
  preamble bins of pass 4 (5.2%).
- ``prach_engine``: ``base_address`` loads once per segment (0.02%).
- ``prach_lane``: ``in_data_q`` loads with ``in_valid`` (3.3%, where the top's
  testbench changes the pin in every cycle), the command port registers with
  ``seg_valid`` (0.05%) and the segment command with ``accept`` (0.02%).
- ``prach_accumulate``: the control registers change only while powers pass
  (6.5%).
- ``prach_picker``: ``pk_data`` changes in 0.04% of the cycles. One flop
  (``port_changed``) is added for its enable.
- ``prach_bist_collar`` and ``prach_sram_2p256x32``: the collar gives its
  ``busy``, and the two-port wrapper gates its collar on it, with a
  ``scan_en`` input of its own (0% in ``func``).

Synthesis gives 15,533 cells and 1,972 flops for the lane, against 16,095 and
1,971 for release 1.1, because the gated registers lose their load enables.
The lane of release 1.2 draws 12.136 mW on the workload against 13.178 mW in
release 1.1 (run record "Release 1.2"). The tree builder balances the gated
branches with 34 delay buffers (15 in release 1.1), so the registers' mean
arrival after the tree stage is 2.05 ns at slow (1.75 ns), and the lane's
latency view moves with it.

Release 1.4 gates the top's idle register groups, with no change at any port
(see `Clocks, resets and modes`_), for the top's power targets: in release 1.3
the top with its four lanes drew 64.595 mW against 60.0 mW, and the top's own
cells 16.051 mW against 10.0 mW, most of it at register clock pins and in the
clock tree, while most of the top's registers held their value in most cycles
(run record "Release 1.3"). The gates were first written after release 1.1
(0c2c11e and d258143) and withdrawn in release 1.2, because the top's
testbench of that release did not reach the mutant bars on their draw; the
testbench of release 1.3 does. The RTL of the top is that of d258143, and the
lane's RTL and the shared wrappers are unchanged. The reason for each change
is the share of cycles in which a register of the group changed in the
sustained workload run (473,873 cycles) before it:

* ``prach_spine``: the west data pin registers (128 flops) and the registers
  beside the lanes (128) changed in every cycle, because the channelizer's
  pins carry new data in every cycle, although a beam brings a sample in only
  3.3% of them. They now load with their beam's sample. ``sample_count`` (24)
  changed in 3.3% and ``SAMPLE_DROPS`` (24) never.
* ``prach_window``: the ``tim_delay`` and ``tim_drift`` registers (40) changed
  in every cycle and now load with ``tim_slot`` (4 strobes). The occasion
  number (16), the window placement (53) and ``WINDOW_START`` (24) each loaded
  5 times.
* ``prach_scheduler``: the occasion state (11), the next segment's target and
  address (27) and the command fields (17) each changed in 0.02%, ``cfg_root``
  (32) twice, ``SEG_CYCLES`` and ``OVERRUNS`` (16 each) at most 4 times.
* ``prach_orderer``: the lane word registers (128) and the collection counters
  (13) changed in 0.09%, the read tags (21) in 0.08% and the merge registers
  (193) in 0.10%. The read tags now shift only while a read is in flight.
* ``prach_tracker``: the clear counter (9) changed in 0.05% and the update
  registers (20) in 0.04%.
* ``prach_report``: the queue pointers, the skid buffer and the east port
  registers (140) changed in 0.02% and ``DROP_COUNT`` (16) never.
* ``prach_mbist``: the controller, its cycle count and the lanes' fail pin
  registers (91) never changed in ``func`` except the wait counter, which ran
  in every cycle and is now held while idle. It is loaded at every start.
* ``prach_regfile``: the configuration and the held read data (115) loaded 14
  times.
* ``prach_reg_frontend``: the held request (47) and the acknowledge and read
  data at the pins (33) changed in 0.01% and 0.02% of the ``reg_clk`` cycles.
* Each unit with gates takes ``scan_en`` for its gates' test enable, so every
  gate is open during shift.
* A gated register does not repeat its gate's enable in its own load
  condition (``sample_count``, ``SAMPLE_DROPS``, the occasion number,
  ``SEG_CYCLES``, the tracker's clear counter, ``DROP_COUNT``,
  ``MBIST_CYCLES``), since the hold branch that it left could never be taken.

With the testbench of release 1.2, every bench run gave the same value
changes at every top register as the ungated RTL, except at the registers that
now load with their strobe, the idle wait counter and the read tags between
reads; that comparison was not repeated with the testbenches of release 1.3,
which the gated RTL passes. Synthesis gives 9,930 cells for the top (release
1.3: 10,318). The top of release 1.4 draws 54.969 mW on the workload with its
four lanes and 6.425 mW in its own cells (run record "Release 1.4"). The review of the gates
and their trees in release 1.2 (Design review, G1 to G4) covers this change;
nothing beyond the gates was added.

Release 1.5 changes three lane units, with no change at any port, each for a
test that fails on release 1.4's RTL:

* ``prach_engine_zadoff_chu``: the recursion's step is −*u*\ :sup:`−1` mod
  139 and its first difference (step − 1)/2 mod 139, so that the reference is
  the spectrum of the TS 38.211 preamble (Processing, section Zadoff-Chu
  product). Release 1.4 stepped by the root itself, which places the
  time-domain sequence on the subcarriers, and the top's run ``preamble``
  finds none of its four preambles with it (``report 1 mismatch``, no report
  at lag 20 on beam 3). The step is found by counting at the segment start,
  since a table of the 138 inverses took 2,800 um2 of cells, and the lead of
  69 steps follows the count.
* ``prach_engine_zadoff_chu_table``: the table holds phases 0 to 69 and
  reflects the others, which gives the same values for every phase and saves
  2,100 um2 of cells.
* ``prach_ingest``: the write buffer has three entries and a direct write in
  place of two entries (section `History and ingest`_). With two, a third
  sample in consecutive cycles was lost whenever pass 0 read its bank in two
  consecutive cycles: the top's run ``bunched`` (``report 4 mismatch`` on
  beam 2, ``OVERRUNS`` 1) and the lane's runs ``bunched`` and ``lost`` fail
  with that buffer. A ring of four entries without the direct write, which
  takes runs of six, placed the lane at 52.25% on the taller outline below.

The added flops need room: the lane is one row taller, 1,360.32 x 665.28 um,
the outline that its die-area goal allows, and the spine of the die is 7.56 um
lower. Synthesis gives 219,702 um2 of lane cells (release 1.4: 218,678 um2),
and the routed lane is at 51.4% (run record "Release 1.5").
