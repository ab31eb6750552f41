DMT transmitter interface
=========================

``dmt_tx`` takes framed bits from the framer on the west edge, codes and maps
them onto up to 2,048 tones, transforms each symbol with an 8,192-point real
IFFT and sends 8,832 samples a symbol to the AFE interface on the east edge.
A register port on the north edge loads the tables and controls the
transmitter. This note gives everything that is seen at the ports, fully
enough to verify from. The arithmetic is in the specification (DMT transmitter
specification, sections on the trellis, mapper, transform and extension).

Ports
-----

All ports but the register port are on ``clk``. Every data port is registered
next to its pin. An input is sampled at the rising edge of its clock, and an
output changes only just after a rising edge.

==========  ===  =====  =======  ================================================
Port        Dir  Width  Clock    Function
==========  ===  =====  =======  ================================================
clk         in   1               core clock, 105.984 MHz
reg_clk     in   1               register port clock, 50 MHz, asynchronous to clk
rst_n       in   1               core reset, active low
reg_rst_n   in   1               register port reset, active low
scan_en     in   1               scan shift enable, also opens every clock gate
test_mode   in   1               routes each reset past its synchronizer
scan_in     in   9               scan chain inputs (eight on clk, one on reg_clk)
scan_out    out  9               scan chain outputs
frm_data    in   32     clk      framer word
frm_valid   in   1      clk      framer word present
frm_sof     in   1      clk      first word of a symbol
frm_sync    in   1      clk      with frm_sof, the symbol is a sync symbol
frm_ready   out  1      clk      the transmitter takes a word in this cycle
smp_data    out  16     clk      sample, two's complement
smp_valid   out  1      clk      smp_data holds a new sample
reg_req     in   1      reg_clk  register request
reg_write   in   1      reg_clk  1 for a write, 0 for a read
reg_addr    in   14     reg_clk  word address
reg_wdata   in   32     reg_clk  write data
reg_ack     out  1      reg_clk  register acknowledge
reg_rdata   out  32     reg_clk  read data, valid while reg_ack is high
sym_strobe  in   1      clk      symbol strobe from the modem's timing
==========  ===  =====  =======  ================================================

Scan ports are inactive in functional mode (``scan_en`` and ``test_mode`` low,
``scan_out`` undefined).

Framer port
-----------

A word is transferred at each rising edge of ``clk`` where ``frm_valid`` and
``frm_ready`` are both high. ``frm_ready`` is a register output and the
transmitter decides it one cycle ahead, so it never depends on ``frm_valid``
in the same cycle. The framer may hold ``frm_valid`` high while ``frm_ready``
is low, and must keep the word, ``frm_sof`` and ``frm_sync`` unchanged until
the word is taken.

A symbol's words start with a word that has ``frm_sof`` set.

* A sync symbol is exactly one word with ``frm_sof`` and ``frm_sync`` set. Bit
  0 of that word is the sync flag and the other bits are ignored.
* A data symbol is W words, the first with ``frm_sof`` set and ``frm_sync``
  clear. W is the words-per-symbol field of the active tone table. The bits of
  a word are used from bit 0 upwards, and the words in order. Bits past the
  symbol's bit total L in the last word are dropped.

Words are accepted only while a fill is open. A fill opens at each symbol
boundary while the transmitter runs, and the last grant is in cycle 25,344 of
the period. Within a fill the transmitter grants single words
until it has taken a word with ``frm_sof`` set, and then, for a data symbol,
exactly W - 1 more. It never grants a word beyond that count, so the framer
can work ahead and hold the next symbol's first word. Grants also follow
the pace of the tone walk, so a framer that holds ``frm_valid`` high is not
granted every cycle. Grants end when the walk has taken the last pair's bits.
W larger than ceil(L/32) is a configuration error that changes no sample and
keeps later symbols aligned. Surplus words taken before the walk has taken
the last pair's bits are dropped without an event, so a framer that is always
ready may have all of them taken. A word granted as the walk ends is kept and
discarded at the next fill before any grant (that fill's first grant is then
in cycle 2). Any surplus word not taken is discarded at the next fill. Each
discarded word sets FRAMING. With W = 0 a data symbol still takes its first
word but uses none of its bits.

