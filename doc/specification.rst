DMT transmitter specification
=============================

``dmt_tx`` is the upstream transmitter of a single-line VDSL2 CPE modem
(profile 17a) on IHP SG13G2. It sits between the framer and the AFE interface.
It takes framed bits from the framer, codes them with the 16-state
four-dimensional trellis code, maps them onto up to 2,048 tones, runs an
8,192-point real IFFT, adds a 640-sample cyclic extension with a raised-cosine
overlap, and sends one 16-bit sample every third cycle. The core clock is
105.984 MHz (9.435 ns), three times the 35.328 MS/s DAC rate, so one
8,832-sample symbol leaves every 26,496 cycles, 4,000 symbols a second.

The ports and registers are specified in the DMT transmitter interface note.
This document gives the function, the arithmetic, the units and their
interfaces, the floorplan, clocks, power and test, and derives the main sizes
and margins. The reference model (``model/``) implements the arithmetic below
bit for bit.

The design is one flat level, ``dmt_tx``. At about 58,000 placed instances it
is still small enough for a flat flow, and every unit reaches every buffer bank through the
rotation muxes, so no unit is self-contained enough to harden on its own.

Units
-----

=============================  ==================  ===================================================
Instance                       Module              Function
=============================  ==================  ===================================================
``u_seq``                      dmt_seq             symbol timer, buffer rotation, phase starts, clock-gate
                                                   enables, strobe check
``u_regs``                     dmt_regs            register port front end on reg_clk, request and
                                                   acknowledge crossing, registers, bit swap, table access
``u_trellis``                  dmt_trellis         framer port, word grants, tone-table walk (one pair a
                                                   cycle), 64-bit gearbox, trellis code, termination
``u_mapper``                   dmt_mapper          buffer clear, QAM mapping, gain, sync pattern, two
                                                   buffer writes a cycle
``u_fft``                      dmt_fft             split stage, 12 radix-2 stages, two butterflies a
                                                   cycle, twiddle generation, twiddle table access
``u_ext``                      dmt_ext             bit-reversed drain, cyclic extension, window and
                                                   overlap, suffix store, sample port, window table access
``u_bank_<b>_<l>``             dmt_bank_port       role muxes and interface slice of buffer b, lane l
``u_tone_0``, ``u_tone_1``     dmt_tone_port       interface slices of the two tone tables
``u_twiddle``                  dmt_twiddle_port    interface slice of the twiddle table
``u_window``                   dmt_window_port     interface slice of the window table
``u_cg_*``                     dmt_clock_gate      clock gates (sg13g2_slgcp_1)
``u_rst_*``                    dmt_reset_sync      reset synchronizers
=============================  ==================  ===================================================

SRAMs sit inside the slice modules behind wrappers (``dmt_sram_2p_1024x32``,
``dmt_sram_1p_1024x64``, ``dmt_sram_1p_1024x32``, ``dmt_sram_1p_256x32``),
always as instance ``u_ram``. The macro inside a wrapper is ``u_macro``.

==========================  ================================  =====  ===========================================
Instance                    Macro                             Count  Contents
==========================  ================================  =====  ===========================================
``u_bank_<b>_<l>.u_ram``    RM_IHPSG13_2P_1024x32_c2_bm_bist  12     symbol buffers 0 to 2, lanes 0 to 3
``u_tone_0.u_ram``, ``_1``  RM_IHPSG13_1P_1024x64_c2_bm_bist  2      tone tables, active and shadow
``u_twiddle.u_ram``         RM_IHPSG13_1P_1024x32_c2_bm_bist  1      cos and sin of 2πk/8192, k = 1 to 1,024
``u_window.u_ram``          RM_IHPSG13_1P_256x32_c2_bm_bist   1      window coefficient and stored suffix sample
==========================  ================================  =====  ===========================================

The bit-mask and BIST inputs are tied off, except the window RAM's mask, which
lets a coefficient be written without touching the stored suffix. ``A_DLY``
and ``B_DLY`` are tied high.

Symbol timing and rotation
--------------------------

The sequencer counts 26,496 cycles a period (cycle 0 to 26,495). The cycle-0
edge is the symbol boundary. At each boundary the three buffers rotate: the
buffer that was filled is transformed, the transformed one is drained and the
drained one is filled. With rotation count r (0 to 2, advanced at each
boundary) buffer r fills, buffer (r + 2) mod 3 is transformed and buffer
(r + 1) mod 3 drains.

=========  ===================  ===================================================
Phase      Unit                 Cycles of the period
=========  ===================  ===================================================
fill       trellis and mapper   clear 512 (eight write ports), then one pair a cycle
                                as bits arrive; framer words until cycle 25,344
transform  IFFT                 about 14,600 with two multipliers
drain      extension            8,832 samples, one every third cycle, the whole period
=========  ===================  ===================================================

Each buffer carries a flag that it holds a symbol. The flag is set when the
fill of the buffer ends, cleared when the buffer is given the fill role, and
cleared by reset and on disable. Transform, drain, suffix store, sticky bits
and buffer clock gates act only on flagged buffers, so power-on SRAM contents
never reach a sample or a status bit.

The fill deadline is cycle 25,344. Words are accepted until then. From there
missing bits are zero and the walk runs at one pair a cycle, so the last of
1,024 pairs is mapped by cycle 26,368 plus the mapper pipeline, ahead of the
boundary. The transform of a symbol starts at the boundary after its fill and
its drain at the next one. The first sample leaves a fixed delay of at most 32
cycles after the drain boundary, so the latency from the first framer word to
the first sample is at most 2 x 26,496 + 32 = 53,024 cycles.

