Gwydir-RX receive lane
======================

The receive lane demodulates one zero-padded DMT stream of an optical
short-reach link. It takes eight 8-bit ADC samples in every cycle of rx_clk
(1.6 GHz, or 1.47 GHz in the specification's grade), recovers 128 tones from each 288-sample symbol, equalizes and
slices every tone by a bit-loading table, and sends the packed bits to the FEC
decoder through a two-clock FIFO on host_clk. Software reaches the tables,
coefficients and statistics over an AHB-Lite slave on hclk.

One symbol arrives every 36 cycles of rx_clk. Every unit downstream of the
symbol buffer runs a fixed 36-cycle schedule, so the lane never stalls and its
throughput does not depend on the tap count.

The lane is one flat level, ``rx_lane``, in ASAP7. At the tap count of this
build (``TAPS`` = 2) it holds 26 SRAM macros. The ports and registers are specified
in the Gwydir-RX interface document.

One layout serves two speed grades, which differ only in the period of
rx_clk: 625 ps (1.6 GHz, the default) and the specification's 680 ps
(1.47 GHz). The lane's cycle counts, latencies and function are the same in
both, so a symbol takes 22.5 ns at 1.6 GHz and 24.5 ns at 1.47 GHz.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Range
     - Effect
   * - ``TAPS``
     - 2
     - 2 to 7
     - Complex taps per tone (T). The lane holds 4 x T coefficient macros,
       so 18 + 4T macros in all.

The plan was T = 6, with 42 macros, and T stays at 6 unless the first
synthesis projects a placed cell count more than 7,000 cells away from
85,000; the nearer T in the range is then taken. The first synthesis at
T = 6 gave 219,974 cells, which projects about 227,000 placed cells, so T
is 2 and the lane holds 26 macros. At T = 2 synthesis gives 168,249 cells
and placement 180,756, still about twice the plan. The run record "First
synthesis and the tap count" gives the causes.

RTL freeze
~~~~~~~~~~

The RTL was frozen at T = 2 as of commit 46f7359 for release 1.0. Its
synthesis gave 153,096 cells, and its first floorplan fixed the outline: a
core of 276.912 x 173.070 um (641 rows of 5,128 sites), 1.600:1, at 61.97%
starting utilization. The die adds 2.16 um east and west and 1.35 um north
and south. The
floorplan takes this outline whatever the netlist, and sign-off holds the
core area to it as a goal.

Release 1.1 changes the RTL with the function, the outline, the pins, the
grid and the bumps kept. Constant registers left the transform and the
equalizer, the error power has a squarer, and the adaptation loop sends the
tone index ahead to the slicer (see Adaptation loop). Synthesis of the RTL of
commit a2a0ef7, at the settings of commit 34e10eb, gives 130,942 cells (run
record "Area recovery"), so the frozen outline is filled to 55.3% at the
floorplan. Later changes to the function go through an ECO on the routed
database.

Symbols and tones
-----------------

Sample format
~~~~~~~~~~~~~

A sample is an 8-bit two's complement number. ``adc_data`` carries samples
0 to 7 of a word in bits 8i+7 to 8i, sample 0 first in time. A word is
valid in a cycle in which ``adc_valid`` is high and the rx domain is out of
reset. Symbols are assembled from valid words only while the lane is
enabled.

Alignment
~~~~~~~~~

Every sample of a word with ``adc_valid`` high is given a count modulo 288.
The count starts at 0 with sample 0 of the first valid word after the rx
reset ends, and it is never restarted by anything else. It advances while
the lane is disabled too, so the offset keeps its meaning.

A symbol starts at the sample whose count equals the symbol offset (register
``OFFSET``, 0 to 287). Its samples s[0] to s[287] are 288 consecutive
accepted samples. A given offset therefore always selects the same boundary,
and an offset one higher moves the boundary one sample later.

A write to ``OFFSET`` (of any value, the same value too) discards the symbol
being assembled. Assembly restarts at the next sample whose count equals the
new offset, and the first symbol completed after the write is processed with
adaptation frozen (see Adaptation). Disabling the lane also discards the
symbol being assembled.

Overlap-add and tail terms
~~~~~~~~~~~~~~~~~~~~~~~~~~

The last 32 samples of a symbol (s[256] to s[287]) are the zero-pad tail.
They are folded onto the head to form 256 samples of 9 bits:

* f[m] = s[m] + s[m + 256] for m = 0 to 31
* f[m] = s[m] for m = 32 to 255

The symbol also gives T - 1 real tail-difference terms of 9 bits:

* d[i] = s[288 - i] - s[32 - i] for i = 1 to T - 1

Symbol schedule
~~~~~~~~~~~~~~~

A symbol is complete when its 36th word has been written to the symbol
buffer. It starts downstream (symbol start) in the first cycle that is at
least one cycle after completion and at least 36 cycles after the previous
symbol start. A symbol that cannot start within 28 cycles after completion
is dropped and counted in ``DROPPED_SYMBOLS``. The schedule therefore only
re-phases by adding idle cycles. The bench asserts two properties that
follow: every buffer word is read before it is overwritten, and two reads of
one tone's words are at least 36 cycles apart.

Because a symbol needs 288 new samples after the previous completion, an
``OFFSET`` write or a lane enable, completions are at least 36 cycles apart.
Every symbol therefore starts in the cycle after its completion, and no
symbol is ever dropped: ``DROPPED_SYMBOLS`` reads 0 in every legal use. The
drop rule and its counter are kept from the plan as a guard, and the lane
bench checks that the counter stays at 0.

A symbol start also applies a pending bit swap (see Bit loading) and counts
the symbol in ``SYMBOL_COUNT``.

Fixed-point conventions
~~~~~~~~~~~~~~~~~~~~~~~

All arithmetic is two's complement and bit-exact. The lane and the reference
model follow these operators:

* ``x >>> n`` shifts right arithmetically (rounds towards minus infinity).
* ``satN(x)`` clips x to the range of an N-bit signed number.
* ``half(a, b) = sat16((a + b + 1) >>> 1)``.
* ``round(r)`` rounds a real number to the nearest integer, halves away from
  zero.
* ``cmul(x, c)`` multiplies the complex number x (16-bit parts) by the
  complex constant c = (cr, ci), 1.0 = 16384:
  re = sat16((xr·cr - xi·ci + 8192) >>> 14),
  im = sat16((xr·ci + xi·cr + 8192) >>> 14).
* ``sgn(v)`` is +1 for v >= 0 and -1 for v < 0.

Complex transform
~~~~~~~~~~~~~~~~~

The 256-point real transform is a 128-point complex transform of
z[n] = f[2n] + j·f[2n+1] followed by the real split. The complex transform is
a radix-2 decimation in frequency with a scaling of one half in every stage,
so its values never overflow before the twiddle product.

* v0[n] = (64·f[2n], 64·f[2n+1]) for n = 0 to 127.
* For stage s = 0 to 6, with h = 64 >> s, and for every n with bit h of n
  clear, take a = vs[n] and b = vs[n + h]:

  * vs+1[n] = (half(ar, br), half(ai, bi))
  * vs+1[n + h] = cmul((half(ar, -br), half(ai, -bi)), W[e]) with
    e = (n mod h)·2^s

* W[e] = (round(cos(2πe/128)·16384), round(-sin(2πe/128)·16384)) for e = 0
  to 63.
* Z[k] = v7[r(k)], where r reverses the 7 bits of k.

Real split
~~~~~~~~~~

For k = 1 to 127, with A = Z[k] and B = conj(Z[128 - k]):

* E = (half(Ar, Br), half(Ai, Bi)) and O = (half(Ar, -Br), half(Ai, -Bi))
* P = cmul(O, V[k]) with V[k] = (round(-sin(2πk/256)·16384),
  round(-cos(2πk/256)·16384))
* X[k] = (sat16(Er + Pr), sat16(Ei + Pi))

Tone 0 carries DC in its real part and the Nyquist tone in its imaginary part:
X[0] = (half(Z[0]r, Z[0]i), half(Z[0]r, -Z[0]i)).

Tone lanes
~~~~~~~~~~

The 128 tones are served by four tone lanes, 32 tones each, in 16 mirror
pairs. Pair p (0 to 63) holds tones p and 128 - p, and pair 0 holds tones 0
and 64. Pair p belongs to lane L = p mod 4, in slot j = p >> 2. Each lane
processes its 32 tones in 32 consecutive cycles after the symbol has left the
transform, one tone a cycle, in the order of the tone index c = 0 to 31:

* c = 2j: tone p (tone 0 for p = 0)
* c = 2j + 1: tone 128 - p (tone 64 for p = 0)

The tone index c addresses the tone's words in the lane's coefficient, tone
state and error power memories, and word 32·page + c of the lane's bit and
gain table.

Equalizer
~~~~~~~~~

A coefficient word holds a complex coefficient w as two 23-bit signed parts,
real in bits 22:0 and imaginary in bits 45:23. The top 16 bits of each part,
wq = w >>> 7, are the multiplier value, with 1.0 = 16384. Tap 0 weights the
transform output x0 = X[k]. Tap i (1 to T - 1) weights the real input
xi = 64·d[i] of the symbol.

* accr = wq0r·x0r - wq0i·x0i + sum over i >= 1 of wqir·xi
* acci = wq0r·x0i + wq0i·x0r + sum over i >= 1 of wqii·xi
* z = (sat16((accr + 8192) >>> 14), sat16((acci + 8192) >>> 14))

Decision feedback, gain and slicer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tone state word holds the DFE coefficient b as two 19-bit signed parts
(real in bits 18:0, imaginary in bits 37:19) and the tone's previous decision
q as two 4-bit signed levels (real in bits 41:38, imaginary in bits 45:42).
The multiplier value is bq = b >>> 3.

* fbr = bqr·qr - bqi·qi and fbi = bqr·qi + bqi·qr
* u = (sat16(zr - fbr), sat16(zi - fbi))
* y = (sat16((g·ur + 2048) >>> 12), sat16((g·ui + 2048) >>> 12))

g is the 18-bit unsigned gain of the tone's table word (1.0 = 4096).

The table word's bit count nb (0 to 6; 7 is taken as 6) gives nI =
ceil(nb/2) bits on the real axis and nQ = floor(nb/2) on the imaginary
axis. Each axis with n bits is sliced on its own:

* n = 0: level 0, no bits.
* n >= 1: with M = 2^n, the symbol index is
  t = min(max((y >>> 11) + M/2, 0), M - 1), and the level is 2t - (M - 1).

The decision value is 1024 times the level, and the error is
e = (1024·levelr - yr, 1024·leveli - yi), 17 bits a part. The tone's data
are the nb bits (tI << nQ) | tQ.

Adaptation
~~~~~~~~~~

Every processed tone writes back its new decision (levelr, leveli) and adds
its squared error to its error power word, a 46-bit unsigned number that
saturates at 2^46 - 1: P = min(P + er² + ei², 2^46 - 1).

The coefficients w and b are updated by sign-data LMS unless the tone's bit
count is 0, the ``freeze`` bit is set, or the symbol is the first completed
after a write to ``OFFSET``. A tone with no bits keeps its last coefficients,
so that a later bit swap can use them. With mu_w and mu_b from register
``STEP`` and q the previous decision read with the tone:

* tap 0: tr = er·sgn(x0r) + ei·sgn(x0i), ti = ei·sgn(x0r) - er·sgn(x0i),
  w0r = sat23(w0r + rs(tr, mu_w)), w0i = sat23(w0i + rs(ti, mu_w))
* tap i >= 1: w_ir = sat23(w_ir + rs(er·sgn(xi), mu_w)),
  w_ii = sat23(w_ii + rs(ei·sgn(xi), mu_w))
* DFE: tr = er·sgn(qr) + ei·sgn(qi), ti = ei·sgn(qr) - er·sgn(qi),
  br = sat19(br - rs(tr, mu_b)), bi = sat19(bi - rs(ti, mu_b))

Every step is rounded to the nearest integer, halves away from zero, so
rs(x, mu) = round(x / 2^mu) and rs(x, 0) = x. For mu > 0 this is

  rs(x, mu) = (x >>> mu) + (x[mu-1] & (x >= 0 | x[mu-2:0] != 0)),

where x[mu-2:0] is empty for mu = 1. The rounding has no bias, because
rs(-x, mu) = -rs(x, mu). A shift alone rounds towards minus infinity, which
would move a coefficient at its right value by one LSB about every other
symbol. The added bit enters as the carry of the add, and for b as the
borrow of the subtraction.

A tone's words are read when its X[k] enters the lane and written back at
most 34 cycles later. The next read of the same tone comes at least 36
cycles after the first, so the write-back always lands first and the lane
never reads and writes one address in one cycle.

Bit loading and packing
~~~~~~~~~~~~~~~~~~~~~~~

Each lane's bit and gain table has two pages of 32 words. A table word holds
the gain g in bits 20:3 and the bit count nb in bits 2:0. Every tone of a
symbol uses the active page at that symbol's start. A bit swap requested in
``BIT_SWAP`` toggles the active page at the next symbol start, for the
slicer and the packer together, because the bit count travels with the
decision.

The packer appends, for every processed symbol, for c = 0 to 31 and within
each c for lanes 0 to 3 in order, the nb data bits of the tone, least
significant bit first. Bit b of output word w is bit 64w + b of this stream.
The stream continues across symbols. It starts at bit 0 after an rx reset,
and the packer's partial word is then discarded.

FIFO and FEC port
~~~~~~~~~~~~~~~~~

Complete words enter a FIFO of 64 words between rx_clk and host_clk. The FEC
side sees the head word on ``fec_data`` with ``fec_valid`` high and pops it
in a host_clk cycle in which ``fec_valid`` and ``fec_ready`` are both high.
The write side sees a pop 2 to 4 cycles of rx_clk late. A word that the
write side finds no room for is dropped: ``STATUS.overflow`` is set and
``DROPPED_WORDS`` counts it. With the reader stalled, exactly 64 words are
held and the 65th is the first dropped.

The peak input is 24 bits a cycle, 0.55 words per ns, against a drain of one
word per ns.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Instance
     - Region
     - Macros
   * - Input and overlap-add
     - ``rx_input``
     - ``u_input``
     - input
     - ``u_symbuf`` (64x64)
   * - FFT, reorder and real split
     - ``rx_fft``
     - ``u_fft``
     - FFT
     - ``u_reorder`` in each of ``g_lane[0..3]`` (64x64)
   * - Equalizer and LMS, per lane
     - ``rx_pteq``
     - ``g_lane[L].u_pteq``
     - equalizer
     - ``u_coef`` in ``g_tap[0..T-1]`` (32x46)
   * - DFE, gain, slicer and error, per lane
     - ``rx_slicer``
     - ``g_lane[L].u_slicer``
     - slicer and statistics
     - ``u_state``, ``u_errpow`` (32x46), ``u_table`` (64x21)
   * - Packer and FIFO write side
     - ``rx_packer``
     - ``u_packer``
     - slicer and statistics
     - ``u_fifo`` (64x64)
   * - FIFO read side and FEC port
     - ``rx_fec_if``
     - ``u_fec_if``
     - host_clk
     -
   * - AHB-Lite slave and bridge
     - ``rx_ahb``
     - ``u_ahb``
     - hclk, with an ungated rx_clk side
     -
   * - Registers, bit swap, counters
     - ``rx_regs``
     - ``u_regs``
     - control
     -
   * - Reset synchronizers, clock muxes, regional gates and enables
     - ``rx_clocking``
     - ``u_clocking``
     - ungated trunk
     -

Macros sit behind wrappers (``sram_2p_64x64``, ``sram_2p_32x46``,
``sram_1p_64x21``), whose macro instance is ``u_macro``. Clock gates
(``rx_clock_gate``), scan clock muxes (``rx_clock_mux``) and synchronizers
(``rx_sync``) are wrapped the same way. Every macro input comes from a flop
and every macro read goes straight into a flop.

Symbol buffer
~~~~~~~~~~~~~

The buffer is a circular store of 64 words of 8 aligned samples. A symbol's
36 words take consecutive addresses. Its tail words (32 to 35) are also kept
in flops, so the transform is fed 32 folded words in 32 cycles and the tail
terms are formed at the same time. A symbol's read must start within 28
cycles after its last word is written, or the next symbol overwrites its
first word. The tail terms travel in a queue of four entries tagged with the
symbol (2 bits), because they are needed until the last update of the
symbol, 70 to 130 cycles after its tail.

Reorder
~~~~~~~

Each lane's reorder macro holds pair words Z[p] (bits 31:0, real in 15:0)
and Z[128 - p] (bits 63:32) at address 16·page + j, written by half-word
mask. A pair that leaves the transform in one cycle (Z[0] and Z[64], or
Z[32] and Z[96]) is written as one full word, so each reorder macro takes at
most one write a cycle. A lane's real split reads each pair word once and
produces the pair's two tones in consecutive cycles.

Adaptation loop
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle after the read of a tone's coefficient words
   * - coefficient words read
     - 0
   * - tone index and page sent ahead to the slicer
     - 1
   * - tone state and table word read
     - 3
   * - z formed (multipliers in three stages, sum in two)
     - 6
   * - u formed
     - 7
   * - y, decision and error (gain multiplier in three stages)
     - 11
   * - coefficients and tone state written back
     - 14
   * - error power read
     - 14
   * - error power written back
     - 17

The slicer sets up its reads from the tone's index sent ahead of z, so that
the tone state and the feedback products are ready when z arrives. Each
unit's section gives its own steps, and the bench asserts the read-to-write
distance of every tone.

Input and overlap-add
~~~~~~~~~~~~~~~~~~~~~

Each ADC word is captured at the falling edge of the free-running rx_clk and
retimed at the next rising edge into the word stage, where it gets its word
count. These flops never stop. A word is taken when ``adc_valid`` is high and
the unit's reset is low in the cycle in which the word is at the port. All
later stages run on the input region's gated clock.

In the word stage the unit decides whether the word starts, continues,
completes or discards a symbol, and shifts the previous and the current word
by the sub-word phase of ``OFFSET``. Aligned word w is formed when the word
holding sample 8w + 7 of the symbol arrives. An ``OFFSET`` write or a lane
disable that the unit sees in a cycle applies to the word in the word stage in
that cycle, which is the ADC word of the previous cycle, and to all later
words.

The start is decided in the word stage, four cycles ahead of ``sym_start``.
Two flop stages delay the buffer write, so that completion falls in the cycle
before the earliest start. The read path has a read address flop, the macro,
a capture flop, the fold and the output flops. The table counts rx_clk cycles
from the cycle in which the ADC word holding s[287] is at the port, for a
symbol that starts as early as the schedule allows.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
   * - word in the word stage, start decided
     - 1
   * - tail words kept, tail terms formed, first buffer read
     - 2
   * - last word written to the buffer (completion)
     - 4
   * - tail terms visible in ``tail_queue``
     - 4
   * - ``sym_start`` and the first ``fft_valid``
     - 5
   * - last ``fft_valid``
     - 36
   * - ``sym_dropped``, for a symbol that cannot start
     - 29

A symbol that has to wait starts later by the same number of cycles, and at
the latest in cycle 32. The input region's clock must run in every cycle in
which ``lane_enable`` is high or an ``OFFSET`` write arrives, and from a
symbol's completion until its last folded word has left.

FFT
~~~

The transform keeps the input rate of four complex samples a cycle from the
folded words to the reorder macros. Path i of a word carries z[4w + i], so the
word index holds bits n6 to n2 of n and the path bits n1 and n0. Before each
butterfly a delay commutator exchanges the bit that the butterfly pairs on
with a bit of the word index, so the two points of every butterfly arrive
together. Paths 0 and 2 (n even) and paths 1 and 3 (n odd) run as two
pipelines of two paths up to stage 5, and stage 6 joins them. Data and control
move in every cycle, so a symbol leaves the unit exactly as it entered, 32
words without a gap, and symbols may follow each other as closely as the
schedule allows.

The butterflies and products follow the specification's operators bit for bit.
A complex product uses three multipliers, cr(xr + xi), xr(ci - cr) and
xi(cr + ci), whose sums are exactly xr·cr - xi·ci and xr·ci + xi·cr. The
butterfly forms xr + xi beside the difference, so the multipliers start in the
next cycle, and the rounded sum and its saturation take one stage each. Stage
0 works on the folded samples, where half(64fa, 64fb) is exactly 32(fa + fb),
and multiplies the 10-bit difference with a shift of 9. Stage 5 of the odd
pipeline multiplies by the constant W[32]. Stage 5 of the even pipeline and
stage 6 have W[0] = 1 and no multipliers. The factors W[e] and V[k] are
generated into the package ``rx_fft_twiddle_pkg`` by
``scripts/gen_twiddle.py``, which checks every rounding against the formulas.

The last two commutators put Z[k] for four consecutive k on the four paths in
every cycle, path L holding k mod 4, so each reorder macro takes one half word
a cycle. The high halves (Z[64] to Z[127]) leave in cycles 0 to 7 and 16 to 23
of a symbol's 32 writes. No pair leaves in one cycle, so every write is a
half-word write. The real split reads pair word j of all four lanes 24 + 2j
cycles after the symbol's first reorder write, the earliest at which every
pair word read is complete. The table counts rx_clk cycles from the cycle in
which ``in_first`` is high, each step in the cycle in which its result is
first held in flops.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
   * - input commutator (n6 onto the paths, n1 into the word index)
     - 16
   * - stage 0
     - 17
   * - commutator (n5) and stage 1
     - 26
   * - commutator (n4) and stage 2
     - 32
   * - commutator (n3) and stage 3
     - 38
   * - commutator (n2) and stage 4
     - 44
   * - commutator (n1) and stage 5
     - 61
   * - commutator (n5 back for n1) and stage 6
     - 67
   * - commutator (n6 back for n0, inverted)
     - 75
   * - first reorder write
     - 76
   * - first reorder read
     - 100
   * - pair word in the lane's flops
     - 102
   * - E and O
     - 103
   * - P
     - 108
   * - X, first ``tone_valid``
     - 109

The latency from ``in_first`` to the first ``tone_valid`` is therefore 109
cycles, the same for every symbol, and the last tone of a symbol follows 31
cycles later. A commutator shorter than a product waits for it, so stages 1 to
4 follow each other at 6 cycles. The tag, page and freeze bits taken with
``in_first`` wait in a queue of four entries and come with every tone of the
symbol.

Equalizer and LMS
~~~~~~~~~~~~~~~~~

The equalizer reads a tone's words in all tap macros at once and holds the
words and the signs of the tone's inputs in flops until its error returns.
The read is set up in the cycle in which the tone enters with ``tone_valid``.
Cycle 0 begins at the edge at which the coefficient macros are read, and
each step is listed in the cycle in which its result is first held in flops.
In cycle 1 the tone's index and page go on to the slicer with
``ahead_valid``, five cycles before the tone's ``z_valid``. They are taken
from the line that carries the tone's index to z. The page is needed only
there, so its line ends at that stage.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
   * - tone enters, tail entry selected by ``tone_tag``
     - -2
   * - coefficient words read
     - 0
   * - words captured
     - 1
   * - ``ahead_valid``, ``ahead_index`` and ``ahead_page`` to the slicer
     - 1
   * - tail products (two stages)
     - 3
   * - tap 0 products (three stages), tail products added in two groups with
       the rounding constant
     - 4
   * - each group added to one tap 0 product
     - 5
   * - final sum, shift and saturation, ``z_valid``
     - 6
   * - error from the slicer, ``e_valid``
     - 11
   * - steps formed and shifted by mu_w, their rounding bits found
     - 12
   * - coefficients updated with the rounding bits as carry, and saturated,
       write registered
     - 13
   * - write-back
     - 14

The read-to-write distance is therefore 14 cycles. The words are written back
only when ``e_update`` is set or a host commit replaces them, since otherwise
the macro already holds them. mu_w is taken in cycle 10, the cycle before
``e_valid``, together with the masks of the bit below the shift and of the
bits under it.

A host read is set up in a cycle in which no tone enters and the lane sets up
no write-back of the same word. The macro is read two cycles later, and
``host_rdata`` comes with ``host_ack`` four cycles after the set-up. For a
commit, a tone is in flight from the cycle in which it enters to cycle 11,
the cycle before its write-back is set up. A commit in that window replaces
the write-back of that tap. Any other commit is set up in the first cycle in
which the lane sets up no write-back and no tone of that index enters. In
both cases ``host_ack`` rises at the edge that writes the word.

DFE, gain, slicer and error
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slicer reads the tone state and the table word when the tone's index
arrives with ``ahead_valid``, five cycles ahead of its z. The feedback
products are then ready when z arrives, and u is formed from z in that
cycle. The slicer reads the error power only once the error is formed, so
that the 46-bit word is held for three cycles. Here cycle 0 begins at the
edge at which the tone state and the table are read.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
   * - ``ahead_valid``, reads set up from ``ahead_index`` and ``ahead_page``
     - -2
   * - tone state and table word read
     - 0
   * - words captured
     - 1
   * - feedback products (two stages)
     - 3
   * - ``z_valid``, z at the input
     - 3
   * - u
     - 4
   * - gain products (three stages)
     - 7
   * - y, levels, error and data bits, ``e_valid`` and ``bits_valid``
     - 8
   * - b steps formed and shifted by mu_b, their rounding bits found, error
       power read set up
     - 9
   * - b updated with the rounding bits as borrow, decision appended, tone
       state write registered
     - 10
   * - tone state write-back, error power read, squares of the error (three
       stages)
     - 11
   * - squares added
     - 12
   * - error power added and saturated, write registered
     - 13
   * - error power write-back
     - 14

``SLICE_LATENCY`` is 5 cycles, from ``z_valid`` to ``e_valid``. The
read-to-write distance is 11 cycles for the tone state and 3 cycles for the
error power. The table is only read by the lane. ``freeze`` is taken with
``z_freeze`` in the cycle of ``z_valid`` (cycle 3), and mu_b with its rounding
masks in cycle 7, the cycle before ``e_valid``.

Host reads and commits of the tone state and the error power follow the
equalizer's rules, each on its own macro. A tone enters the tone state macro
in the cycle of its ``ahead_valid`` and the error power macro in cycle 9,
the cycles in which their reads are set up. A tone state is in flight from
the cycle of its ``ahead_valid`` to cycle 8, and an error power word from
cycle 9 to cycle 11. ``lane_enable`` is taken in the first cycle of the
request. A tone state commit with the lane enabled must keep the decision,
so if the tone is not in flight the slicer first reads the word in a free
read cycle and then writes the host's b with that decision. A table access
waits for a cycle in which no ``ahead_valid`` arrives.

Packer and FIFO write side
~~~~~~~~~~~~~~~~~~~~~~~~~~

The packer registers the four lanes' bits and then forms each lane's masked
bits and its position within the cycle. The third stage joins the lanes into a
group of up to 24 bits and advances the 7-bit stream position, which is the
only loop. The fourth and fifth stages place the group into a ring of two
words, first by the bit within a 16-bit lane and then by the lane, and OR it
in. Every ring bit is written once a lap, and a half is cleared as its word
leaves. When the position crosses a word boundary, the sixth stage checks for
room and loads the macro inputs with the finished half.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
   * - last bit of a word at the input
     - 0
   * - room checked, write pointer advanced
     - 5
   * - ``word_dropped`` for a word without room
     - 6
   * - word written to the FIFO, write pointer published
     - 6

A word has room unless the write pointer is 64 or more ahead of the
synchronized read pointer. The room check takes a pop into account from the
third rx_clk edge after the host_clk edge of the pop.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect on the write side
   * - ``rst``
     - clears the stream position, the ring and every word in flight, so a word
       whose last bit arrived in the five cycles before the reset is lost. The
       write pointer is kept.
   * - ``fifo_rst``
     - drops every word checked while it is high, without ``word_dropped``.
       The write pointer is kept.
   * - both (an rx reset)
     - also clears the write pointer

The group and shift stages have data flops without reset, so ``rst`` must
last at least three cycles to flush them.

FIFO read side and FEC port
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read side synchronizes the Gray write pointer in two host_clk flops and
reads ahead, at most one word a cycle and only slots that the synchronized
pointer shows as written. Up to four words can be between their read and their
pop, which sustains one pop a cycle. A read word passes from the macro into a
capture flop and then into the head register (``fec_data``, ``fec_valid``) or
into a skid queue of three words behind it. ``rptr_gray`` counts pops and
changes at the edge of each pop.

.. list-table::
   :header-rows: 1

   * - Step
     - host_clk edge
   * - first edge after the FIFO write
     - 1
   * - read issued (read enable flop set)
     - 3
   * - macro read
     - 4
   * - capture flop
     - 5
   * - head register, ``fec_valid`` high
     - 6

``fec_valid`` therefore rises 5 to 6 ns after the write of a word into an
empty FIFO. In every reset cycle the read side takes the synchronized write
pointer as its own. The FIFO is then empty when the read side leaves reset,
whether or not the write side was reset too. Words written more than two
host_clk cycles before the last reset edge are discarded, and later ones are
delivered. ``fec_valid`` is low from the first reset edge. A write pointer more
than 64 words ahead is taken as an empty FIFO, because it is seen only while
the write side is in an rx reset and the read side is not yet. The rx reset's
copy must reach the read side before the cleared write pointer does. A copy
synchronized from the rx domain's reset through two host_clk flops arrives at
least two rx_clk periods less one host_clk period earlier, which is 250 ps at
625 ps and 360 ps at 680 ps.

AHB slave and bridge
~~~~~~~~~~~~~~~~~~~~

The slave (``rx_ahb``) decodes each address phase in hclk and settles every
ERROR case but an rx reset there, so a bad transfer never crosses. The
bridge carries one request at a time. When a request is sent, its address,
write flag, write data and the regions it needs are loaded into held
registers and a request toggle flips. The toggle passes an ``rx_sync`` into
the bridge's rx half on the free-running clock, which raises ``region_req``
at once and ``req_valid`` one cycle later, and holds both until ``req_ack``.
The rx half then stores the read data and error flag and flips an answer
toggle, which passes an ``rx_sync`` back into hclk. The held registers and
the answer data are read in the other domain only while the toggles keep
them stable, so they need a maximum-delay constraint rather than a false
path.

A read is sent at the end of the first data-phase cycle and a write one
cycle later, once ``ahb_hwdata`` has been taken. The table gives the data-phase length in
hclk cycles, including the last one, as measured by the host bench with a
lane port that answers at once. A lane port that makes the register unit wait
adds its wait.

.. list-table::
   :header-rows: 1

   * - Transfer
     - hclk cycles
   * - register read
     - 6
   * - register write
     - 7
   * - memory read (low half or table)
     - 7
   * - held half (high-half read, low-half write)
     - 6
   * - address, size or read-only ERROR
     - 2
   * - ``OFFSET`` value ERROR (bits 8:0 above 287)
     - 3

The hclk half sends a request only when the previous one has been answered,
the rx domain is out of reset as seen in hclk, and the rx half has been seen
ready since the last hclk reset. The rx half holds its ready flag low for
four cycles after its reset, so that even a short reset is seen in hclk, and
the hclk half arms only after it has seen the flag low.

The master may drop the bus as soon as ``hresetn`` falls, two cycles before
the slave enters reset, so write data taken in those cycles may not be the
master's. A request made from it is sent at the earliest at the edge at which
the synchronized reset falls. It leaves at the same edge as the copy of that
reset into the rx half, through synchronizers of equal length on wires
bounded to one rx_clk period, so the two are taken at most one rx_clk cycle
apart. The rx half raises ``req_valid`` a cycle after it takes a request, so
the reset drops the request before it reaches the register unit.
``ahb_hreadyout`` is high from the first edge of the hclk reset, at most
three cycles after the pin falls.

The slave leaves reset two cycles after ``hresetn`` rises, but the master may
have an address phase accepted in either of those cycles. Every address phase
is therefore also registered in flops without a reset: the accept flag, the
address, write flag and size, and whether the rx domain was in reset as seen
in hclk. A second flag marks an accepted phase held over one wait state.
While the slave is in reset and in its first cycle out of it, either flag
holds ``ahb_hreadyout`` low. In that first cycle the slave decodes the held
phase in place of the bus and starts it as if it had just been accepted, so
its write data is taken in the next cycle, while AHB still holds
``ahb_hwdata`` stable. An address phase cannot be accepted at the same edge,
because ``ahb_hready`` is low. The master drives IDLE while ``hresetn`` is
low, so the flops hold no transfer over a reset, and after power-up they clear
within two edges of the reset.

While the rx half is in reset (an rx reset or the copy of the hclk reset),
its taken and answer toggles follow the request toggle. A request that
arrives during that time is therefore dropped and answered ERROR, and none is
left to run after the reset. A request that has already reached the register
unit is finished there. The hclk reset clears the request toggle only.
Because the rx half is already in reset when that change arrives, no access
runs twice and none runs with stale registers.

A transfer that an rx reset cuts off is answered OKAY if its access was
performed and ERROR if it was not, so an ERROR transfer has no effect. A
register access, a clearing read included, is performed in its DECODE cycle
unless the reset takes effect at that edge. A lane write is performed once
its port has launched the memory write, which the macro completes at the
next edge even in reset. A lane read that the reset cuts off before the
register unit acknowledges it is answered ERROR, since the reset clears the
read holding register and the read leaves nothing else behind. The
completion of a lane write is carried through the reset as follows.

* The port raises its acknowledge for a write launched at the edge before
  the reset at the reset's first edge.
* The register unit acknowledges a lane access whose port acknowledge it
  sees at the first or the second edge of the reset.
* The rx half keeps a request whose ``req_valid`` it has raised open for
  the first three edges of the reset. It answers the request with the
  register unit's acknowledge if one comes, and ERROR at the third edge
  otherwise. A reset too short for that wait, which is below the minimum
  length, leaves the request withdrawn, and the rx half then answers it
  ERROR.
* The rx half changes its answer data and error flag only with its answer
  toggle, so an answer already crossing into hclk keeps its value.
* The hclk half waits for the answer of every request it has sent, whatever
  the copy of the rx reset shows. The order in which that copy and the
  answer toggle reach hclk therefore does not matter, even when a
  synchronizer resolves a cycle late.

A transfer not yet sent is answered ERROR from the edge at which the copy of
the rx reset reaches hclk, and no request is sent while the copy is high.

Registers
~~~~~~~~~

The register unit (``rx_regs``) takes one bridge request at a time into its
own flops, so that a bridge reset cannot change a command under way. It
decodes the command in the next cycle. A register access is performed and
answered in that cycle. A memory access loads the shared lane command
(``host_write``, ``host_tap``, ``host_sel``, ``host_index``, ``host_wdata``),
which every equalizer and slicer port sees, and raises the request of the one
addressed port. The request drops at the edge after the port's acknowledge,
and the answer follows at that edge.

.. list-table::
   :header-rows: 1

   * - Step
     - Control-region cycle
   * - ``req_valid`` taken
     - 0
   * - register written or read, ``req_ack`` (registers, held halves)
     - 1
   * - lane port request raised
     - 1
   * - lane port acknowledge seen, ``req_ack``
     - acknowledge + 1

If ``req_valid`` drops while an access runs, the access is finished but not
acknowledged, so that a later request cannot take its acknowledge.
``region_hold`` keeps the control region and the addressed lane region
clocked until then.

``sym_start``, ``sym_dropped`` and ``word_dropped`` are counted on their
rising edges. No unit raises one of them in two consecutive cycles, and a
pulse launched at the last edge of its region stays high until the region's
next edge.

A read of ``DROPPED_WORDS``, ``DROPPED_SYMBOLS`` or ``SYMBOL_COUNT`` clears
the counter in its DECODE cycle, when the register unit loads the answer and
acknowledges it (``req_valid`` and the access still live). The answer
carries the count before the clear. An event in that cycle counts into the
next interval, so the counter holds 1 after it, and a write to the counters
has no effect. A word dropped in the cycle of a write of 1 to ``STATUS``
leaves ``overflow`` set. The lane reset still clears everything.

``sym_page`` is the active page XOR the
pending swap, taken by the transform with ``fft_first``. A swap requested in
the cycle of a symbol start applies at the next start.

Clocking and resets
~~~~~~~~~~~~~~~~~~~

``rx_clocking`` holds the three scan muxes, the reset synchronizers and
copies, the region activity counters, the five enable registers
(``enable_q[0]`` to ``enable_q[4]``: input, FFT, equalizer, slicer and
statistics, control) and the regional gates ``g_gate[R].u_gate``. Every reset
output is a flop or a gate of flops, and every reset pin reaches only the
first flop of its synchronizer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Made of
   * - ``rx_rst``
     - rx_clk
     - ``rx_rst_n`` through two rx_clk flops
   * - ``fifo_rst``
     - rx_clk
     - ``rx_rst``, or ``host_rst_n`` after its two host_clk flops, through two rx_clk flops
   * - ``host_rst``
     - host_clk
     - ``host_rst_n`` through two host_clk flops, or the copy of ``rx_rst``
   * - ``hrst``
     - hclk
     - ``hresetn`` through two hclk flops
   * - ``rx_in_reset_h``
     - hclk
     - copy of ``rx_rst``
   * - ``bridge_rx_rst``
     - rx_clk
     - ``rx_rst`` or the copy of ``hrst``

An enable register set at an edge opens its gate for the next edge, so each
term is decoded in the cycle before the region needs its first edge. A
symbol start launched at edge k opens the equalizer and slicer regions from
edge k + 2. Because ``sym_start`` comes with the first ``fft_valid``, the
input and FFT counts are also held full while the lane is enabled, and a
symbol that completes just before a disable still gets its clocks.

.. list-table::
   :header-rows: 1

   * - Region
     - Enabled while
   * - input
     - reset, lane enabled, input count non-zero, ``sym_start`` or
       ``sym_dropped`` high, register access
   * - FFT
     - reset, lane enabled, FFT count non-zero, ``sym_start``
   * - equalizer
     - reset, equalizer count non-zero, ``sym_start``, coefficient access
   * - slicer and statistics
     - ``fifo_rst``, slicer count non-zero, ``sym_start``, ``word_dropped``,
       table, tone state or error power access
   * - control
     - reset, any other region enabled or enabled in the cycle before, any
       access

The counts are loaded at each symbol start (input and FFT also while the
lane is enabled) and count down to zero. The spans leave 18 cycles or more
over the last activity of the current units after a symbol start, measured
in a lane simulation. The last bits of a symbol reach the packer 153 cycles
after its start, and the packer's FIFO write follows a word's last bits by
six cycles, so a word completed by the last tone is written in cycle 159.
The spans must be revisited when a unit's latency changes.

.. list-table::
   :header-rows: 1

   * - Region
     - Span (cycles)
     - Last activity after a symbol start
   * - input
     - 80
     - last ``fft_valid`` of a symbol that starts after a disable, at most
       about 62 cycles after the disable
   * - FFT
     - 160
     - last ``tone_valid``, 140
   * - equalizer
     - 180
     - last coefficient write, 155
   * - slicer and statistics
     - 190
     - last error power write 158, FIFO write and pointer 159

The ungated rx_clk flops (ADC capture and word count, bridge rx half, enable
registers, counters and synchronizers) are 233 of the 19,585 rx_clk flops of
the current RTL (1.2%), counted after elaboration.

Pipelining
~~~~~~~~~~

Every multiplier is split over at least two stages, additions wider than 24 bits take their own stage, and no macro read
or write shares a stage with logic. One module is written a file, one
statement a line.

The kit's flip-flops have only an inverted output, and synthesis keeps every
register in the polarity of the RTL, so a register that feeds another
directly needs an inverter between them. Delay lines and register-to-register
copies therefore hold alternate stages inverted, which joins each stage to
the next by a wire. In the RTL of release 1.0 this removed 17,340 of the
18,350 inverters between flops (169,320 cells before, 153,096 after).
Multipliers hold their partial products inverted for the same reason, since
the kit's adder cells also give their sums inverted.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Domain
   * - rx_clk
     - 1.6 GHz (625 ps), or 1.47 GHz (680 ps)
     - lane sampling PLL divided by 8, delivered with the ADC data
     - every unit but the two below
   * - host_clk
     - 1.0 GHz
     - host PLL, asynchronous
     - FIFO read side, FEC port
   * - hclk
     - 400 MHz
     - fabric clock, asynchronous
     - AHB slave and the hclk half of the bridge
   * - scan_clk
     - 100 MHz
     - tester
     - every flop in mode shift

The modes are ``func`` and ``shift``. In shift, ``scan_mode`` selects
scan_clk at the root of each of the three trees and holds every clock gate
open through its test enable, and ``scan_en`` shifts.

Regional gates
~~~~~~~~~~~~~~

rx_clk enters at the east end of the ADC pins, passes its scan mux and runs
as a trunk on M6 and M7 at double width and spacing to the core centre and
then east and west. One regional gate hangs on the trunk near the centroid of
each region: input, FFT, equalizer, slicer and statistics, control. Each
gate's enable comes from a register placed beside it, with no logic between
register and gate. The register is set one cycle before the region's first
active edge by a registered decode of the region's activity counter: a
symbol start loads the counter with the number of cycles for which the
symbol keeps the region busy. A region is also enabled while it or the lane
is in reset, and one cycle before and during every host access to it. The
input region is enabled while the lane is enabled.

Every rx_clk sink, gated or not, is balanced to one target latency, because
the 60 ps skew limit covers them all. The enable register launches at about
300 ps and the gate captures one period after the trunk point (about 135 ps),
which leaves about 325 ps at SS at 625 ps (380 ps at 680 ps) for
clock-to-output, wire and the gate's setup. This one-cycle path is fixed by
the symbol timing and needs no exception.

.. list-table::
   :header-rows: 1

   * - Part of the insertion delay at SS
     - Budget
   * - scan mux
     - 25 ps
   * - trunk
     - 110 ps
   * - regional gate
     - 45 ps
   * - region tree
     - 120 ps
   * - total, against the specification's 380 ps
     - 300 ps

The ungated sinks (symbol counter, enable registers, the bridge's rx side,
synchronizers and reset cells) hang on a branch of the same depth and are at
most 12% of the rx_clk flops. host_clk and hclk have small trees near their
pins, each behind its own scan mux. In shift scan_clk drives all three trees,
so each small tree is delayed behind its mux by a chain of buffers to the
mean latency of rx_clk (about 290 ps at SS). Without that, the host_clk and
hclk flops clock about 230 ps ahead of the rx_clk flops that their crossings
feed, and those paths fail hold in shift. The func mode is unaffected,
because the FEC and AHB budgets count from the mean arrival of their clocks.

Resets
~~~~~~

Each clock domain has its own reset input: ``rx_rst_n``, ``host_rst_n`` and
``hresetn``. Every flop has a synchronous reset or none, because no ASAP7
scan flop has an asynchronous reset. Each reset is passed through two flops
of its domain on assertion as well as on release, and so is every copy of a
reset into another domain. All flops of a domain therefore enter and leave
reset on one clock edge, so a reset that falls while a clock runs cannot
clear an address while its write enable is still set.

``hresetn`` follows the AHB rule: it is asserted asynchronously and released
synchronously to hclk. It has no bus timing budget, so it is synchronized like
the other reset inputs, and the hclk domain enters and leaves reset two cycles
after the pin falls and rises. An address phase in the first cycle after
hresetn rises must still be accepted. The AHB slave therefore registers every
address phase without a reset, holds one taken while it is in reset with wait
states, and starts it when it leaves reset.

Each reset is also synchronized into the domains that share a crossing with
it, and clears their half of that crossing:

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
   * - rx_rst_n
     - every rx_clk flop, the FIFO read side, the hclk half of the bridge
   * - host_rst_n
     - the FIFO read side and FEC port, the FIFO write side
   * - hresetn
     - the AHB slave, the rx half of the bridge

Regional gates are held open while their domain is in reset, so that
synchronous resets reach gated flops. Memory contents are not reset.

Every reset input must be held low for at least 40 ns (16 cycles of hclk)
with all three clocks running. That covers two synchronizer stages in the
slowest domain, the copy into every other domain and the return of its
status over the slowest crossing (about 20 ns), with margin.

Timing plan
-----------

Period budget
~~~~~~~~~~~~~

At SS (0.63 V, 100 C) with 5% derate, a stage of rx_clk has its period less
20 ps of uncertainty, about 55 ps of flop clock-to-output and 25 ps of setup,
and 5% of the path for derate. A macro read takes 240 ps with the 10% derate
of a typical-only view (an estimate), and its capture flop needs the same
setup and uncertainty.

.. list-table::
   :header-rows: 1

   * - Part of a stage at SS
     - 680 ps
     - 625 ps
   * - uncertainty, clock-to-output and setup
     - 100 ps
     - 100 ps
   * - derate, 5% of the rest
     - 28 ps
     - 25 ps
   * - logic and wire of a register stage
     - about 550 ps
     - about 500 ps
   * - slack of a macro read into its capture flop
     - about 395 ps
     - about 340 ps

Every multiplier therefore has at least two stages, and additions wider than
24 bits have their own stage. A multiplier splits one operand in halves,
forms the two partial products in its first stage and adds them in the
second; a third stage, where the schedule gives one, only registers the sum.
Placed at 625 ps with scan flops, regional gates, uncertainty and derate, the
deepest stages are the second multiplier stages of the transform, the
equalizer and the slicer's gain, 16 to 18 cells deep, with under 2% of their
delay in wires. Placement repair meets every register path of rx_clk at
625 ps on ideal clocks (worst +0.0 ps) with the netlist that synthesis gives
at 680 ps, so release 2.0 adds no stage (run record "Speed grade budget").

Synthesis targets 680 ps in both grades. At 625 ps it gave 6,048 more cells
and 457 more inverters for a miss that its estimate of the layout showed and
placement did not, which would break the ceilings of 146,000 placed cells
and 22,965 inverters at synthesis. Layout then closes 625 ps. Setup repair
after the clock tree and on the global routes may use SLVT data cells, which
close by a swap of threshold where LVT repair added about 5,600 cells. The
SLVT share stays under the specification's 25%.

.. list-table::
   :header-rows: 1

   * - Path of one period or less
     - 680 ps
     - 625 ps
   * - ADC capture (falling edge) to its retiming flop
     - 340 ps
     - 312.5 ps
   * - enable register to regional gate, after clock-to-output
     - about 380 ps
     - about 325 ps
   * - rx reset copy ahead of the cleared write pointer at the FIFO read side
     - 360 ps
     - 250 ps
   * - crossings and reset inputs, set_max_delay
     - 680 ps
     - 625 ps

Latency bounds
~~~~~~~~~~~~~~

Release 2.0 adds no pipeline stage, so every bound below keeps the slack
that it has at 680 ps. Counts are in rx_clk cycles and hold at both grades.
A stage added ahead of the equalizer must first widen the tail queue, whose
slack is the smallest.

.. list-table::
   :header-rows: 1

   * - Bound
     - Need
     - Limit
     - Slack
   * - tail queue, four entries with a 2-bit tag: the last tone of symbol s
       takes its tail entry, which symbol s + 4 writes next
     - cycle 145 after s[287] of symbol s is at the port
     - earliest write 148
     - 2
   * - symbol buffer start after completion
     - 1
     - 28
     - 27
   * - input region span after a symbol start
     - 62
     - 80
     - 18
   * - FFT region span
     - 140
     - 160
     - 20
   * - equalizer region span
     - 155
     - 180
     - 25
   * - slicer and statistics region span
     - 159
     - 190
     - 31
   * - adaptation loop, read to write-back of one tone (error power)
     - 17
     - 34
     - 17
   * - FFT tag queue, four entries: symbol s leaves it one cycle before its
       first ``tone_valid``, and symbol s + 4 enters next
     - cycle 108 after ``in_first`` of symbol s
     - earliest entry 144
     - 36
   * - lane bench's idle pause after the last symbol, against the last FIFO
       write of a symbol (cycle 159)
     - 159
     - 240
     - 81

The tag queue's assertion fails on a push into a full queue. The tail
queue's slack is checked by the lane bench's workload with tail terms in
every symbol, bit-exact against the model.

Hold buffers
~~~~~~~~~~~~

Each macro input needs 50 ps of hold at every corner. At T = 2 the 26
macros have about 2,700 input pins. Unused write masks are tied to constants
and each reorder half-word mask is driven as one net, which leaves about
1,500 nets that need hold repair. At one to two delay cells a net the plan
allows 2,000 hold buffers on macro inputs. Above that, the wide write data
comes from falling-edge flops next to each macro. The ceiling of 2,200 hold
cells counts every hold cell of the routed layout, on macro inputs, between
flops, in scan shift and at crossings. In release 2.0 macro inputs take
1,192 of the 1,973 hold cells (``make hold-classes``), well under the 2,000
of the rule, so the falling-edge flops are not needed.

ADC capture
~~~~~~~~~~~

rx_clk comes with the ADC data, so the ADC budget counts from the rx_clk edge
at the pin, 306 ps valid and 30 ps held in both grades. With about 300 ps of
tree, a rising-edge capture would miss hold by that much. The ADC inputs are
captured on the falling edge and retimed onto the rising edge. With a
capture latency L at SS and an input delay d ahead of the capture flops,
hold requires T/2 + 1.05 L + hold + 8 ps <= T + 30 ps + 0.95 d. At 680 ps
it fails above L of about 330 ps without d. At 625 ps the fixed delay of
about 70 ps keeps hold met up to L of about 367 ps, and about 84 ps covers
the 380 ps limit. Setup at SS reads about -66 ps at 625 ps on ideal clocks
(-38 ps at 680 ps), because data valid 306 ps after the edge, plus d, must
reach the capture flops before the falling edge at T/2, and it is met once
the tree's insertion at the capture flops exceeds about 70 ps. Both checks
are therefore judged after the tree, at SS and FF, where sign-off's slack
check passed at both grades with about 270 ps of insertion at the capture
flops at SS.

Floorplan
---------

The outline is a rectangle 1.6 times as wide as it is high, sized for 62%
utilization (standard cells after scan replacement plus macros, over the
core) at the first floorplan, and fixed at RTL freeze. At T = 2 the macros
take 3,286 um2 (6 x 234.1, 16 x 102.1 and 4 x 61.7), and the first
floorplan gave a core of 279.5 x 174.7 um. Data flow west to east and
return north to the FEC pins.

::

   north | ADC pins, rx_clk  | FEC pins, host_clk  | AHB pins, hclk, test pins |
         | ADC capture       | FEC interface       | AHB slave                 | no macros
         |-------------------+-------+-------------+---------------------------|
         | input   [SB]      |       | packer [FIFO]          control          |
         |-------------------|[RO RO]|-----------------------------------------|
         |                   |       | lane 3 [coefficient, state, tables]     |
         |  FFT, four paths  |[RO RO]| lane 2                                  |
         |                   |       | lane 1                                  |
         |                   |       | lane 0                                  |
   south +-------------------+-------+-----------------------------------------+

Macros keep R0 or MY, because their pins are M4 shapes on the west edge.
Two macros stand back to back (R0 beside MY) so that both pin edges face
logic and no two pin edges share a channel. The four 28 um reorder macros
form two such pairs stacked at the FFT's east edge (about 17 x 60 um). The
symbol buffer sits below the input logic with its pins facing it, and the
FIFO beside the packer, both south of a macro-free strip of at least 10 um
along the north edge. The four tone lanes are horizontal bands east of the
reorder block, each holding its coefficient, tone state, error power and
table macros in back-to-back pairs, with the slicer at the east end.

Spare cells stand in fixed clusters for metal-only changes. The core is cut
into 12 x 8 tiles of about 23 x 22 um. Each tile that is at least a third
free of the keep-outs gets one cluster, a second where its placed cell area
over its free area is above the mean of the core, and a third where it is
30% above. The keep-outs are each macro with a margin of 4 um, which takes
in the macro bands' pin channels, and corridors of 4 um on each side of the
rx_clk trunk's two lines. A region whose flops win no tile gets one cluster
at the middle of its flops. The clusters are placed after the scan chains
are stitched and before repair, so no spare flop joins a chain.

.. list-table::
   :header-rows: 1

   * - Cells of a cluster
     - Count
   * - NAND2x1, NOR2x1, INVx2
     - 2 each
   * - BUFx2, AOI22x1, OAI22x1, XOR2x1, AO22x1, SDFHx1
     - 1 each
   * - TIELOx1, which ties every input of the cluster
     - 1

The kit has no two-input multiplexer, so the AO22 with a spare inverter on
its select serves as one. Outputs are left open. The scan flop's data, scan
input and scan enable are tied low and its clock is the net of most flops
within 12 um, so it is timed as every other sink and shifts nothing.

Power plan
----------

VDD and VSS use M1 and M2 follow-pins, M5 and M6 straps over the core and
macros, M7 straps between signal tracks, and wide M8 and M9 straps that carry
no signals. The lane's supply pins are its M9 straps. The bump array above the
lane has one VDD and one VSS bump every 50 um in each direction, each a 16 um
pad, and the drop is analyzed with each rail fed only across its pads'
footprints. The specification's limit is 3% per rail (21 mV at 0.7 V).

At T = 2 the macros take 16 x 1.1 + 6 x 1.6 + 4 x 0.6 = 29.6 mW. The logic
is estimated at 100 mW until the first power run, about 2.7 W/mm2 over the
core of the first floorplan. The stock grid cannot meet the limit at the
plan's density, so the grid is
near-solid on M8 and M9 and densest on M5 and M6 over the macro rows, and it
is sized by an IR run on the placed design before routing.

Test
----

Every flop except the synchronizers is replaced by a scan flop after
the floorplan and stitched after global placement, in 16 chains of equal
length within 5%. Flops are grouped by the regional gate, or the clock, that
will clock them, and stitched group after group and by location within each
group, so that a chain crosses between regions only where the chain lengths
require it (seven crossings in all). The host_clk and hclk flops join
rx_clk chains through a lock-up latch at each change of tree, and falling-edge flops stand
at the head of their chain. ASAP7's scan flop has only an inverted output, so
chains invert.

Six-tap lane (release 3.0)
--------------------------

The six-tap lane is a derivative of the same function at T = 6, the tap count of the original plan,
for the longer links of the 20 to 40 km range. It holds 42 memories, runs rx_clk at 680 ps only,
and keeps the ports, registers (``CONFIG`` reads 6), throughput, modes and bench of the lane. Its
function is the reference model's at ``taps = 6``.

At T = 6 the lane is about 168,000 synthesized cells, above the size at which one whole sign-off
run of a level fits the machine, so it is built in two levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Contents
     - Memories
   * - Tone lane, hardened once and placed four times
     - ``rx_tone_lane``
     - one tone lane's equalizer (``rx_pteq``) and slicer (``rx_slicer``)
     - six 32x46 coefficient memories, 32x46 tone state and error power, 64x21 bit and gain table
   * - Top
     - ``rx_lane``
     - clocking, input, transform, packer, FEC side, AHB slave, registers, four tone lanes
     - symbol buffer, four reorder memories and the FIFO, all 64x64

That is 6 + 4 x 9 = 42 memories. The four copies ``g_lane[0..3].u_tone`` take no parameter, so they
are one block. ``LANE`` inside them only labels assertion messages, and every copy reports lane 0.

Tone lane ports
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Meaning
   * - ``clk_equalizer``, ``clk_slicer``
     - in
     - the equalizer's and the slicer's region clocks, from the top's regional gates
   * - ``rst``
     - in
     - synchronous lane reset (rx_rst)
   * - ``tone_valid``, ``tone_index[4:0]``, ``tone_tag[1:0]``, ``tone_page``, ``tone_freeze``, ``tone_x[31:0]``
     - in
     - the transform's tone stream, registered at the boundary
   * - ``tail_queue[179:0]``
     - in
     - the input unit's four tagged tail entries, registered at the boundary
   * - ``mu_w[3:0]``, ``mu_b[3:0]``, ``freeze``, ``lane_enable``
     - in
     - settings from the register unit
   * - ``host_write``, ``host_tap[2:0]``, ``host_sel[1:0]``, ``host_index[5:0]``, ``host_wdata[45:0]``
     - in
     - host command, held with its request
   * - ``host_pteq_req``, ``host_slicer_req``
     - in
     - host requests, one to each unit
   * - ``host_pteq_ack``, ``host_pteq_rdata[45:0]``, ``host_slicer_ack``, ``host_slicer_rdata[45:0]``
     - out
     - one-cycle acknowledges and read data, from registers
   * - ``bits_valid``, ``bits_count[2:0]``, ``bits_data[5:0]``
     - out
     - decisions to the packer, from registers
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - four scan chains, stitched by the flow

The boundary registers on the tone stream and the tail queue delay the equalizer and the slicer by
one cycle each. The bench passes at six taps with them, so the region spans stay within the bounds
of 180 and 190 cycles (see Latency bounds), and the adaptation loop, which lies inside the block,
keeps its bound of 34 cycles. The host handshake passes the boundary without a register. The units
start an access on ``host_req & ~op_busy & ~host_ack``, and the register unit drops the request at
the edge after the one-cycle acknowledge, so a register on either signal would start each access
twice and return every later answer one access late. The wrapper asserts that every acknowledge
answers an open request that has had none.

Port budgets
~~~~~~~~~~~~

Each boundary path is a register-to-register path of rx_clk that the two levels share. The block's
constraints give the top this share of the 680 ps cycle, counted from the mean clock arrival of the
block's registers, and the block keeps the rest less the uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Top's share
     - Earliest arrival
   * - tone stream and tail queue
     - 400 ps
     - 40 ps
   * - settings, host command and requests, ``rst``
     - 340 ps
     - 40 ps
   * - outputs
     - 280 ps (400 ps of output delay)
     - 0 ps

In shift every port is timed against scan_clk with 40% of its period each way, and the inputs
arrive 40 ps after the edge at the earliest, as in func.

Clocks and the pin window
~~~~~~~~~~~~~~~~~~~~~~~~~

Both block clock ports carry rx_clk in func and scan_clk in shift, gated at the top by the lane's
regional gates for the equalizer and the slicer, so the clocking unit is that of 2.x. Each port
starts its own tree inside the block, and paths run both ways between the trees (``z``, ``ahead``
and the error, and scan hops). The top holds the two ports of every copy within 8 ps of each other
at SS and FF. The block's constraints carry that window as a source latency of 0 to 8 ps on the
clock, because sign-off takes a source latency on a clock only, not on a port. Every path of the
block is then timed against any offset of its two ports within the window, paths inside one tree
too, which costs them 8 ps of setup and of hold.

The top drives each gate's four ports from one root buffer beside the gate over wide wires on M6
and M7. The equalizer gate stands beside the slicer gate, and the two roots stand half the distance
between a lane's two ports apart, so the two nets have one shape and a lane's ports see the same
wires. The block's timing views leave the window out, since the top times the ports by their own
arrivals.

Insertion at most 380 ps and skew at most 60 ps at SS are held over every rx_clk register and
memory clock pin of both levels. The 60 ps of skew are shared by the block's own spread (about 15
ps), the window (8 ps) and the top's spread between and within its regions.