Special cases:

* A word without ``frm_sof`` where a first word is expected is taken and
  discarded, and sets the sticky FRAMING bit. This realigns the stream after a
  stall or a framer fault.
* A word with ``frm_sof`` that arrives among the W - 1 words of a data symbol
  ends that symbol. Its remaining bits are taken as zero, FRAMING is set, and
  the word is kept as the first word of the next symbol. Grants stop until the
  next fill opens. Because ``frm_ready`` is decided a cycle ahead, one more
  word may already have been taken after it. That word is kept too, and at
  the next fill both are used in order, under the same rules as words from
  the pins, before any new grant. At most two words are kept. After a kept
  sync word, which is a whole symbol, the second kept word waits for the
  following fill. Kept words stay through a disable and are used at the first
  fill after the next enable. A core reset discards them.
* If a fill closes before it has taken the symbol's first word and the
  further words that its L bits need (at most W - 1), the missing bits are
  taken as zero, the trellis is still terminated, and the sticky UNDERRUN
  bit is set. A fill that closes with no first word at all gives a data
  symbol of zero bits and sets UNDERRUN.

Sample port
-----------

While the transmitter runs, one sample leaves every third cycle:
``smp_valid`` is high for one cycle in three and ``smp_data`` holds the sample
in that cycle. A symbol is 8,832 samples (640 samples of cyclic extension,
then 8,192), and symbols follow each other without a gap. The first sample of
a symbol leaves at most 32 cycles after the boundary that starts its drain,
which is two periods after the boundary that opened its fill. So the latency
from a symbol's first framer word to its first sample is at most 53,024
cycles, for a first word taken in its own fill. A word kept after a
mid-symbol arrival waits for the next fill.

After the transmitter is disabled, the last symbol is followed by a tail of
β samples (the windowed suffix of that symbol, see WINDOW) at the same rate,
and ``smp_valid`` then stays low until the transmitter is enabled again. No
sample leaves for the first two periods after an enable, while the first
symbol is filled and transformed.

Symbol strobe
-------------

``sym_strobe`` marks symbol timing. A strobe event is a cycle in which
``sym_strobe`` is sampled high after being sampled low. The first event after
the transmitter is enabled (and while it waits for it) starts the symbol
timer: the first boundary is 2 cycles after the edge that samples the event.
Later events are only checked. Events are checked only while STATUS.RUNNING
is set. Other events set nothing. An event must come exactly 26,496 cycles
after the previous expected one. An event at any other cycle, or an expected event
that does not come, sets the sticky STROBE bit. The timer is never moved by a
later strobe, so a symbol is never cut short.

Register port
-------------

The register port uses a four-phase handshake on ``reg_clk``:

1. The host drives ``reg_addr``, ``reg_write`` and, for a write, ``reg_wdata``,
   and raises ``reg_req``. It keeps them unchanged while ``reg_req`` is high.
2. The transmitter performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host lowers ``reg_req``.
4. The transmitter lowers ``reg_ack``. The host may raise ``reg_req`` for the
   next access once it has seen ``reg_ack`` low.

An access to a register takes a few cycles of each clock. An access to the
twiddle table waits while a transform runs (up to about 14,600 ``clk``
cycles), and an access to the window table waits for a free slot of the
extension (up to about 770 cycles). Addresses that are not listed are read as
zero, and writes to them are ignored. Both are acknowledged.

Register map
~~~~~~~~~~~~