Enable waits for a strobe event (interface note, Symbol strobe). Disable takes
effect at a boundary: every flag is cleared, and the extension sends the
windowed suffix of the symbol it was draining as a last tail of β samples.

Trellis unit
------------

The trellis unit walks the active tone table from pair 0 to P - 1, one pair a
cycle, and takes each pair's bits from a 64-bit gearbox that is refilled with
32 bits whenever a framer word is present. The trellis state and the gearbox
bit pointer form the one single-cycle loop of the design. The trellis code is
the 16-state four-dimensional Wei code of ITU-T G.993.2 (VDSL2), clause 10.3
(constellation encoder), with the bit extraction, bit conversion and
termination written out below as this design applies them.

A pair has tones x and y with bit counts bx and by. Its class is:

* coded, when bx >= 2 and by >= 2;
* one-bit, when bx = by = 1;
* empty, otherwise. An empty pair takes no bits and writes no tone in a data
  symbol.

For a coded pair, z = bx + by - 1 bits u1 to uz are taken from the stream,
u1 first. With trellis state (S3, S2, S1, S0), u0 = S0, and

* v0 = u3, v1 = u1 ⊕ u3, w0 = u2 ⊕ u3, w1 = u0 ⊕ u1 ⊕ u2 ⊕ u3;
* v_i = u_(i+2) for i = 2 to bx - 1, and w_i = u_(bx+i) for i = 2 to by - 1;
* the next state is S0' = S0 ⊕ S1 ⊕ u2, S1' = S2 ⊕ u1 ⊕ u2, S2' = S3 ⊕ u2,
  S3' = S0.

Tone x gets the bx-bit value v = (v_(bx-1) ... v0) and tone y the by-bit value
w. The state is 0 at the start of each symbol. The two pairs P - 2 and P - 1
terminate the code: where such a pair is coded, u1 and u2 are not taken from
the stream but set from the state, to u1 = S1 ⊕ S2, u2 = S0 ⊕ S1 at pair P - 2
and u1 = S2 ⊕ S3, u2 = S3 at pair P - 1, and only z - 2 bits (u3 to uz) are
taken. When both are coded, the state after pair P - 1 is 0.

A one-bit pair takes two bits d0, d1 and gives tone x the value d0 and tone y
the value d1, uncoded. The state is unchanged. Tone ordering puts such pairs
first, ahead of the coded pairs.

The bit total of a data symbol is L = Σ(bx + by - 1) over coded pairs, less 2
for each coded pair among the last two, plus 2 for each one-bit pair. The
host writes W = ceil(L / 32) with the table. If 32W < L the bits past the W
words are zero.

For a sync symbol the walk reads the same table for the tone indices and gains
but takes no bits.

Mapper
------

The mapper clears the fill buffer in 512 cycles (all 4,096 bins to zero, eight
write ports), then maps each pair as the trellis delivers it and writes its
two bins in the same cycle. Bins of different banks use port A of each bank;
two bins of one bank use ports A and B of that bank. A tone with index 0 is
never written, so bin 0 stays zero. A pair whose two tones share an index
writes only tone y.

Constellation. A b-bit value v gives the odd-integer point (x, y):

* b = 1: v = 0 gives (1, 1), v = 1 gives (-1, -1).
* b even: X is the two's-complement number (v_(b-1) v_(b-3) ... v1) and Y is
  (v_(b-2) ... v0), each b/2 bits; x = 2X + 1 and y = 2Y + 1.
* b odd, b >= 3: X is (v_(b-1) v_(b-3) ... v0), (b + 1)/2 bits, and Y is
  (v_(b-2) ... v1), (b - 1)/2 bits; x = 2X + 1, y = 2Y + 1. With
  s = 2^((b-1)/2), a point with abs(x) > 3s/2 is moved to x' = y - s (y > 0) or
  y + s (y < 0), and y' = x - s/2 (x > 0) or x + s/2 (x < 0). This gives the
  cross constellations for b >= 5 (largest coordinate 191 at b = 15) and an
  8-point rectangle at b = 3.

Gain. With g the tone's 12-bit gain and e = ceil(b/2), the bin is
(I, Q) = (x·g·2^(3-e), y·g·2^(3-e)). For e > 3 this is an arithmetic right
shift by e - 3 after adding 2^(e-4) (round half up). No bin exceeds 16 bits
for any b and g (largest 32,504 at b = 14).

Sync symbol. Every tone slot of pairs 0 to P - 1 with a nonzero index gets a
4-QAM point, whatever its bit count. Slot t (t = 2p for tone x of pair p,
2p + 1 for tone y) takes bits d_(2t+1) and d_(2t+2) of the sequence
d_1 = ... = d_11 = 1, d_n = d_(n-9) ⊕ d_(n-11), restarted for each sync
symbol, and its point is (1 - 2d_(2t+1), 1 - 2d_(2t+2)) with e = 1, so each
component is ±4g. When the sync flag is set every sync point is negated.

A bin is written as the 32-bit word {I[15:0], Q[15:0]} (I in bits 31 to 16) at
bin address k, the tone index.

Buffer banks
------------

A buffer is four banks (lanes), each a two-port 1024x32 SRAM. Bin address a
(12 bits) lives in bank bank(a) at word a[11:2], where bank(a) is the XOR of
two-bit codes over the set bits of a, with the codes 1, 2, 1, 3, 2, 1, 3, 2, 1,
3, 2, 3 for bits 0 to 11 (function ``bank_of`` in ``dmt_pkg``). Neighbouring
bits have different nonzero codes, so the four addresses of a radix-2 cycle
below fall in four banks. Bins k and 4,096 - k also fall in different banks
for every k from 1 to 2,047, which the model checks over all 13 passes.

