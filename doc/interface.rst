Interface
=========

Satara-PRACH is seen from outside through the ports of ``prach_top``, its
register map and the 64-bit reports on the east edge. This chapter also
specifies the ports of the hardened lane ``prach_lane``, because the lane is
handed over as its own view. Numbers here are binding for the testbench and
the reference model.

Conventions
-----------

Every port is synchronous to ``clk`` except the register port on the north
edge, which is synchronous to ``reg_clk``. A value is sampled at the rising
edge of its clock. "Cycle" means a ``clk`` cycle unless ``reg_clk`` is named.
Complex samples and words carry the real part (I) in bits 31:16 and the
imaginary part (Q) in bits 15:0, both two's complement.

``PEAKS`` is the number of candidates that a lane reports per repetition. It
is a package constant (``prach_pkg::PEAKS``), 2 in this release, and the
design supports 2 to 8.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - edge
     - function
   * - ``clk``
     - in
     - north
     - core clock, 8.70 ns in ``func`` and ``mbist``, 40 ns in ``shift``
   * - ``rst_n``
     - in
     - north
     - core reset, active low, asserted asynchronously
   * - ``chn_valid[3:0]``
     - in
     - west
     - bit *b* marks a sample of beam *b* on ``chn_iq``\ *b*
   * - ``chn_iq0[31:0]`` to ``chn_iq3[31:0]``
     - in
     - west
     - beam samples, I in 31:16, Q in 15:0
   * - ``tim_delay[23:0]``
     - in
     - north
     - reference-point delay in samples, unsigned, 4 fractional bits
   * - ``tim_drift[15:0]``
     - in
     - north
     - delay drift in samples per slot, signed, 10 fractional bits
   * - ``tim_slot``
     - in
     - north
     - slot strobe, one cycle high per slot
   * - ``reg_clk``
     - in
     - north
     - register port clock, 20 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - north
     - register port reset, active low, asserted asynchronously
   * - ``reg_req``, ``reg_we``
     - in
     - north
     - four-phase request and write enable
   * - ``reg_addr[15:0]``, ``reg_wdata[31:0]``
     - in
     - north
     - byte address (bits 1:0 ignored) and write data
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - north
     - acknowledge and read data
   * - ``rpt_valid``, ``rpt_data[63:0]``
     - out
     - east
     - report word, valid/ready
   * - ``rpt_ready``
     - in
     - east
     - the MAC scheduler accepts the word
   * - ``scan_en``, ``test_mode``
     - in
     - south
     - scan shift enable and test mode
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - south
     - scan chains (see below)
   * - ``mbist_en``
     - in
     - south
     - a rising edge starts the memory BIST
   * - ``mbist_done``, ``mbist_fail``
     - out
     - south
     - BIST finished, and at least one macro failed

Scan chains 3:0 are the top's own chains, and chains 4 to 19 are the lanes':
``scan_in[4+4k+i]`` feeds chain *i* of lane *k* and ``scan_out[4+4k+i]``
returns it. Every ``scan_out`` bit is forced to 0 while ``test_mode`` is low,
so the scan outputs are constant in ``func`` and ``mbist``. The ``reg_clk`` registers form top chain 3.

Sample streams
--------------

A sample is transferred on beam *b* in every cycle in which ``chn_valid[b]`` is
high; there is no back pressure. The nominal rate is 3.84 Msps, one sample in
29.95 cycles on average. The four beams are sample-aligned: the *n*-th sample
of every beam must arrive within 64 cycles of the *n*-th sample of beam 0. The
window placer counts the samples of beam 0 only.

Beam 0's samples must come at least 29 cycles apart. Another beam may then
bring up to five samples in consecutive cycles, the most that the alignment
rule allows, and every one of them is written (see `Requests that meet`_).

Samples are accepted while the core is out of reset and no memory BIST is
running or being entered. From an MBIST start until the first cycle after
``mbist_done`` rises, samples are dropped and counted in ``SAMPLE_DROPS``
(beam 0 only).

Time base
---------