=============  ===============  =====  ===========================================
Word address   Name             Reset  Access
=============  ===============  =====  ===========================================
0x0000         CTRL             0      read, write
0x0001         STATUS           0      read, write 1 to clear bits 6 to 0
0x0002         SWAP             0      write 1 to bit 0 to arm, read armed
0x0003         SCALE            0      read, write
0x0004         WINDOW           0      read, write
0x0005         PAIRS            0      read, write (shadow table)
0x0006         WORDS            0      read, write (shadow table)
0x0007         ACTIVE           0      read only
0x0800-0x0FFF  TONE             none   shadow tone table, two words a pair
0x1000-0x13FF  TWIDDLE          none   twiddle table
0x1400-0x14FF  WINDOW_TABLE     none   window coefficients and stored suffix
=============  ===============  =====  ===========================================

CTRL
  Bit 0 ENABLE. Writing 1 enables the transmitter. It then waits for a strobe
  event (STATUS.WAITING) and starts at the boundary that follows it. Writing 1
  before a tone table has been made active since reset (STATUS.TABLE_READY
  clear) is refused: ENABLE stays 0 and the sticky ENABLE_REFUSED bit is set.
  Writing 0 disables the transmitter at the next boundary (or at once while it
  waits for a strobe). Writing 1 while a disable waits for its boundary
  cancels the disable, and symbols continue without a gap. Other bits read as
  zero.

STATUS
  Bits 6 to 0 are sticky. Each is set by its event and cleared by writing 1 to
  it. An event in the same cycle as the clearing write keeps the bit set.

  ====  ===============  ============================================================
  Bit   Name             Set when
  ====  ===============  ============================================================
  0     STROBE           a strobe event is early, late or missing
  1     UNDERRUN         a fill closes before its symbol's first word and the further
                         words that its L bits need (at most W - 1)
  2     FRAMING          a word is discarded, or a first word arrives mid-symbol
  3     SATURATION       a transform or window result saturates to 16 bits
  4     SHADOW_REFUSED   a shadow table, PAIRS or WORDS write arrives while armed
  5     ENABLE_REFUSED   ENABLE is written 1 before a table is active
  6     SWAP_DONE        an armed swap takes effect
  8     RUNNING          live: from the first boundary after the strobe event to the
                         boundary at which a disable takes effect
  9     WAITING          live: enabled, waiting for the first strobe event
  10    ARMED            live: a swap is armed
  11    TABLE_READY      live: a tone table has been made active since reset
  ====  ===============  ============================================================

SWAP
  Writing 1 to bit 0 arms a bit swap (shadow table, PAIRS and WORDS become
  active, the active ones become the shadow). Writing 0 has no effect. While
  the transmitter is disabled the swap takes effect at once. While it is
  enabled, waiting for a strobe event or running, the swap takes effect at the
  boundary after the fill of a sync symbol whose sync flag is set, where the
  swap was armed when that sync word was taken. A swap still armed when a
  disable takes effect is done then.
  The first data symbol after the flagged sync symbol is then mapped with the
  new table, in step with the far end. Reading returns the armed state in
  bit 0.

SCALE
  Bits 12 to 0. Bit 0 shifts the split stage right by one with rounding, bits
  1 to 12 shift the radix-2 stages 0 to 11. Takes effect at the next
  transform.

WINDOW
  Bits 7 to 0, the window length β (0 to 255 samples). Takes effect at the next
  boundary.

PAIRS, WORDS
  PAIRS bits 10 to 0 give the shadow table's pair count P (0 to 1,024). WORDS
  bits 9 to 0 give its words per symbol W. They are swapped with the table.
  A write while a swap is armed is refused and sets SHADOW_REFUSED.

ACTIVE
  Bits 10 to 0 give the active P, bits 25 to 16 the active W.

TONE
  Pair p of the shadow table is at word addresses 0x0800 + 2p (low half) and
  0x0801 + 2p (high half). A write to the low half is held in a staging
  register, and a write to the high half writes both halves to the table. Each
  read returns the table's half. A write while a swap is armed is refused and
  sets SHADOW_REFUSED. The table word of a pair is:

  ======  =========================================
  Bits    Field
  ======  =========================================
  11:0    x tone index (0 marks an empty slot)
  15:12   x bits (0 to 15)
  27:16   x gain (unsigned, 1,024 is unity)
  39:28   y tone index
  43:40   y bits
  55:44   y gain
  63:56   zero
  ======  =========================================