.. list-table::
   :header-rows: 1

   * - Insertion at SS, planned
     - ps
   * - clock mux, trunk root and leg buffers
     - 80
   * - regional gate
     - 50
   * - root buffer and wires to the four block ports
     - 60
   * - block tree
     - 150
   * - total, with the top's own regions padded to the same latency
     - 340

Outline
~~~~~~~

The block's outline is sized at 62% of its own cells after scan replacement and memories, and the
top's die is 1.6:1, sized at 62% of all levels' cells after scan replacement and all 42 memories
over the top core. Sign-off counts each block at its outline, so its utilization figure of the top
reads about 88%. The project's floorplan check holds the 62% figure defined here and prints both.

The RTL was frozen for the six-tap lane as of commit ea260d4, and the outlines that this rule gave
were fixed then: a block core of 120.960 x 75.600 um (280 rows of 2,240 sites, 62.21%) and a top
core of 303.264 x 189.540 um (702 rows of 5,616 sites, 62.04%). Each level's sign-off
configuration holds its core area as a goal.

The four tone lanes stand in a 2 x 2 group in the south-east corner of the top, all R0, with their
tone inputs on the west edge and their host, settings and decision ports on the north edge. The
transform fills the west column, with the reorder memories in two back-to-back pairs at its east
edge, 10 um from the lanes, and the input unit, symbol buffer and FIFO at its north end under the
ADC pins. The packer, FEC side, AHB slave and registers take the strip north of the lanes. The top's
buses to the east lanes and to the south row cross the lanes on M6 and M7, which the block leaves to
the top but for the via stacks of its grid.

Power and drop
~~~~~~~~~~~~~~

The drop limit of 3% a rail is shared, because the drops of the two levels add: at most 1.2% inside
the block, fed at its supply pins, and at most 1.8% at the top from the bumps. The block's supply
pins are M8 straps, and the top's M9 straps cross them with vias where the nets agree. The block's
grid has M1 and M2 rails, M5 straps every 1.35 um and M8 straps; it has no straps on M6 and M7 and
joins M5 to M8 through stacks of four cut rows, which close about a fifth of the top's M6 tracks
over the block.