``tim_delay`` and ``tim_drift`` are sampled in the cycle in which ``tim_slot``
is high. A slot strobe starts an occasion when ``CTRL.enable`` is 1, no
occasion is active, no BIST is running or pending, and the occasion period
counter is 0 (see `Occasions`_). A strobe that does not start an occasion is
ignored, except that it always advances the period counter.

Report port
-----------

A report word is transferred in a cycle in which ``rpt_valid`` and
``rpt_ready`` are both high. While ``rpt_valid`` is high and ``rpt_ready`` is
low, ``rpt_data`` holds. ``rpt_valid`` and ``rpt_data`` come from flops,
and ``rpt_ready`` only enables a two-entry skid buffer at the east edge, so
the scheduler may hold ``rpt_ready`` low for any time.

.. list-table:: Report word
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 63:62
     - ``beam``
     - lane that made the detection
   * - 61:54
     - ``lag``
     - lag in samples from the window start
   * - 53:30
     - ``power``
     - accumulated power of the lag (candidate power, see the specification)
   * - 29:26
     - ``first_rep``
     - first repetition in which the lane listed this lag or a neighbour
   * - 25:18
     - ``hits``
     - occasions in which the tracked window was detected, saturating at 255
   * - 17:10
     - ``lag_change``
     - lag minus the window's previous lag, signed, 0 for a new window
   * - 9
     - ``new``
     - the tracked window had no valid record
   * - 8
     - ``last``
     - last report of its occasion
   * - 7:0
     - ``occasion``
     - occasion number, counting from 0 after the data-path reset

Every occasion that completes gives one or more reports. An occasion without
an accepted detection gives exactly one report with every field zero except
``last`` (1) and ``occasion``. Reports of one occasion leave in the order in
which the merge accepted them (see the specification, "Peak ordering").

The report queue holds ``4 * PEAKS`` reports, and the skid buffer two more.
When an occasion's reports are ready, the queue takes them if it has room for
all of them. The room is judged once for the whole occasion. Its reports then
enter one at a time, in detection order, as the tracker updates are made, and
the occasion ends after the last update, whether its reports entered or were
dropped. When the room is short, all of them are dropped, ``DROP_COUNT`` is
incremented, and the ``occasion`` numbers of later reports show the gap. The
orderer and the tracker never wait for ``rpt_ready``. Words already in the
queue or the skid buffer stay there and keep being offered through a memory
BIST, and the data-path reset that ends the BIST does not touch them. Only
``rst_n`` clears them.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``:

1. The host sets ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises
   ``reg_req``. They must stay stable until ``reg_ack`` is seen high.
2. The front end captures them into held registers, crosses the request into
   the ``clk`` domain, and the access is made there. For a read, the read data
   are captured into a held register in the ``clk`` domain.
3. ``reg_ack`` rises, with ``reg_rdata`` valid for a read (0 for a write) in
   the same ``reg_clk`` cycle.
4. The host lowers ``reg_req``, and ``reg_ack`` falls after it. The host may
   raise ``reg_req`` again in the cycle after it sees ``reg_ack`` low.

Only the request and the acknowledge cross between the clocks, each through a
two-stage synchronizer. The held address, write enable, write data and read
data have no reset and are loaded only while the handshake is idle on their
own side: the front end loads the request registers only when ``reg_req`` is
high, its internal request is low and the synchronized acknowledge is low. A
request held high through ``reg_rst_n`` is therefore taken after the
release. The core loads the read data only in the cycle in which it makes the
access. An access takes about 8 ``reg_clk`` cycles.

Behind the two synchronizer stages the core makes the access at the third
rising edge of ``clk`` after the ``reg_clk`` edge that takes the request. A
write takes effect at that edge, and a read returns the register's value from
the cycle before it, whatever the register does until ``reg_ack`` rises. A
request that meets the first stage in its setup window can reach the core one
edge later. ``reg_rdata`` is 0 whenever ``reg_ack`` is low.

Accesses are executed one at a time, in the order of the handshakes. A read
returns the value after every earlier write. An access to an unmapped address
is acknowledged, a write there has no effect, and a read returns 0.

Register map
------------