IFFT
----

The transform is a memory-based 4,096-point complex inverse FFT, preceded by a
split stage that turns 4,096 tone bins into the input of an 8,192-point real
transform. All values are 16-bit two's complement. Word n of the output holds
samples 2n (I) and 2n + 1 (Q).

Twiddles. Angle m (0 to 8,191, in units of 2π/8192) gives w = e^(+j2πm/8192)
from the table T[k] = (cos_k, sin_k), k = 1 to 1,024, stored at address k - 1
(interface note, TWIDDLE). With q = m[12:11] and r = m[10:0]:

* r = 0: w is exactly j^q, and the product is formed by exchange and negation
  without the multiplier (bypass), since 1.0 has no 16-bit code;
* 1 <= r <= 1,024: (c, s) = T[r];
* r > 1,024: (c, s) = (sin, cos) of T[2,048 - r];
* then (c, s) is turned by j^q: q = 1 gives (-s, c), q = 2 gives (-c, -s),
  q = 3 gives (s, -c).

Every table value lies in 0 to 32,767, so the turned values never overflow.

Products. For a 17-bit complex v and a twiddle (c, s),
v·w = ((v_re·c - v_im·s + 2^14) >> 15, (v_re·s + v_im·c + 2^14) >> 15), with
arithmetic shifts. In bypass, v·j^q is exact.

Scaling. Each pass has one bit of SCALE (bit 0 the split stage, bits 1 to 12
the radix-2 stages 0 to 11). A result x is shifted to (x + 1) >> 1 when the
bit is set and kept as x when it is clear, then saturated to 16 bits. A
saturation sets the sticky SATURATION bit.

Split stage. Bins B[0..4,095] are read from the buffer. For k = 1 to 2,047,
with A = B[k], C = B[4,096 - k] and w for m = k:

* S = A + conj(C), D = A - conj(C) (17 bits each), T = D·w;
* Z[k] = (S_re - T_im, S_im + T_re) and Z[4,096 - k] = (S_re + T_im, T_re - S_im),
  each scaled and saturated.

Cycle 0 of the split stage reads B[0] and B[2,048] and writes
Z[0] = (A_re - A_im, A_re + A_im) for A = B[0] (the formula with C = 0 and
w = 1) and Z[2,048] = (2 B_re, -2 B_im) for B = B[2,048] (the formula with
A = C and w = j), each scaled and saturated. The split stage takes 2,048
cycles, one split butterfly a cycle: two reads and two writes in two
different banks.

Radix-2 stages. Stage s (0 to 11) has span h = 2,048 >> s and pairs addresses
(i, i + h) with bit log2(h) of i clear. With t = i mod h and m = t·2^(s+1):

* u = a + b, v = a - b (17 bits);
* a' = u and b' = v·w, each scaled and saturated, written back to i and i + h.

Each cycle does two butterflies. For s <= 10, with q = h/2 and p = log2(q),
cycle c (0 to 1,023) takes i1 = c with two zero bits inserted at bit p, and
runs butterflies (i1, i1 + h) and (i1 + q, i1 + q + h). Their twiddles differ by
a quarter turn, so the second is the first times j, and one table read serves
both. Stage 11 runs (4c, 4c + 1) and (4c + 2, 4c + 3), both in bypass. The four
addresses of a cycle differ in two neighbouring bits and so fall in four banks:
each bank sees one read on port A and one write on port B. Stages are
separated by a drain of the pipeline, because a stage reads what the stage
before it wrote.

After stage 11, address a holds z[bitrev12(a)], where
z[n] = x[2n] + j·x[2n + 1]. The transform takes 2,048 + 12 x 1,024 cycles plus
13 pipeline drains, about 14,600 cycles.

Up to rounding, x[i] = Σ_k X[k]·e^(+j2πki/8192) / 2^shifts over the
Hermitian extension of the bins (X[8,192 - k] = conj(X[k])), with the bins
times (1 + j) at k = 0.