TWIDDLE
  Word address 0x1000 + a holds angle k = a + 1 in units of 2π/8192, for a = 0
  to 1,023: bits 31 to 16 hold round(32,767 cos(2πk/8192)) and bits 15 to 0
  hold round(32,767 sin(2πk/8192)), rounded half up. The table must be loaded
  before the first enable.

WINDOW_TABLE
  Word address 0x1400 + j. Bits 31 to 16 hold the rising window coefficient
  c[j] (unsigned, 32,768 is unity). Bits 15 to 0 hold the stored suffix sample
  j of the last symbol and are read only: a write changes only the
  coefficient.

Swap timing
~~~~~~~~~~~

While the transmitter runs, the core decides an armed swap from the flagged
sync word. Let S be the rising edge of ``clk`` that takes that word. The swap
takes effect at the boundary after this fill if it is armed by edge S + 1,
and otherwise at the boundary after the fill of the next flagged sync symbol.
A SWAP write reaches the armed state in these steps, provided that
``reg_ack`` has been low for at least four ``reg_clk`` cycles when the
request is sampled:

* The front end samples ``reg_req`` high at a rising edge of ``reg_clk`` and
  forwards the request to the core at the next rising edge of ``reg_clk``
  (the forwarding edge F, 20 ns later).
* The core's two-flop synchronizer takes the request at a rising edge n of
  ``clk``, and the write arms the swap at edge n + 3.

Every register write takes effect at edge n + 3 in the same way. A STATUS
bit is set at the edge at which its event counts (table below). A write that
clears the bit leaves it set when the event counts at edge n + 3 or later,
and clears it when the event counted before. A shadow write is refused while
the swap is armed at edge n + 3. When a swap takes effect at boundary B, the
edge that starts cycle 0 of the period, the armed state ends at edge B + 1,
which ends cycle 0. A shadow write is therefore refused for n + 3 up to
B + 1 and done from B + 2 on. For a kept sync word, S is the edge that ends
cycle 0 of the fill that uses it.

In the table, e is the edge at which a strobe event is sampled (``sym_strobe``
low at e - 1 and high at e) and t is an edge at which ``frm_valid`` and
``frm_ready`` are both sampled high.

==============  ===============================================================
Bit             Edge at which the event counts
==============  ===============================================================
STROBE          e + 2. For an expected event that does not come, e is the edge
                at which it was due.
UNDERRUN        B + 25,347, the edge that ends cycle 25,346 of the period whose
                fill closed short.
FRAMING         t + 2 for a word from the pins. A word held back for the next
                fill counts when that fill replays it, at B + 3 for the first
                held word and B + 4 for the second.
SATURATION      For a window result, the edge after the one at which its sample
                leaves (``smp_valid`` high). A transform result counts at an
                edge inside the transform, which no port shows. The transform
                starts at the boundary that closes its symbol's fill, and ends
                before cycle 14,460 of that period. For a clear with edge n + 3
                in that span, the outcome against a transform's saturation is
                free.
SHADOW_REFUSED  Edge n + 3 of the refused write.
ENABLE_REFUSED  Edge n + 3 of the refused write.
SWAP_DONE       The edge at which the armed state ends. That is B + 1 for a
                swap that takes effect at boundary B, also at the boundary at
                which a disable takes effect. A swap armed while the transmitter
                is disabled counts at edge n + 4 of the SWAP write, and a swap
                done when a waiting transmitter is disabled at edge n + 5 of
                the CTRL write.
==============  ===============================================================

The crossing path may take up to one ``clk`` period and the first flop of the
synchronizer may resolve late, so n is the first ``clk`` edge after F or the
edge after it. Either boundary can therefore result within one ``clk``
cycle:

