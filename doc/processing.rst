Processing
==========

This chapter defines the arithmetic of the lane and the decisions of the top
bit for bit. The reference model (``model/``) implements exactly this text,
and the testbench compares every report with it.

Notation
--------

``>>>`` is an arithmetic right shift of a two's complement value (floor
division by a power of two). round(*x*, *s*) is (*x* + 2\ :sup:`s-1`) >>> *s*
for *s* > 0 and *x* for *s* = 0. sat16(*x*) limits *x* to -32768 ... 32767.
Complex values are pairs (re, im) of integers, and every operation acts on
both parts. digrev(*a*) reverses the four base-4 digits of an 8-bit address,
and rev3(*b*) the three base-4 digits of a 6-bit butterfly index.

History
-------

Samples of a lane are numbered *k* = 0, 1, ... from the last data-path reset.
Sample *k* is stored at history address *h* = *k* mod 1024, in bank *h*\ [7],
word {*h*\ [9:8], *h*\ [6:0]}. Consecutive blocks of 128 samples therefore
alternate between the two banks.

A history word that no sample has written since the data-path reset holds
what the memory held before. After a memory BIST that is 0, because the last
March element leaves every word at 0, so a window that starts before the
first sample after a BIST reads zeros there. After a core reset the words are
unknown, and such a window gives an undefined result.

Segment
-------

A segment command gives the start address *s*, the offset *o*, and the flags
``first`` and ``pick``. The segment's input is *x*\ [*n*] = history[(*s* +
*n*) mod 1024] for *n* = 0 ... 255. The engine runs nine passes over the work
memory, each with 256 reads and 256 writes, numbered 0 to 8:

.. list-table::
   :header-rows: 1

   * - pass
     - operation
     - address of logical element *e*
     - shift *σ*
   * - 0 to 3
     - forward radix-4 stage 0 to 3
     - *e*
     - 2
   * - 4
     - Zadoff-Chu product
     - digrev(*k*) for bin *k*
     - 
   * - 5 to 8
     - inverse radix-4 stage 0 to 3
     - digrev(*e*)
     - 1

Pass 0 reads *x* from the history banks instead of the work memory. Pass 8
writes the accumulator memory instead of the work memory. Every other pass
writes its results back to the addresses that it read.

Radix-4 stages
^^^^^^^^^^^^^^