``FFT_MULTIPLIERS`` is 2: two butterflies a cycle with one complex multiplier
each, each built from three real products. A radix-4 engine with three
multipliers (10,500 cycles, base-4 output order) is accepted by the
requirements but is not built, because the first synthesis already placed
well above the first estimate of 30,000 instances (run record "Trial synthesis
and the multiplier count"). The transform takes 14,454 cycles.

On a full-load random symbol (1,024 pairs of 2 to 15 bits, SCALE 0x1555,
β = 128) the fixed-point chain gives 66.2 dB SQNR against a floating-point
transform of the same bins, as the model's check measures.

Extension
---------

The extension unit drains the transformed buffer in bit-reversed order. With
x[i] the 8,192 samples of the symbol and β the window length, the symbol's
8,832 output samples o[j] are:

* e[j] = x[(j + 7,552) mod 8,192], so samples 0 to 639 are the cyclic prefix;
* for j >= β, o[j] = e[j];
* for j < β, o[j] = sat16((c[j]·e[j] + c[β - 1 - j]·p[j] + 2^14) >> 15), where c
  is the window table and p[j] the stored suffix of the previous symbol, or 0
  for the first symbol after an enable.

While samples 640 to 894 leave (x[0] to x[254]), they are stored as the suffix
p[0..254] for the next symbol, whatever β is, so a change of β at a boundary
never meets a stale suffix. After a disable, the tail is
t[j] = sat16((c[β - 1 - j]·p[j] + 2^14) >> 15) for j = 0 to β - 1. A
saturation sets the sticky SATURATION bit.

The window RAM is single-port, and a sample leaves every third cycle, so each
sample has three RAM slots: the coefficient and suffix read for j, the
mirrored coefficient read for β - 1 - j, and the suffix write or a register
port access.

Register port and crossing
--------------------------

The front end on ``reg_clk`` registers the port's inputs, loads the address,
write flag and write data into hold registers when a transfer starts, and
passes the request through a two-flop synchronizer to the core. The core
performs the access, loads the read data into a hold register and returns
the acknowledge through a two-flop synchronizer. The holds have no reset and
are stable while the other side samples them, so the crossing paths get
``set_max_delay`` of one ``clk`` period with ``set_false_path -hold``.

Five two-flop reset synchronizers release their resets at a clock edge of
their own domain. ``u_rst_core`` (``rst_n`` on ``clk``), ``u_rst_front``
(``reg_rst_n`` on ``reg_clk``) and ``u_rst_core_in_front`` (``rst_n`` on
``reg_clk``) assert asynchronously. The front end's acknowledge flip-flop is
reset by either of its domain's resets, so ``reg_ack`` falls as soon as either
side enters reset. The core reset's level in the front end also stops it from
starting or completing an access, and makes it drop its request. The front
end counts a request as acknowledged only once ``reg_ack`` has been high at a
``reg_clk`` edge. Such a request then waits for ``reg_req`` to fall, so a core
reset never repeats it. A request whose acknowledge a core reset cut before
that edge is served again once the core is out of reset.

``u_rst_front_in_core`` (``reg_rst_n`` on ``clk``) asserts at a clock edge.
The core reads it only as a synchronous level: it ignores the request and
drops its acknowledge while the front end is in reset. Logic that drives SRAM
inputs, clock-gate enables and register write strobes takes the core reset
through ``u_rst_slice``, which also asserts at a clock edge, so a write cycle
that has started completes, and no SRAM input changes inside the macro's hold
window. Each reset must be held for three ``reg_clk`` cycles (60 ns), which
covers the two synchronizer stages of both domains and the completion of a
started write.

Unit interfaces
---------------

All unit signals are on ``clk`` (the units in gated domains on their gated
copy of it). Every signal between units leaves a flip-flop. A request that a
unit presents to a slice in cycle c is registered by the slice at the end of c,
reaches the SRAM at the end of c + 1, and the read data, registered in the
slice at the end of c + 2, is presented to the unit during cycle c + 3 (read
latency 3). Lane buses carry lane l in bits [W·l + W - 1 : W·l].

Host access ports (``u_regs`` to ``u_fft`` for the twiddle table, to ``u_ext``
for the window table) use a request level and an acknowledge pulse. A request
is accepted when it is high and the server is idle. The server raises the
acknowledge for one cycle when the access completes, with the read data valid
in that cycle, and does not accept again in that cycle. The requester lowers
the request at the edge that samples the acknowledge.

The sequencer holds a clock gate enabled while its request level
(``tone_request``, ``twiddle_request``, ``window_request``) is high, so a
requester may present its access once the gate is on (``gate_front_on`` for
the tone tables).

The port lists are those of ``rtl/dmt_tx.sv``. The table gives the meaning and
timing of each internal signal.

==========================  ==========  ===============================================================
Signal                      From, to    Meaning
==========================  ==========  ===============================================================
tx_enable                   regs, seq   CTRL.ENABLE as accepted (level)
running, waiting            seq, regs   live status
boundary                    seq         one-cycle pulse in cycle 0 of every period while running
buffer_role[2b+1:2b]        seq, banks  role of buffer b: 0 idle, 1 fill, 2 transform, 3 drain
fill_buffer etc.            seq         index of the buffer in each role
fill_go                     seq         pulse in cycle 0: start of fill (clear, grants, walk)
fill_open                   seq         high from cycle 0 to cycle 25,344: framer words accepted
fill_done                   mapper      pulse when the last bin of the fill has been written
transform_go                seq         pulse in cycle 0 when the transform buffer is flagged
transform_busy              fft         high from transform_go until the last write
drain_go                    seq         pulse in cycle 0 when the drain buffer is flagged
drain_stop                  seq         pulse at the boundary that disables: send the tail
extension_busy              ext         high while a symbol or tail is being sent
strobe_error                seq         pulse: STROBE event
underrun, framing_error     trellis     pulses: UNDERRUN, FRAMING events
fft_saturation              fft         pulse: SATURATION event
extension_saturation        ext         pulse: SATURATION event
sync_flag_seen              trellis     pulse: a sync word with its flag set has been taken
active_table                regs        index of the active tone table
active_pairs, active_words  regs        P and W of the active table
scale, window_length        regs        SCALE and WINDOW registers
mapper_ready                mapper      high once the clear of the current fill is complete
pair_*                      trellis     one pair a cycle while pair_valid: sync symbol, sync flag, last
                                        pair, and for each tone index, bits, gain and value
walk_en, walk_addr          trellis     read of the active tone table (read latency 3, rdata of the
                                        active slice)
tone_host_*                 regs        access to the shadow tone table (the slice that is not active
                                        serves it), read data in cycle c + 3
map_a_*, map_b_*            mapper      bank writes, lane buses
fft_a_*                     fft         bank reads on port A, lane buses
fft_b_*                     fft         bank writes on port B, lane buses
ext_a_*                     ext         bank reads on port A, lane buses
bank_rdata                  banks       port A read data of buffer b lane l at [32(4b+l)+31 : 32(4b+l)]
gate_*_on                   seq         clock-gate enables, set by reset and while slice_rst_n is low
==========================  ==========  ===============================================================

Floorplan
---------

The core is about 3,545 by 2,365 um (1.5:1). The 16 macros take about 3.9 mm2
and the cells about 0.55 mm2 after synthesis, so the design is macro bound
and the logic bands are sparse. All macros stay in N or FS orientation,
because their supply pins run on Metal4 and the grid crosses them with Metal5.
All their signal pins are on the bottom edge.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Row (north to south)
     - Macros, west to east
     - Orientation, pins facing
   * - 1, at the north edge less a 60 um pin band
     - buffer 0 lanes 0 and 1, gap (343 um as placed), twiddle, buffer 0 lanes
       2 and 3
     - N, south into band U
   * - band U (442 um as placed)
     - IFFT at the centre, register port under the gap
     -
   * - 2
     - buffer 1 lanes 0 and 1, spine (780 um as placed), buffer 1 lanes 2 and 3
     - FS, north into band U
   * - 3, 10 um below row 2
     - tone tables 0 and 1, spine, window RAM
     - N, south into band L
   * - band L (370 um as placed)
     - trellis and mapper at the west, extension at the east
     -
   * - 4, at the south edge
     - buffer 2 lanes 0 to 3
     - FS, north into band L

The lanes sit flush with the core's east and west edges, so the gap in row 1
and the spine are wider than the 200 um and 300 um first planned, and the
centre of row 4 stays empty.

Rows 2 and 3 face each other with their top edges, where the Metal4 supply
pins of both run to the edge, so they keep a 10 um gap under a placement
blockage. The north pins come down through the gap in row 1. The west pins
sit at band L's height next to the trellis, the east pins at band L's height
next to the extension. Every macro has an interface slice along its pin edge.
Paths that cross a strip run flop to flop, so a long route costs latency and
never the SRAM's read window.

Stepping D floorplan
~~~~~~~~~~~~~~~~~~~~

Stepping D is the same netlist, macros and port sides on a die of at most
7.0 mm2. Its outline targets are its own: a rectangle between 1.4:1 and
1.6:1 and about 65% starting utilization, in place of stepping A's 1.5:1 and
53%. The macros take 3.89 mm2 and the synthesized cells 0.59 mm2, so at 65%
the core is 6.87 mm2. We keep the two logic bands, the gate and the spine,
because every unit stays next to the macros it talks to, and shrink the
channels to what their traffic and cells need.

The width is set by row 1. Four lanes, the twiddle table and three 20 um
gaps take 3,218.6 um before the gate opens. At 1.5:1 a 7.0 mm2 die has a
core about 3,220 um wide, which leaves no gate, so D is drawn at 1.6:1
(``CORE_ASPECT_RATIO`` 0.625). Moving the twiddle table out of row 1 would
take it away from the IFFT, which reads it every butterfly. The pin band
shrinks from 60 to 20 um, because every north pin sits over the gate and
the band over the macros carries nothing.

Rows 3 and 4 trade places (``ROW_3`` buffer_2). The two tone tables are
1,589 um wide with their gap and lanes 0 and 1 only 1,391 um, so at D's
width the tables under row 2 would leave the spine open for only 326 um,
against 571 um in A. Buffer 2 therefore stands in row 3 under buffer 1, with
the same lanes and N orientation (pins facing south into band L), and the
spine runs straight through rows 2 and 3. The tone and window tables stand
on the south edge in FS orientation, pins facing north into band L, so band
L is faced by the same macros as in A. Between tone 1 and the window table
the south edge stays free (x 1,609 to 2,899 um), and the spine opens onto
band L and that span together.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Steppings A to C
     - Stepping D
   * - Die
     - 3,581.8 x 2,396.5 um = 8.58 mm2, 1.495:1
     - 3,336.5 x 2,094.1 um = 6.99 mm2, 1.593:1
   * - Core, utilization at the floorplan
     - 3,561.6 x 2,373.8 um, 53.0%
     - 3,316.3 x 2,071.4 um, 65.2%
   * - Row 1, row 2
     - buffer 0 and twiddle (N), buffer 1 (FS)
     - the same
   * - Row 3, row 4
     - tone and window tables (N), buffer 2 (FS)
     - buffer 2 (N), tone and window tables (FS)
   * - Gate in row 1
     - 343.0 um
     - 97.7 um
   * - Band U, band L
     - 441.6 um, 369.7 um
     - 298.8 um, 249.4 um
   * - Spine, open through rows 2 and 3
     - 779.6 um, 571 um (tone 1 reaches into it)
     - 534.4 um, 534.4 um
   * - Placeable rows less blockages
     - 4.07 mm2
     - about 2.6 mm2

Channel demand comes from the unit ports. Each lane bus reaches the same
lane of all three buffers: 86 bits of mapper writes (two ports of enable,
10-bit address and 32-bit data), 11 bits of extension reads and 54 bits of
IFFT reads and writes, and each bank returns 32 bits of read data. With the
mapper and extension in band L and the IFFT in band U, the spine carries the
mapper and extension buses to buffers 0 and 1 (388 bits) and their read data
(256), the IFFT buses to buffer 2 (216) and its read data (128), and the
register port's tone and window accesses (about 264), about 1,250 bits in
all. Constant and merged bits drop out in synthesis: in stepping A's
placement 1,103 nets cross between rows 2 and 3, and in D's 1,056
(``scripts/channel_demand.tcl`` and ``scripts/channel_demand.py``). The
global router keeps 35% of Metal2, 85% of Metal4 and Metal5, and in D 65% of
Metal3 (50% in A), at 0.48 um across and 0.42 um up. In the spine, 14
TopMetal1 straps drop via stacks to every rail and take about six tracks
each on Metal2 and Metal4.

.. list-table::
   :header-rows: 1
   :widths: 18 16 22 22 22

   * - Channel
     - Width
     - Demand in D's placement
     - Tracks in D
     - Use
   * - Gate
     - 97.7 um
     - 104 north port nets, two clocks
     - 230 on Metal2 and Metal4
     - 46%
   * - Spine
     - 534.4 um
     - 1,056 nets (about 1,250 bits)
     - 1,235 on Metal2 and Metal4
     - 86% (101% on bits)
   * - Band U, centre
     - 298.8 um
     - 509 nets
     - 462 Metal3 + 605 Metal5 = 1,067
     - 48%
   * - Band L, centre
     - 249.4 um
     - 323 nets
     - 386 Metal3 + 505 Metal5 = 891
     - 36%

Metal5 also runs over every macro row between the SRAM grid's straps, so
the bands' horizontal figures are lower bounds, while the spine has nothing
beside it. The spine is therefore the channel to watch, and a floorplan is
accepted only when global routing after placement shows no overflow.
Cells take about 0.98 mm2 at the end of the flow (stepping A's final
database), 38% of D's placeable rows against 24% in A, and the slices along
the pin edges stay as deep as in A.

The IFFT's two butterflies need about 0.15 mm2 of cells between their
registers, a quarter of the spine. At A's placement target of 0.45 the
spine fills to the target and each butterfly's datapath is split between
the spine and band U, up to 800 um apart, so we place D at a target of
0.50. D's global routes put timing-critical nets on the layers of least
resistance, because Metal2 and Metal3 have three to four times the
resistance of Metal4 and Metal5. After timing repair on the global routes
only the changed nets are routed again, because a full route there undid
the repair. Every net between the spine and band U east or west of it
turns at one of the two corners where the spine opens into band U, over the
pin edges of row 2, so no cell is placed within 60 um of either corner, on
the spine's side or on band U's. The congestion that the route of the
changed nets still keeps at those corners, and the antenna repair, are left
to the detailed router.

The north pins come down the gate into band U, where the register port's
front end sits. 106 Metal2 pins in 97.7 um take every other track, with
none spare. The framer and sample pins stay on the west and east edges at
band L's height, 6.9 um and 14.7 um apart. The clock pin sits in the gate
about 190 um west of the centre line, and the trunk runs down the spine as
in A. The farthest SRAM clock pins are about 3.1 mm of route away, against
3.8 mm in A. With A's stages and about 0.2 ns less trunk, the estimate to
the latest sink is 2.55 ns at slow, inside the 3.0 ns target. The grid
keeps its pattern and pitch on the new outline and reaches every macro (13
to 16 Metal5 straps per net over each table and bank, five over the window
table). Sign-off feeds it at the crossings of the TopMetal1 straps with the
assumed chip TopMetal2 straps, 200 um apart per net from 50 um above the
south edge, as in A: 484 feed points for VDD and 440 for VSS.

Clocks and gating
-----------------

=========  ======================================  ===========================================
Clock      Period                                  Domain
=========  ======================================  ===========================================
clk        9.435 ns (func), 40 ns (shift)          datapath, sequencer, core side of the
                                                   register port
reg_clk    20 ns (func), 40 ns (shift), async      register port front end
=========  ======================================  ===========================================

The clock enters at the north edge centre. The plan put the gates at the die
centre, but the buffer and extension branches span the whole width of the die
below their gates, so each gate is placed at the centroid of its largest
group of sinks instead, and the tree is built as described under "Clock tree
as built".

=============  ===================================================  ===========================================
Gate           Sinks                                                On when
=============  ===================================================  ===========================================
front          trellis, mapper, tone-table slices and clock pins    from the cycle before a boundary until the
                                                                    fill is done, or a tone table access
fft            IFFT, twiddle slice and clock pin                    from the cycle before a boundary with a
                                                                    flagged transform buffer until the transform
                                                                    ends, or a twiddle access
ext            extension, window slice and clock pin                while running or sending a tail, or a window
                                                                    access
buffer 0 to 2  that buffer's four banks (eight clock pins) and      while running and the buffer fills or holds
               slices                                               a complete symbol (from the end of its fill
                                                                    through transform and drain)
none           sequencer, register port, reset synchronizers        always
=============  ===================================================  ===========================================

Every gate is on during reset, so that slice flops see their synchronous
reset, and ``scan_en`` opens every gate.

Targets at slow, typical and fast: insertion delay at most 3.0 ns and skew at
most 0.6 ns over all sinks of a clock, macro pins included. These two are the
specification's targets, and the own check ``clock_tree`` passes or fails on
them and on the hold cells' share of the cell area (10%). The tree builder
allocates the skew as at most 0.2 ns of macro advance (the latest slice flop
less the macro's clock pin) and 0.4 ns of spread over the registers. The
allocation is no target: the check prints both figures beside it and marks
those over it, and every path through the tree is timed with propagated
clocks at every corner by sign-off. The farthest sinks are about 3.8 mm of route from the north pin. The budget is 0.8 ns
for the trunk, 0.35 ns for the gate and 1.4 ns for the distribution below it
(fanout 8 at most), which keeps 0.45 ns in hand.

Clock tree as built
~~~~~~~~~~~~~~~~~~~

Macro rows 2 and 3 cut the core into a north region (band U and the gap in
row 1), a middle region (the spine) and a south region (band L). A clock net
from one region to another must run around the macro rows, so the tree is
built in two parts.

- Trunk. A buffer sits at the pin, a north hub in band U and a south hub in
  band L, both on the die's centre line, with ``sg13g2_buf_16`` at most 600 um
  apart in between. The centre line runs down the spine, where rows 2 and 3
  have no macro, so the trunk crosses none.
- Gates and taps. Every gate feeds one tap buffer for each region that holds
  its sinks, at the centroid of those sinks. A gate whose sinks lie in one
  region sits at their centroid with its tap, fed by a leg from the nearer
  hub. A gate whose sinks lie in several regions sits next to the hub nearest
  its largest region and feeds each tap by a leg of ``sg13g2_buf_16`` that
  starts next to the gate. The always-on registers get a tap for each region,
  fed from the nearer hub. Fourteen taps result (front 2, fft 3, ext 1,
  buffer 0 1, buffer 1 3, buffer 2 1, always-on 3).
- Distribution. The tree builder works below the taps only, with leaf
  clusters of at most six registers and 100 um, and buffers at most 400 um
  apart. A leaf that still spans more than 300 um is split over copies of
  its leaf buffer on the same parent net. Registers that the builder hangs
  one level early get a buffer of their own, so every register of a tap is
  the same number of buffers below it.
- Balance. Pads (``sg13g2_buf_16``, about 0.1 ns each) ahead of the taps line
  the taps up with the latest one. They are set on placement estimates after
  the tree is built and set again on the global routes' parasitics.
- SRAMs. Each macro's clock pins join a leaf net of its own slice within
  200 um of the pin whose registers are clocked closest to 0.1 ns before the
  slice's latest register, so that the macro is never more than 0.2 ns ahead.
- Wires. Clock nets are routed on Metal4 and Metal5. A net that reaches a
  register pin also uses the layers below near its pins.
- Scan. ``scan_en`` opens every gate, so in shift every register of ``clk`` is
  clocked through the same tree, with the same arrivals as in functional mode
  with all gates open.
- ``reg_clk``. Its 138 registers get a tree of their own from its north pin,
  built by the tree builder with the same leaf rules, and a scan chain of
  their own. No chain mixes the two clocks, and no clock gate sits on
  ``reg_clk``.

The as-built stages to the latest register (``u_bank_1_1`` write data, in
the buffer 1 branch) at the slow corner, on sign-off's extraction of closure
pass 4:

==============================================  ==========  ==========
Stage                                           Delay       Arrival
==============================================  ==========  ==========
Pin to north hub, three ``sg13g2_buf_16``       0.48 ns     0.48 ns
Hub fanout split                                0.17 ns     0.65 ns
Gate ``u_cg_buffer_1`` (three legs)             0.46 ns     1.11 ns
Leg, one pad and tap                            0.47 ns     1.58 ns
Distribution, six levels below the tap          1.16 ns     2.74 ns
==============================================  ==========  ==========

This keeps 0.26 ns of the 3.0 ns insertion limit in hand. The gate is the
slowest single stage, because ``sg13g2_slgcp_1`` is the only size of the
kit's gate with a test enable.

Stepping C keeps the trunk, gates, legs and taps, and changes the
distribution for power:

- Leaf clusters hold up to eight registers, the kit's fanout limit, and a
  leaf is an ``sg13g2_buf_8`` where its slew at placement stays under
  0.1 ns. Roots and levels stay ``sg13g2_buf_16``.
- Pads are ``sg13g2_buf_4``. The south hub and the trunk buffer ahead of it
  drive nothing and are left out.
- An SRAM whose chosen leaf has no room gets clock buffers of its own: one
  ``sg13g2_buf_4`` beside the leaf, or two in series from the leaf's parent
  net, so that the macro stays at its slice's depth.
- After detailed routing, on the slow-corner extraction with the SDC's
  derates, an SRAM more than 0.15 ns ahead of its slice that hangs on two
  own buffers gets the first of them made the delay cell
  (``sg13g2_dlygate4sd1_1``, ``sd2_1`` or ``sd3_1``) that brings its advance
  closest to 0.1 ns. The second buffer still drives the macro's clock pins.
  In stepping C this is ``u_bank_1_1``, whose advance goes from 0.345 to
  0.172 ns at slow with ``sg13g2_dlygate4sd2_1``, within the 0.2 ns
  allocation at every corner.
- In each round of stepping C's hold and transition ECO, on the typical
  extraction, register clock pins over 140 ps leave their leaf for a new
  ``sg13g2_buf_8`` at their centre on the leaf's parent net. The parent
  must have a free load and a driver nearer to them than the leaf buffer,
  or the ECO stops. C keeps the tree builder's long leaves (see stepping D
  below), and one of them can run back across a bank to registers beside the
  parent's driver.

Stepping D keeps stepping C's tree and enforces the 300 um leaf rule. The
tree builder holds its cluster diameter only across the short side of a
tap's sink box, and D's bands make several taps strips up to 29 times wider
than tall. On D's placement it left 92 leaves over 300 um, the longest
1,185 um. Before C's repair runs, the registers of every such leaf are
grouped within 100 um. The group nearest the leaf buffer stays on it, and
every other group gets a copy of the leaf buffer at its centroid, hung on the
first of these with room under the fanout limit of 8:

1. the leaf's parent net, if its driver is within 400 um of the group;
2. the nearest net of the same tap and depth within 400 um that keeps one
   load free for an SRAM's clock buffer;
3. the nearest such net, using its last free load;
4. a copy of the parent, half way between the group and the grandparent's
   driver, on the grandparent's net or the nearest net of its level within
   800 um;
5. the nearest net of the same tap and depth at any distance, which the step
   reports as a warning.

Every register therefore keeps its number of buffers below its tap. A dummy
load of the tree builder on a full host is removed to make room. The tap
pads then line up each tap's latest register as before. The tree step stops
with an error if a leaf over 300 um remains after the repair.

After C's repair, a leaf of at most four registers and no other load
becomes an ``sg13g2_buf_4`` where its slew at slow stays under 0.1 ns and
its output arrives at most 30 ps later than with ``sg13g2_buf_8`` (99 of 259
such leaves on D's placement).

SRAM timing
-----------

At the slow corner the SRAMs give read data 7.4 to 7.7 ns after the clock,
against a 9.435 ns period, which leaves about 0.9 ns with balanced clocks less
setup and uncertainty. Every read-data bit is therefore captured by a slice
flop with no logic between pin and flop. Input setup is negative (about
-0.7 ns) and hold is large: 0.85 to 0.94 ns on the address and 0.95 to 1.06 ns
on write data at the slow corner, 0.34 to 0.40 ns at the fast corner, and 0.43
to 0.47 ns on the enables at slow. Inputs leave slice flops (clock to Q about
0.38 ns), and each address, data, mask and enable pin gets a delay cell in
the slice, sized so that hold also holds with stepping B's 60 ps uncertainty.

Hold budget at slow for a data pin: 1.06 ns + 0.06 ns uncertainty - 0.38 ns
clock to Q - 0.2 ns macro clock advance gives about 0.94 ns to add. One
``sg13g2_dlygate4sd3_1`` gives only about 0.6 ns at the slow corner (run record
"Clock tree and SRAM input hold"), so hold repair adds about one buffer behind
most delay cells. Delay cells and repair buffers together took 4.8% of the
cell area in that run. There are 1,270 address, data and mask pins
(12 x 90 on the buffers less their enables, 2 x 77 on the tone tables, 45 on
the twiddle and 75 on the window table, enables aside) and 84 enable pins. The
budget is 1,270 ``sg13g2_dlygate4sd3_1`` and 84 ``sg13g2_dlygate4sd1_1``, about
22,000 um2, 4% of the cell area, inside the 10% hold-buffer cap. If hold
repair passes 7% of the cell area, the fallback is falling-edge input
registers at the macros.

Power grid
----------

The grid uses Metal1 rails, Metal5 straps running east-west and TopMetal1
straps running north-south, with the block's supply pins on TopMetal1.
TopMetal2 is left to the chip. Metal5 straps cross every SRAM to reach its
Metal4 supply pins. Sign-off feeds the grid at the crossings of the block's TopMetal1
straps with an assumed chip TopMetal2 pitch, because feeding every strap along
its length shows almost no drop. The block assumes chip TopMetal2 straps running
east-west every 200 um for each net, with VDD and VSS 100 um apart and the
first VDD strap 50 um above the south edge. That gives 564 feed points on
each net. The static drop limit is 2% of the supply on
each rail, which the chip may not share further with this block.

Test
----

Scan replaces every flop. There are eight chains on ``clk`` and one on
``reg_clk``, stitched by placement, with no chain ending on a synchronizer's
first stage. ``test_mode`` routes each reset straight from its pin past its
synchronizer, and ``scan_en`` opens every clock gate. Shift runs both clocks
at 25 MHz. The SRAMs are not scanned, and their BIST ports are tied off.

Sizes
-----

==========================  ===================================================================
Item                        Derivation
==========================  ===================================================================
Core                        3,545 x 2,365 um = 8.38 mm2, 1.5:1
Starting utilization        (3.9 mm2 macros + 0.55 mm2 cells) / 8.38 mm2 = 53%
Instances                   about 58,000 placed, derived below (first estimate 30,000)
Hold cells                  1,354 delay cells, about 22,000 um2, 4% of cell area (cap 10%)
Clock insertion             target 3.0 ns; 0.8 trunk + 0.35 gate + 1.4 distribution = 2.55 ns
Clock skew                  target 0.6 ns over all sinks; allocation 0.2 macro advance +
                            0.4 register spread (not a target)
SRAM read window            9.435 - 7.7 ns access - 0.3 uncertainty - setup, about 0.9 ns
Latency                     2 x 26,496 + 32 = 53,024 cycles
Transform                   2,048 + 12 x 1,024 + 13 drains = about 14,600 of 26,496 cycles
Fill                        512 clear + 1,024 pairs + pipeline, by cycle 26,400 at the latest
==========================  ===================================================================

Planned size
------------

The first estimate of about 30,000 placed instances was low, and the planned
size is corrected to about 58,000 at RTL freeze. The sign-off cell bar is
twice that (116,000). The count below is taken from the final database of
sign-off pass 3 (flow commit 6bc9149) and is not padded or cut.

=====================================  ========  =============================================
Part                                   Cells     Source
=====================================  ========  =============================================
Logic cells                            34,900    synthesis at the slow corner, ABC buffers
                                                 removed, two complex multipliers in the IFFT
                                                 (about half of the logic)
Flip-flops (scan)                      5,412     RTL registers, every one scanned
Tie cells                              2,650     SRAM BIST and mask pins, flops without a reset
Clock tree                             2,600     trunk, taps, pads, leaf buffers, six gates
SRAM input delay and hold cells        2,520     1,354 delay cells and hold repair
Antenna diodes                         2,250     SRAM pin diodes and router repair
Repair buffers                         7,430     slew, capacitance, fanout and setup repair
Macros                                 16
Total                                  57,769
=====================================  ========  =============================================

The stepping A closure added 576 SRAM read buffers and long-wire buffers at
placement and global route, and closure pass 5 placed 62,087 instances, 7%
above the planned size and about half of the bar.

RTL freeze
----------

The RTL is frozen at commit 332a9fe, the last change to ``rtl/``. The first
full sign-off run on the routed layout called for no RTL change: the bench
passed on the RTL and on the final netlist, the final netlist proved equal to
the synthesized one and to the RTL in functional mode (``scan_en`` and
``test_mode`` at 0), crossings and structure passed, and RTL
coverage reached 100% of lines and 99.6% of branches. Every later RTL change
needs a reason from a report, a review or a failing test, and the coverage
check runs in CI from this commit on.