All registers are 32 bits wide and word aligned. Unused bits read 0.
"Clear on write" means that any write sets the register to 0, whatever the
data.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 14 48

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x50524143
     - block identifier
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - [0] ``enable`` occasions; [1] ``mbist_start``, writing 1 starts the
       memory BIST, reads 0
   * - 0x0008
     - ``STATUS``
     - RO
     - 0
     - [0] occasion active; [1] BIST pending or running; [2] ``mbist_done``;
       [3] ``mbist_fail``; [4] tracker memory being cleared
   * - 0x000C
     - ``OCC_CFG``
     - RW
     - 0x0000_0004
     - [3:0] ``reps``, repetitions per occasion (0 reads back as written and
       acts as 1, above 12 acts as 12); [7:4] ``period`` minus 1, an
       occasion may start on every ``period``-th slot; [9:8] ``lead``, slots
       by which the delay is extrapolated with the drift
   * - 0x0010
     - ``OCC_OFFSET``
     - RW
     - 0x0000_0100
     - [15:0] samples from the slot strobe to the nominal occasion start
   * - 0x0014
     - ``THRESHOLD``
     - RW
     - 0x0000_0100
     - [23:0] a candidate is detected when its power is above this value
   * - 0x0018
     - ``ROOTS``
     - RW
     - 0x0403_0201
     - root index *u* of TS 38.211, section 6.3.3.1, of beam *b* in bits
       8\ *b*\ +7 to 8\ *b*, 1 to 138. A value above 138 acts as *u* − 139.
       Root 0 has no inverse modulo 139 and gives a constant reference
       spectrum, which matches an impulse at lag 0
   * - 0x0020
     - ``OCC_COUNT``
     - RO
     - 0
     - [7:0] number of the next occasion
   * - 0x0024
     - ``WINDOW_START``
     - RO
     - 0
     - [23:0] window start of the latest occasion, in samples
   * - 0x0028
     - ``DROP_COUNT``
     - clear on write
     - 0
     - [15:0] occasions whose reports were dropped, saturating
   * - 0x002C
     - ``SAMPLE_DROPS``
     - clear on write
     - 0
     - [23:0] beam-0 samples dropped around a memory BIST, saturating
   * - 0x0030
     - ``OVERRUNS``
     - clear on write
     - 0
     - [15:0] history overruns over all lanes, saturating: samples that
       overwrite history still needed by the running segment, and samples
       that find a lane's write buffer full and are not written
   * - 0x0034
     - ``SEG_CYCLES``
     - clear on write
     - 0
     - [15:0] longest segment since the last clear, in cycles from the
       segment command to the lane's completion, over all lanes
   * - 0x0038
     - ``MBIST_FAIL``
     - RO
     - 0
     - [17:0] fail bit of each macro (table below), from the latest BIST
   * - 0x003C
     - ``MBIST_CYCLES``
     - RO
     - 0
     - [15:0] cycles from the latest BIST start to ``mbist_done``; counts from
       1 in the cycle of the start while a BIST runs, and holds the length
       once ``mbist_done`` rises

``OCC_CFG``, ``OCC_OFFSET`` and ``ROOTS`` are copied when an occasion starts,
so a write to them during an occasion takes effect from the next one.
``THRESHOLD`` is copied when the merge starts, so a write that lands before
the merge acts on the running occasion. The occasion period counter always
uses the live ``period`` field.

``SAMPLE_DROPS``, ``DROP_COUNT`` and ``OVERRUNS`` saturate. Each stops at all
ones (0xFF_FFFF, 0xFFFF and 0xFFFF) and holds that value until a write clears
it. ``OVERRUNS`` adds the overruns of all four lanes in a cycle, and a sum
beyond 0xFFFF gives 0xFFFF.