=====================  ======================================================
Forwarding edge F      Swap takes effect at
=====================  ======================================================
before edge S - 3      the boundary after the fill of this sync symbol
S - 3 to S - 2         either boundary
after edge S - 2       the boundary after the fill of the next flagged sync
                       symbol
=====================  ======================================================

A framer that offers the flagged sync word before its fill opens has it taken
at the first grant, so S ends cycle 1 of the period. Edge S - 2 is then the
boundary edge that starts cycle 0, and the window is the last ``clk`` cycle
of the previous period. After a shorter idle time on the register port the
front end may wait for the previous acknowledge to clear, which moves F
later. The edges are counted at the pins with equal insertion delays on both
clocks. On the layout, the window moves by the difference between the two
insertion delays.

Resets
------

``rst_n`` and ``reg_rst_n`` each assert asynchronously and must be held low for
at least 60 ns (three ``reg_clk`` cycles). Both clocks must run during a reset.
SRAM contents are not changed by a reset.

* ``rst_n`` alone resets the core: every register above returns to its reset
  value, the transmitter stops, ``frm_ready`` and ``smp_valid`` go low, and
  the sticky and live status bits clear. A register or table write that has
  started in the core is completed. ``reg_ack`` goes low as soon as ``rst_n``
  falls. While the core is in reset the register port holds ``reg_ack`` low
  and drops a pending request without acknowledging it. An access counts as
  acknowledged once ``reg_ack`` has been high at a ``reg_clk`` edge. A
  ``reg_req`` that is still high when the register port sees the core leave
  reset starts a new access, which is acknowledged normally, unless
  ``reg_ack`` had already been high for it. That access is complete, and the
  host ends it by lowering ``reg_req``. Which tone table is the shadow after a
  core reset is free. The host therefore loads the whole shadow table, PAIRS
  and WORDS before the first swap.
* ``reg_rst_n`` alone resets the register port front end: ``reg_ack`` goes
  low and the transfer in progress is dropped. The core ignores requests
  while the front end is in reset, and the transmitter keeps running with its
  registers unchanged. A cut access is done in full or not at all, and is
  never acknowledged. A ``reg_req`` that was high at the last ``reg_clk``
  edge before ``reg_rst_n`` fell is never acknowledged, and the host must
  lower it before the next access. A request raised later is served after the
  reset. Within a ``reg_clk`` cycle of the assertion, either can happen.
* No port accepts a transfer while the logic behind it is in reset:
  ``frm_ready`` is low while the core is in reset, and ``reg_ack`` stays low
  while either side is in reset. An access raised in the first cycle after a
  reset ends is served normally.

Where requests meet
-------------------

==============================================  =================================================
Case                                            Outcome
==============================================  =================================================
Register write and a unit on one register       The write takes effect at the unit's next use
                                                (SCALE at the next transform, WINDOW and ENABLE at
                                                the next boundary).
Shadow table write and the trellis walk         No conflict: the walk reads only the active table.
Shadow table, PAIRS or WORDS write while armed  Refused, SHADOW_REFUSED set, table unchanged.
Swap armed near a sync symbol                   Decided in the core clock from the flagged sync
                                                word. Either boundary can result only within the
                                                one cycle given in Swap timing.
Twiddle access during a transform               Waits for the transform to end, then completes.
                                                The next transform uses the new value.
Window access while transmitting                Served in a free slot of the extension. A new
                                                coefficient applies from the next sample that uses
                                                it. Within one symbol the order is free.
STATUS clear and a sticky event                 Decided at edge n + 3 against the edge at which the
                                                event counts, as given in Swap timing.
Shadow write and a swap taking effect           Refused for n + 3 up to B + 1, done from B + 2
                                                (Swap timing).
Reset in mid-transfer                           See Resets.
Two swaps armed before one takes effect         The second write has no effect.
==============================================  =================================================