Stage *t* (0 to 3) has span *q* = 4\ :sup:`3-t` and 64 butterflies. Butterfly
*b* has base *B* = floor(*b* / *q*) * 4\ *q* and index *m* = *b* mod *q*, and
its elements are *e*\ :sub:`i` = *B* + *m* + *iq* for *i* = 0 ... 3. The
butterflies are processed in order *b* = 0 ... 63, except in pass 8, which
processes *b* = rev3(*b'*) for *b'* = 0 ... 63. The four elements of a
butterfly are read in the order *i* = 0, 2, 1, 3 in four consecutive cycles.

With inputs *a*\ :sub:`0` ... *a*\ :sub:`3`:

- *t*\ :sub:`0` = *a*\ :sub:`0` + *a*\ :sub:`2`, *t*\ :sub:`1` = *a*\ :sub:`0`
  − *a*\ :sub:`2`, *t*\ :sub:`2` = *a*\ :sub:`1` + *a*\ :sub:`3`, *t*\ :sub:`3`
  = *a*\ :sub:`1` − *a*\ :sub:`3`
- *y*\ :sub:`0` = *t*\ :sub:`0` + *t*\ :sub:`2`, *y*\ :sub:`2` = *t*\ :sub:`0`
  − *t*\ :sub:`2`
- forward: *y*\ :sub:`1` = (*t*\ :sub:`1`.re + *t*\ :sub:`3`.im, *t*\
  :sub:`1`.im − *t*\ :sub:`3`.re), *y*\ :sub:`3` = (*t*\ :sub:`1`.re − *t*\
  :sub:`3`.im, *t*\ :sub:`1`.im + *t*\ :sub:`3`.re)
- inverse: *y*\ :sub:`1` and *y*\ :sub:`3` exchanged
- *z*\ :sub:`i` = sat16(round(*y*\ :sub:`i`, *σ*))

The twiddle exponent of output *i* is *p* = *i* · *m* · 64 / *q* (0 to 189),
and the twiddle is *C* = floor(16384 cos(2π\ *p*/256) + 0.5), *S* =
floor(16384 sin(2π\ *p*/256) + 0.5). The result written for element *e*\
:sub:`i` is

- forward: (sat16(round(*z*.re *C* + *z*.im *S*, 14)), sat16(round(*z*.im
  *C* − *z*.re *S*, 14)))
- inverse: (sat16(round(*z*.re *C* − *z*.im *S*, 14)), sat16(round(*z*.im
  *C* + *z*.re *S*, 14)))

For *p* = 0 (*C* = 16384, *S* = 0) the product returns *z* unchanged, so
the engine may skip the multiplier for it. Stage 3 has *m* = 0 throughout,
so its outputs are not multiplied.

After pass 3, address digrev(*k*) holds bin *k* of the 256-point transform of
*x*, scaled by 1/256.

Zadoff-Chu product
^^^^^^^^^^^^^^^^^^

Pass 4 reads address digrev(*k*) for *k* = 0 ... 255, so bins arrive in
natural order. Bin *k* carries subcarrier *n* = *k* + 69 for *k* ≤ 69 and *n*
= *k* − 187 for *k* ≥ 187; bins 70 to 186 are outside the 139 subcarriers
and are written as 0.

The preamble of root *u* (``cfg_root``, 1 to 138) is built as in TS 38.211,
section 6.3.3.1: the sequence *x*\ :sub:`u`\ (*i*) = exp(−jπ *u* *i*\ (*i* +
1)/139), *i* = 0 ... 138, is transformed by a 139-point DFT, and its value
*y*\ :sub:`u`\ (*n*) is placed on subcarrier *n*. This spectrum is itself a
quadratic-phase sequence, *y*\ :sub:`u`\ (*n*) = *y*\ :sub:`u`\ (0)
exp(j2πψ(*n*)/139) with ψ(*n*) = 2\ :sup:`−1` *u*\ :sup:`−1` *n*\ (*n* +
*u*) mod 139, the inverses taken modulo 139. The lane's phase index is φ(*n*) =
−ψ(*n*) mod 139, computed with the step *t* = −*u*\ :sup:`−1` mod 139 by the
recursion φ(0) = 0, δ(0) = (*t* − 1) · 70 mod 139, φ(*n* + 1) = (φ(*n*) +
δ(*n*)) mod 139, δ(*n* + 1) = (δ(*n*) + *t*) mod 139 (70 is the inverse of 2).
At the segment start the lane finds the step by counting: *t* is the smallest
value from 1 up for which *t* · *u* mod 139 = 138, at most 138 cycles, long
before pass 4. The cosine and sine table gives *C*\ :sub:`z` = floor(16384 cos(2πφ/139) + 0.5) and *S*\ :sub:`z` =
floor(16384 sin(2πφ/139) + 0.5). The reference spectrum *Z*\ (*n*) =
(*C*\ :sub:`z`, −*S*\ :sub:`z`) is *y*\ :sub:`u`\ (*n*) up to one constant
factor, and the bin is multiplied by its conjugate:

    (sat16(round(*X*.re *C*\ :sub:`z` − *X*.im *S*\ :sub:`z`, 14)),
    sat16(round(*X*.im *C*\ :sub:`z` + *X*.re *S*\ :sub:`z`, 14)))

A preamble of root *u* that starts at lag *L* of the window therefore gives
its peak at lag *L*. A root above 138 is used modulo 139. Root 0 (and 139) has
no inverse: its step and δ(0) are 0, so φ is 0 on every subcarrier and the
reference is constant.

Lag power and accumulation
^^^^^^^^^^^^^^^^^^^^^^^^^^

Passes 5 to 8 compute the inverse transform with the addresses digit-reversed,
so pass 8's output *i* of butterfly *b'* is lag ℓ = 64\ *i* + *b'*, in
natural order within each quarter of the lags. For each output *z* of pass 8
the lane forms

    *P* = (*z*.re\ :sup:`2` + *z*.im\ :sup:`2`) >> 5,

and writes the accumulator at address *a* = (ℓ + *o*) mod 256:
*v* = *P* if ``first``, else *v* = min(acc[*a*] + *P*, 2\ :sup:`32` − 1), then
acc[*a*] = *v*. The accumulator is indexed by the lag within the window.

Peak picker
^^^^^^^^^^^

The picker runs on segments with ``pick`` set, on the values *v* written in
pass 8. Lag *a* is a local maximum if *v*\ [*a*] > *v*\ [(*a* − 1) mod 256]
and *v*\ [*a*] ≥ *v*\ [(*a* + 1) mod 256]. The list holds the ``PEAKS`` local
maxima that come first in the order of decreasing *v* and, for equal *v*,
increasing *a*. The result does not depend on the order in which lags are
examined. Each entry is sent as the word {*a*\ [7:0], min(*v* >> 7, 2\
:sup:`24` − 1)}, in list order, and unused entries as 0.

Because the lags of one quarter arrive in order, the picker decides each lag
when its right-hand neighbour arrives, and decides the eight lags at the
quarter boundaries (63, 64, 127, 128, 191, 192, 255 and 0) after the pass.

Timing of a segment
^^^^^^^^^^^^^^^^^^^

Every pass issues one read per cycle, and a pass issues its first read in the
cycle after the previous pass issued its last. An element is written exactly
*L* cycles after it was read, with *L* ≤ 24 fixed for all passes. The next
pass reads an address no earlier than 31 cycles after the previous pass read
it (from pass 3 to pass 4, at address 240), so every read follows the write
of its address. A bench assertion checks every read against the pending
writes.

A segment takes at most 8 cycles from command to first read, 9 × 256 read
cycles, *L* cycles of drain and 8 cycles to close the candidate list: 2,344
cycles with *L* = 24, against the bound of 2,450.

Peak ordering
-------------

Candidate words of repetition ρ (segment *j* = 2ρ + 1) from lane λ, list
position ι, are written to the ordering memory at address ρ · 4 · ``PEAKS`` +
λ · ``PEAKS`` + ι. After the last repetition of the occasion (ρ = *R* − 1)
the merge runs:

1. The final candidates are the words of repetition *R* − 1 whose power is
   above ``THRESHOLD``.
2. They are ordered by decreasing power, then increasing lane, then
   increasing list position.
3. In that order a candidate is accepted unless an already accepted
   candidate of another lane has a lag at circular distance 0 or 1 from its
   own. Accepted candidates of one lane never remove each other.
4. For each accepted candidate, ``first_rep`` is the smallest ρ for which the
   same lane's list of repetition ρ holds a non-zero word whose lag is at
   circular distance 0 or 1.

The accepted candidates form the occasion's detections, in the order of step
2.

Window tracking
---------------

The tracker memory holds 256 records of 64 bits, one for each beam and group
of four lags: record {λ, ℓ[7:2]}. A record holds valid in bit 63, the last lag
in 62:55, the last power in 54:31, the last occasion number in 30:23 and the
hit count in 22:15; bits 14:0 are 0. For each detection, in order, the
tracker reads the record and writes

- if valid: ``hits`` = min(hits + 1, 255), ``lag_change`` = (ℓ − last lag)
  mod 256, ``new`` = 0
- else: ``hits`` = 1, ``lag_change`` = 0, ``new`` = 1

and the record becomes {1, ℓ, power, occasion, hits}. The report of the
detection carries these ``hits``, ``lag_change`` and ``new`` values.

Reports
-------

Each detection gives one report in detection order, and the last report of
the occasion has ``last`` set. An occasion without detections gives one
report with only ``last`` and ``occasion`` set. Occasion numbers count the
occasions started since the data-path reset, modulo 256.