.. list-table:: Macro fail bits
   :header-rows: 1

   * - bit
     - macro
   * - 4\ *k*
     - lane *k* history bank 0 (``RM_IHPSG13_1P_512x32_c2_bm_bist``)
   * - 4\ *k*\ +1
     - lane *k* history bank 1 (``RM_IHPSG13_1P_512x32_c2_bm_bist``)
   * - 4\ *k*\ +2
     - lane *k* work memory (``RM_IHPSG13_2P_256x32_c2_bm_bist``)
   * - 4\ *k*\ +3
     - lane *k* accumulator memory (``RM_IHPSG13_2P_256x32_c2_bm_bist``)
   * - 16
     - ordering memory (``RM_IHPSG13_1P_512x32_c2_bm_bist``)
   * - 17
     - tracker memory (``RM_IHPSG13_1P_256x64_c2_bm_bist``)

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - register write and hardware update of one clear-on-write counter in one
       cycle
     - the clear is applied first and the event is counted after it, so the
       register reads 1 (for ``SEG_CYCLES``, the new segment's cycles)
   * - ``CTRL.mbist_start`` write and a rising ``mbist_en`` in one cycle
     - one BIST run
   * - BIST start while a BIST is pending or running
     - ignored
   * - two register requests
     - impossible: the handshake executes one access at a time
   * - register write to ``OCC_CFG``, ``OCC_OFFSET`` or ``ROOTS`` during an
       occasion
     - takes effect from the next occasion
   * - register write to ``THRESHOLD`` during an occasion
     - acts on this occasion if it lands before the merge starts
   * - ``pk_`` candidates of four lanes
     - the orderer polls the lanes round robin and takes at most one word per
       cycle in total. Each word has a fixed place in the ordering memory, so
       the order of arrival is free and does not change any result
   * - ordering memory writes and the merge
     - the merge starts only after the last repetition's candidates of all
       four lanes are written, and the next occasion cannot start until the
       merge and the tracker updates are finished
   * - tracker updates of one occasion
     - made one at a time, in report order; an update sees every earlier one,
       also when two detections fall in one record
   * - tracker clear and updates
     - updates wait until the clear after a reset or BIST has finished
   * - report queue full
     - the whole occasion is dropped and counted in ``DROP_COUNT``. Its
       tracker updates are still made, because the tracker never waits
   * - sample write and engine read of one history bank in one cycle
     - the engine reads; the sample waits in a three-entry buffer and is
       written in a later cycle, within six cycles. The engine never stalls.
       A sample that arrives beyond the bound of `Sample streams`_ can find
       the buffer full; it is not written, and ``OVERRUNS`` counts it
   * - sample that would overwrite history still needed by the running
       segment
     - the sample is written, the lane signals an overrun, and ``OVERRUNS``
       counts it. The segment result is then undefined
   * - slot strobe during an active occasion
     - ignored
   * - sample and ``seg_clear`` in one cycle at a lane's pins
     - the clear acts first, and the sample is kept as sample 0 at history
       address 0
   * - ``seg_valid`` and ``seg_clear`` in one cycle at a lane's pins
     - the command is ignored
   * - BIST start during an occasion
     - see `Memory BIST`_

Occasions
---------

Each slot strobe advances the occasion period counter by one, and a strobe
that finds it at ``period`` - 1 or above returns it to 0. The counter uses the
live ``period`` field. An occasion may start at a strobe that finds the
counter at 0, and the counter is cleared by the data-path reset. When an occasion starts, the window placer latches the
sample count *S* (beam-0 samples accepted before the strobe's cycle) and
places the 256-lag window at

    *w* = (*S* + ``OCC_OFFSET`` + floor(*D* / 1024) - 128) mod 2\ :sup:`24`,
    *D* = ``tim_delay`` * 64 + ``tim_drift`` * ``lead`` (signed).

The occasion has *R* = ``reps`` repetitions and 2\ *R* segments. Segment *j*
starts at history address (*w* + 128\ *j*) mod 1024 and is issued to all four
lanes in the same cycle, 72 cycles after the sample count has reached *w* +
128\ *j* + 256, once every lane is idle. The 72 cycles cover the 64 cycles by
which beams 1 to 3 may trail beam 0 and the six cycles that a sample can wait
in a lane's write buffer, so that their last samples are written before the
segment reads them. The occasion ends when its reports are queued or
dropped. The specification gives the processing.

Memory BIST
-----------

A BIST starts on a rising edge of ``mbist_en`` or a write of 1 to
``CTRL.mbist_start``. It runs in this order:

1. No further segment command is issued, and no occasion starts. Samples are
   dropped from here on.
2. Segments already running finish, and their candidates are taken. An
   occasion whose merge has started finishes its merge, its tracker updates
   and its reports. An occasion whose merge has not started is abandoned:
   its candidates are discarded and it gives no report.
3. With the engines, orderer and tracker idle, every functional memory enable
   is low; ``BIST_EN`` of every macro rises two cycles later.
4. March C- (10 operations per word) runs on the eight history banks and the
   ordering memory together, then on the eight lane two-port memories
   (written through port A and read through port B) and the tracker memory
   together.
5. ``BIST_EN`` falls and is followed by idle cycles, at least two at every
   macro, while the lanes' fail flags return through their registers (16
   cycles). The data path is then reset: the
   lanes, the sample count, the occasion period counter, the window placer,
   the scheduler, the orderer and the occasion number. The tracker memory is
   cleared, so every record is invalid. ``OCC_COUNT`` then reads 0 and
   ``WINDOW_START`` keeps the latest window. The other registers, the report
   queue and the skid buffer are not reset.
6. ``mbist_done`` rises and stays high until the next start, with
   ``mbist_fail`` the OR of ``MBIST_FAIL``.

A start lowers ``mbist_done`` in the cycle after the controller sees it, two
cycles after the ``mbist_en`` edge. ``mbist_fail`` keeps the result of the
previous BIST (0 after ``rst_n``) through the start and takes the new result
about 260 cycles before ``mbist_done`` rises, so it changes at most once in a
BIST.

Samples are accepted again from the second cycle after ``mbist_done``
rises. A BIST run with ``test_mode`` high fails every macro, because the
read-data flops are held clear in test mode, so every read of ones
miscompares and ``MBIST_FAIL`` reads 0x3FFFF.

No new report is formed from the BIST start to the end of the data-path
reset,
but reports already queued keep being offered. In the cycle before and the
cycle after each change of ``BIST_EN``, no macro has a functional access.

A BIST takes at most 20,000 cycles from the start to ``mbist_done``, of which
the test itself takes about 7,750.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - reset
     - what it does alone
     - minimum length
   * - ``rst_n``
     - resets every ``clk`` register except the held register-port read data
       and the macros' read-data flops (which are cleared by it or held clear
       in test mode). Configuration registers take their reset values, the
       report queue empties, the tracker memory is cleared after the release
       (256 cycles), and an access pending on the register port is executed
       after the release
     - 4 ``clk`` cycles
   * - ``reg_rst_n``
     - returns the front end to idle: ``reg_ack`` and ``reg_rdata`` are 0 and
       no request is accepted. An access whose request had already reached the
       core's synchronizer may still be executed once, with its own held
       address and data. A new request is accepted only once the synchronized
       acknowledge is low
     - 4 ``reg_clk`` cycles

``rst_n`` and ``reg_rst_n`` must both be asserted at power-up; ``reg_rst_n``
acts without ``reg_clk``.

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. The internal reset therefore ends at the
second rising edge of its clock after the pin rises. Every port of that domain
accepts a transfer in the first cycle after that edge: a sample, a slot strobe
or a ``rpt_ready`` in that cycle is taken, and ``reg_req`` raised in that
``reg_clk`` cycle starts an access. No port accepts a transfer while the logic
behind it is in reset: samples, strobes and ``rpt_ready`` are ignored,
``rpt_valid`` is 0, and the register port gives no acknowledge.

The front end raises ``reg_ack`` only while ``reg_req`` is high, and after
an access it waits 4 ``reg_clk`` cycles before it takes a new request, so that
an acknowledge left over from an access cut by a core reset cannot answer the
next request. This relies on ``clk`` being faster than ``reg_clk``.

A core reset during a register write leaves the register either written or
at its reset value, and never changes another register. The host may see the
acknowledge of a write whose effect the reset then undid.

A core reset during a register access makes the core drop its acknowledge.
The front end keeps its request, and the core makes the access after its
reset ends. An access that the core had made just before the reset is then
made a second time. Writes are repeatable, except that a repeated
``CTRL.mbist_start`` starts a BIST after the reset; this outcome is intended.

In ``test_mode`` both synchronizers are bypassed, so the resets act directly
from the pins.

A core reset during a memory BIST ends it. The controller returns to idle,
``mbist_done`` and ``mbist_fail`` are 0, ``MBIST_FAIL``, ``MBIST_CYCLES`` and
``SAMPLE_DROPS`` take their reset values, and no BIST runs after the release
until a new start. ``mbist_en`` must be low when the reset ends, because the
reset clears its pin register and a high pin would then count as a rising
edge. The macros keep what the March had written up to the reset, which is
no defined pattern. The tracker memory is cleared after the release as after
every core reset, and an occasion reads history from before the reset only if
its window starts before the first sample after it. A reset of the register
port alone leaves a running BIST to finish with its normal duration and
results.

Lane ports
----------

Every lane port is registered on both sides of the lane boundary, so a value
sent in cycle *t* acts in the lane in cycle *t* + 2 and a lane output changed
in cycle *t* is seen by the top's logic in *t* + 2. ``clk``, ``rst_n``,
``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` are not registered.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``
     - in
     - core clock and the top's synchronized core reset
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - scan
   * - ``in_valid``, ``in_data[31:0]``
     - in
     - one sample, no back pressure
   * - ``seg_valid``
     - in
     - one-cycle segment command
   * - ``seg_start[9:0]``
     - in
     - history address of the segment's first sample
   * - ``seg_offset[7:0]``
     - in
     - lag rotation of the segment within the window
   * - ``seg_first``, ``seg_pick``
     - in
     - first segment of the occasion (the accumulator is loaded, not added
       to); last segment of a repetition (the peak picker runs)
   * - ``seg_clear``
     - in
     - one-cycle data-path reset: engine, picker, write pointer and overrun
       state return to their reset values
   * - ``seg_idle``
     - out
     - the engine is idle and the candidate list is empty
   * - ``seg_done``
     - out
     - one-cycle pulse when a segment is complete (accumulator written and,
       for a picking segment, the list complete)
   * - ``seg_overrun``
     - out
     - one-cycle pulse for each overrun
   * - ``cfg_root[7:0]``
     - in
     - Zadoff-Chu root, constant through an occasion
   * - ``pk_valid``, ``pk_data[31:0]``
     - out
     - head of the candidate list: lag in 31:24, power in 23:0
   * - ``pk_ready``
     - in
     - takes the head word
   * - ``bist_en_512``, ``bist_en_256``
     - in
     - ``BIST_EN`` of the history banks, and of both ports of the two-port
       memories
   * - ``bist_read``, ``bist_write``, ``bist_addr[8:0]``, ``bist_data``
     - in
     - one March operation on the enabled macros, with the background bit
   * - ``bist_clear``
     - in
     - clears the fail flags
   * - ``bist_fail[3:0]``
     - out
     - sticky fail flags: bank 0, bank 1, work memory, accumulator memory

The lane accepts ``seg_valid`` only while it is idle. A command that arrives
while the lane is busy is ignored, so the top issues a command only after it
has seen ``seg_idle`` high for the lane and at least four cycles after its
previous command to it.

A segment with ``seg_first`` low adds its lag powers to the accumulator, and
any number of such segments may follow one with ``seg_first`` high. A sum is
held at 2\ :sup:`32` − 1 instead of passing it, and the power field of a
``pk_data`` word is the sum divided by 128, held at 2\ :sup:`24` − 1.

``pk_`` is a valid/ready port across registered boundaries. A word transfers
in each cycle in which ``pk_valid`` and ``pk_ready`` are both high at the lane
pins. ``pk_ready`` is a one-cycle pulse, and after a pulse the top keeps
``pk_ready`` of that lane low for at least three cycles, so that the lane can
present its next word before the next pulse. After a picking segment the lane
presents exactly ``PEAKS`` words, strongest first; positions without a
candidate carry the word 0. ``pk_valid`` falls after the last word is taken.
