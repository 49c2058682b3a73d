tarifa-dsel specification
=========================

tarifa-dsel scores every pixel of a darkfield inspection stream with one of
three defect detectors, chosen per region of the wafer map. Four bands of 256
columns arrive side by side, eight 12-bit pixels per band per cycle of the
1.35 GHz core clock (43.2 Gpixel/s). A lane partition processes each band, a
crossbar partition realigns the lanes' results and steers them to 32 output
slots, and the top holds the region map, the register port and the pipelines
between the partitions. The chip carries two copies, one per light-collection
channel.

The block is built on ASAP7 as three hardened levels: ``dsel_lane`` (four
copies, ``u_lane0`` to ``u_lane3`` from north to south), ``dsel_xbar``
(``u_xbar``) and the top ``tarifa_dsel``. Ports and registers are given in
the interface description ("tarifa-dsel interface"). This document fixes the
behaviour, the arithmetic, the pipeline, the memories, the clocks and resets
and the floorplan.

The RTL of revision A is frozen at commit ``3907fdb``. Later changes to it are
for revision B, or mend a fault that a test shows.

Sizes
-----

All sizes live in the package ``dsel_pkg``. Hardened blocks are instantiated
without parameter overrides.

========================  =======  ==============================================
name                      value    meaning
========================  =======  ==============================================
``PIXELS``                8        pixel columns per lane per cycle (range 4 to 8)
``BAND_COLUMNS``          256      columns per lane
``LINE_WORDS``            32       words per line, ``BAND_COLUMNS / PIXELS``
``MAX_LINES``             1024     lines per swath (128 tile rows of 8 lines)
``REGIONS``               16       region codes (4 bits)
``SLOTS``                 32       output slots of 8 bits
``LATENCY``               144      cycles from a word's input to its scores
``SWITCH_HOLD``           160      cycles for which partition writes wait after a swath marker
========================  =======  ==============================================

Only ``PIXELS = 8`` meets the targets. With fewer columns a line takes more
than 32 cycles, so the line wait of an array result at pitch 4 alone exceeds
the latency bound of 150 cycles, and the stream falls below 43.2 Gpixel/s.

Pixel stream
------------

A word is ``PIXELS`` pixels of one line of one band, 12 bits each, pixel
``i`` in bits ``12i+11`` to ``12i`` of the band's 96 bits. Column ``x`` of a
band is pixel ``x mod 8`` of word ``x / 8``. A line is exactly 32 words in
column order. ``pix_line`` marks the first word of each line and ``pix_swath``
the first word of each swath (which also carries ``pix_line``). All four bands
share ``pix_valid`` and the markers.

The stream carries one word every cycle from the first word of a swath to its
last. A swath may follow the previous one in the next cycle. Results keep
leaving at the fixed latency after the last word, so a swath drains without
further input, also while the next swath has begun.

The top and the lanes count words from the swath marker, 32 to a line, and
columns, line indices and regions follow that count. ``pix_line`` is only
checked against it. A stream error (sticky ``ERROR.stream``) is
flagged when ``pix_valid`` falls inside a line, when a line starts with a word
that lacks ``pix_line``, when ``pix_line`` arrives before 32 words of the line
have passed, or when a new line starts after one or more idle cycles without
``pix_swath``. A swath longer than 1024 lines sets ``ERROR.too_long`` at the
start of every line after line 1023. Its further lines keep the regions of tile
row 127 as fetched for line 1016, and a later map write does not reach them.

After a core reset the top ignores every pixel word until one arrives with
``pix_swath``. The rest of a swath that a core reset interrupted therefore
reaches no lane and consumes no reference word.

Region map
----------

The map covers 128 tile columns by 128 tile rows of 8 by 8 pixels. Entry
``e = 16 * row + column / 8`` holds the regions of tile columns ``8k`` to
``8k+7`` of one tile row, column ``8k+j`` in bits ``4j+3`` to ``4j``. Lane
``n`` covers tile columns ``32n`` to ``32n+31``, so word ``w`` of a lane line
lies in tile column ``32n + w`` and has a single region.

The map is one ``fakeram7_2048x39`` macro. Each entry stores 32 data bits and
7 check bits of a single-error-correcting, double-error-detecting code. The
host writes data; the top adds the check bits. A read corrects a single
error in any of the 39 bits and sets ``ERROR.ecc_corrected``. A double error
sets ``ERROR.ecc_uncorrectable``; the host then reads the data bits as stored,
and the region stream uses region 0 for all eight tiles of that entry. The
register ``ECC_INJECT`` flips up to two of the 39 stored bits (data bit ``i``
is stored bit ``i``, check bits are stored bits 32 to 38) on the next map
write, then clears itself.

Region prefetch
~~~~~~~~~~~~~~~

Regions depend only on the line and word counters, so the map is never on a
pixel's path. The top holds three row buffers of 16 decoded entries:

* the row-0 buffer, filled after every core reset and after every map write to
  entries 0 to 15, whose completion sets ``STATUS.row0_ready``;
* the current-row buffer, read for every word;
* the next-row buffer, filled while the current row is in use.

At a swath marker the current buffer loads the row-0 buffer and the top
fetches tile row 1 into the next buffer. At the first word of lines 8, 16 and
so on, the current buffer loads the next buffer and the fetch of the
following row starts. A fetch takes 16 map reads and completes within 40
cycles, far inside the 256 cycles of a tile row. A swath marker that arrives
while ``STATUS.row0_ready`` is low sets ``ERROR.row0_not_ready``, and that
swath's first tile row takes whatever the row-0 buffer holds.

Map accesses from the register port take the cycles that the prefetch leaves
free. They wait at most 40 cycles, when a row-0 fill and a next-row fetch are
both pending. A map write during a swath takes effect
for every tile row fetched after it. The host is expected to load the map
between swaths.

Detectors
---------

Every lane runs three detectors on every word. Widths follow the sizing rules
of "Fixed Point Operations in VHDL, Tutorial Series Part 3" (table of result
ranges): a sum or difference of ``(a downto b)`` and ``(c downto d)`` spans
``(max(a,c)+1 downto min(b,d))``, a product ``(a+c+1 downto b+d)``. Pixels are
``ufixed(11 downto 0)`` and enter the signed datapaths as
``sfixed(12 downto 0)``. No datapath rounds or saturates before its single
narrowing to the 8-bit score. ``D`` is the detector's difference in real units
and ``shift`` (0 to 7) comes from the word's own region. The narrowing is the
one rule that differs between the releases:

=======  =================================================  ==============================================
release  score                                              narrowing
=======  =================================================  ==============================================
1.0      ``min(255, floor(|D| * 2^(-shift)))``              truncates
1.1      ``min(255, round_half_even(|D| * 2^(-shift)))``    rounds to the nearest step, ties to even
=======  =================================================  ==============================================

In release 1.1 a value that lies exactly halfway between two steps takes the
even one. The rule works on ``|D|``, so a negative difference rounds as the
positive one of the same size. Saturation comes after the rounding, so 255.5
steps round to 256 and score 255. For the array compare (one fraction bit) at
shift 0:

==========  ================  ================
``D``       score, 1.0        score, 1.1
==========  ================  ================
-0.5        0                 0
1.5         1                 2
2.5         2                 2
254.5       254               254
255.5       255               255
256 and up  255               255
==========  ================  ================

Some scores are 0 by rule and stay 0 in both releases: every score of a
region whose detector is none, and every die-to-die score of a word whose
die-to-die result is invalid (its reference word missing or misaligned). An
array result that is not valid falls back to the die-to-die score of its
word, which in release 1.1 is the rounded score.

Detectors work on columns inside their own band and replicate the band's
first column where a column left of it is needed. On line 0 of a swath, where
no previous line exists, the current line stands in for the previous line in
both the die-to-die and the absolute detector.

In the formulas, ``P`` is the live line ``y``, ``P1`` the live line ``y-1``,
``R0`` the reference line ``y``, ``R1`` the reference line ``y-1``, and
``x-1`` means ``max(x-1, 0)``.

Array compare
~~~~~~~~~~~~~

Pitch ``p`` (1 to 4 lines) comes from the live word's region. The centre is
line ``y-p``, compared with lines ``y-2p`` and ``y`` in the same column:

========================  =======================  ====================
step                      value                    width
========================  =======================  ====================
sum of neighbours         ``A + B``                ``sfixed(13 downto 0)``
average                   ``(A + B) / 2``          ``sfixed(12 downto -1)``
difference                ``C - (A + B) / 2``      ``sfixed(13 downto -1)``
========================  =======================  ====================

The result belongs to the centre word (line ``y-p``) and is valid only when
the border check passes:

* the live word follows at least ``64p`` words of its own swath that arrived
  in consecutive cycles right before it (a cycle without a word restarts the
  count, and so does the swath marker, whose word counts as the first);
* the regions of the three words are equal;
* the pitches stored with the centre and upper words equal the live ``p``.

The word count makes a result that pairs lines of two swaths, or lines on
both sides of a gap, fail. The stored pitch makes a result that pairs lines
written under another pitch fail. A result that fails is not written to the
crossbar, which then falls back to die-to-die for that word.

Die-to-die compare
~~~~~~~~~~~~~~~~~~

References arrive in the same order as live words, one reference word per
live word. The sub-pixel shift ``fx``, ``fy`` (register ``SHIFT``, each
``ufixed(-1 downto -4)``) and the region's gain ``g`` (``ufixed(0 downto -7)``)
are programmable.

==================================  ==============================================  =========================
step                                value                                           width
==================================  ==============================================  =========================
horizontal step, line ``y``         ``R0[x-1] - R0[x]``                             ``sfixed(13 downto 0)``
horizontal product                  ``fx * (R0[x-1] - R0[x])``                      ``sfixed(14 downto -4)``
horizontal result ``H0``            ``R0[x] + fx * (R0[x-1] - R0[x])``              ``sfixed(15 downto -4)``
same for line ``y-1``, ``H1``       ``R1[x] + fx * (R1[x-1] - R1[x])``              ``sfixed(15 downto -4)``
vertical step                       ``H1 - H0``                                     ``sfixed(16 downto -4)``
vertical product                    ``fy * (H1 - H0)``                              ``sfixed(17 downto -8)``
interpolated reference ``V``        ``H0 + fy * (H1 - H0)``                         ``sfixed(18 downto -8)``
gained reference                    ``g * V``                                       ``sfixed(20 downto -15)``
difference ``D``                    ``P - g * V``                                   ``sfixed(21 downto -15)``
==================================  ==============================================  =========================

(``fx``, ``fy`` and ``g`` enter as ``sfixed(0 downto -4)`` and
``sfixed(1 downto -7)``.) A live word whose reference word has not arrived
gets an invalid die-to-die result (score 0) and sets the lane's
``ref_missing`` flag.

Absolute compare
~~~~~~~~~~~~~~~~

The local background is the mean of the two pixels left of ``x`` on the live
line and of columns ``x-1`` and ``x`` on the previous live line:

==================================  ================================================  =========================
step                                value                                             width
==================================  ================================================  =========================
current-line pair                   ``P[x-2] + P[x-1]``                               ``sfixed(13 downto 0)``
previous-line pair                  ``P1[x-1] + P1[x]``                               ``sfixed(13 downto 0)``
sum of four                         both pairs                                        ``sfixed(14 downto 0)``
background                          sum / 4                                           ``sfixed(12 downto -2)``
difference ``D``                    ``P - background``                                ``sfixed(13 downto -2)``
==================================  ================================================  =========================

Detector choice and slots
~~~~~~~~~~~~~~~~~~~~~~~~~

Each region selects one detector (register ``DETECTOR``): none (score 0),
array, die-to-die or absolute. An array result that is not valid falls back
to die-to-die. The 32 chosen scores are numbered ``8n + i`` (lane ``n``,
pixel ``i``). Slot ``s`` carries chosen score ``SLOT[s]``; after reset
``SLOT[s] = s``. Slot ``s`` is ``res_data`` bits ``8s+7`` to ``8s``.

Every word that enters the top as part of a swath produces one result word
exactly ``LATENCY`` cycles later: the word is on the pixel pins in cycle
``n`` and its result is on the ``res_`` pins in cycle ``n + 144``, with
``res_valid`` high and ``res_line``, ``res_swath`` copied from the word. No
other cycle has ``res_valid`` high. The score of every pixel is that of its
own word, whatever detector was chosen, so array results for line ``y-p``
are delayed inside the crossbar until the line's own slot.

Configuration and swath switching
---------------------------------

Region tables (``REGION``, ``DETECTOR``), the slot map (``SLOT``) and the
sub-pixel shift (``SHIFT``) are written into staged copies. Each partition
loads its active copy from the staged one at a swath marker, so each swath is
scored with one configuration:

* each lane loads it for the marked word and every word after it;
* the crossbar loads it when the marked word leaves its retiming buffers, so
  the last words of the previous swath, still inside the buffers, keep their
  own configuration.

Between the two loads no staged copy may change. The top therefore performs
no partition write in the cycle in which ``pix_valid`` and ``pix_swath`` are
high at its pins, and none for ``SWITCH_HOLD`` cycles after that cycle. A
write held in this way waits, and the register port acknowledges it once it
is performed. A partition write performed in a cycle before the marker takes
effect at that marker. Reads are never held.

Lane
----

Each lane takes one band, ``PIXELS`` pixels and one region a cycle.

Array delay lines
  Two cascaded delay lines of 128 words give lines ``y-p`` and ``y-2p``. Each
  is two ``fakeregfile_128x64`` macros (128 bits a word), holding the 96 pixel
  bits, the word's region and its pitch in 102 bits. Both advance on valid
  words. The first is written with live words and read ``32p`` words back;
  the second is written with the first one's read data and read ``32p`` words
  back. A word is written one cycle after it is read, so a read never meets a
  write to the same address. The border check compares the macros' read data
  in the same cycle as the access, before the read data register. This is the
  only macro whose read data is not registered first.

Alignment buffer
  Reference words wait in a 128-word buffer (two ``fakeregfile_128x64``) of 96
  pixel bits and the line marker. Each live word takes the oldest word. A
  reference word serves a live word if it reaches the lane's pins at least two
  cycles before the live word does; both streams pass one top register, so
  the same holds at the top's pins.
  A live word that carries ``pix_line``, as received, and a reference word
  that does not carry ``ref_line``, or the reverse, sets the lane's
  ``ref_misaligned`` flag, and the die-to-die result of that word is invalid.
  When the buffer is empty, the live word's result is invalid and the lane
  owes a word: the next arriving reference word is dropped and returns its
  credit, so later words stay aligned. Die-to-die scores that need the missing
  word's reference (pixel 0 of the next word, and on the next line the same
  word and pixel 0 of the word after it) are not defined.

Previous reference line
  32 words of 138 bits (three ``fakeregfile_32x46``), written with each
  reference word after use and read for the same word of the next line.

Previous live line
  32 words (three ``fakeregfile_32x46``) of the live line, read for the
  absolute detector.

Credits
  The lane grants 128 initial credits, one pulse a cycle on ``ref_credit``,
  starting 16 cycles after its reset ends, then returns one credit for each
  reference word that leaves the alignment buffer or is dropped as owed. A
  reference word that arrives when every granted credit is used is dropped
  and sets ``ref_overrun``. The frame-store controller must reset its credit
  count with ``rst_n``.

All three detectors have the same depth. Their results for one word leave the
lane together with the word's region, markers and validity bits.

Crossbar
--------

Twelve retiming buffers of 128 words (one ``fakeregfile_128x64`` for each lane
and detector, eight 8-bit scores a word) delay every result to the fixed
latency. Die-to-die and absolute results are written one cycle after they
arrive and read 128 cycles after arrival. An array result for pitch ``p``
belongs to the word ``32p`` words earlier and is written to that word's
address, so it waits ``32(4-p)`` cycles; a result for ``p = 4`` bypasses its
buffer. Flop side arrays keep, for each lane and word, the region, the
die-to-die validity and the array valid bit (128 x 6 bits a lane). The array
valid bit is set on write, cleared on read and cleared by reset. A flop marker
array keeps ``pix_valid``, ``pix_line`` and ``pix_swath`` of each word.

Steering takes two steps: the region picks the detector for each lane word
(an invalid array result falls back to die-to-die), and each slot takes one
of the 32 chosen scores through the slot map.

Pipeline and latency
--------------------

======================================================  ======
stage                                                   cycles
======================================================  ======
top west input register (region looked up before it)    1
lane input register                                     1
delay-line access and read data register                1
detector arithmetic                                     6
lane output register                                    1
crossbar input register                                 1
retiming buffer read data register                      1
detector choice and fallback                            1
slot mux                                                2
crossbar output register                                1
line wait at pitch 4                                    128
total (bound 150)                                       144
======================================================  ======

The latency is the same for every region and pitch. The partitions' depths
are fixed, counted in clock edges from their input pins to their output pins:

* top, pixel pins to the lanes' ``pix_`` inputs: 1 (the west input register
  holds the word, its markers and its region);
* lane, ``pix_`` inputs to result outputs: 9 (input register, delay-line read
  data register, six arithmetic stages, output register). The delay-line read
  address is formed from the lane's input pins, so the macro latches it at the
  edge that loads the input register;
* crossbar, result inputs to ``res_`` outputs: 134 (input register, 128
  cycles in the retiming buffers up to their read data register, detector
  choice, two slot-mux stages, output register). An array result at pitch 4
  reaches the read data register stage straight from the input register.

A pipeline that holds no
valid word between swaths may stop its clock through its clock gate.

Clocks
------

==============  ===========  ==================================================
clock           frequency    use
==============  ===========  ==================================================
``clk``         1.35 GHz     everything but the register port; 100 MHz in ``shift``
``host_clk``    100 MHz      register port, asynchronous to ``clk``
==============  ===========  ==================================================

Each partition builds its tree from its ``clk`` pin, and the top's tree
balances the partitions' insertion delays against its own registers.
``host_clk`` is confined to the register-port block at the top. Clock gates
are ``ICGx1_ASAP7_75t_R`` behind ``dsel_clock_gate``, whose test enable is
``scan_en``. Synchronizers are two flops behind ``dsel_sync``.

The register port crosses to ``clk`` with a two-flop synchronizer on
``cfg_req``. Address, direction and write data are held stable by the host
and captured in ``clk`` as qualified data. The acknowledge crosses back with
a two-flop synchronizer, and read data is captured in ``host_clk`` when the
synchronized acknowledge rises.

Resets
------

Both resets are active low and may be asserted at any time. Core logic uses
synchronous reset.

``rst_n`` (core)
  Synchronized in ``clk`` by ``dsel_sync`` and sent to every partition through
  one register stage; each partition registers it again. It clears every
  pipeline, counter, flag, staged and active table (regions to 0, pitch 1,
  shift 0, gain 1.0, slot map to identity, ``SHIFT`` to 0), the row buffers and
  the credit state. The map macro keeps its contents. The row-0 buffer is
  fetched again after the reset. Pixel and reference words that arrive during
  reset are dropped, and credits are granted from 16 cycles after the reset
  ends. A register access is not performed while the core is in reset.

``host_rst_n`` (register port)
  Resets the register-port block in ``host_clk`` and, through a synchronizer
  in ``clk``, its core-side handshake flops. An access that the core had
  performed before the reset stays performed. The reset pin masks ``cfg_ack``
  at once, so it is low for the whole reset, and no request is taken.

Minimum lengths: ``rst_n`` low for 16 ``clk`` cycles, ``host_rst_n`` low for 4
``host_clk`` cycles, both with their clocks running. These cover the two
synchronizer stages, the reset register stages into the partitions, and the
handshake flops on both sides.

Register port and core reset
  The core-side handshake keeps two facts: the access is requested (set when
  the synchronized ``cfg_req`` rises, cleared by ``host_rst_n``) and the access
  is performed (its acknowledge, held until ``cfg_req`` falls). A core reset
  during an access that is requested but not performed cancels the partial
  work; the access is performed from the start after the reset ends, and only
  then is ``cfg_ack`` raised. An access that was acknowledged before or
  during a core reset has completed; a register it wrote is then cleared by
  the reset, while a map entry keeps the value written.

Idle time before a swath
  After ``rst_n`` rises, the first swath marker may arrive no earlier than
  256 ``clk`` cycles later. This covers the reset synchronizer and register
  stages (4 cycles), the 16 cycles before the first credit, the 128-cycle
  credit grant, the frame store's round trip through the south registers
  (about 6 cycles) and the row-0 fetch (under 40 cycles, done in parallel).
  After a map write to entries 0 to 15 the host waits for
  ``STATUS.row0_ready`` before it starts a swath.

Test
----

Full scan with ``SDFH`` flops, whose only output is inverted, so chains
invert. In ``shift`` both clocks run at 100 MHz with ``scan_en`` and
``test_mode`` high; in ``func`` both are low. Chains never mix clocks, hold at
most 2,000 flops and never end on a synchronizer's first stage. Each partition
has eight chains and the top four, 44 in all, on ``scan_in[43:0]`` and
``scan_out[43:0]``: lane ``n`` on bits ``8n+7`` to ``8n``, the crossbar on bits
39 to 32 and the top on bits 43 to 40. Scan ports stand in the RTL with their
outputs tied low; the chains are stitched in the layout.

Floorplan
---------

The outline is an L. The host interface takes the north-east corner, a third
of the width and 40% of the height, and the block has no rows, cells, pins or
wires there.

* The four lanes are horizontal strips over the west two-thirds, ``u_lane0``
  at the north, one hardened layout placed without mirroring. Each takes its
  band from the west edge, and results leave at its east end.
* The map stands upright beside the lanes' east ends, its east edge against
  the notch's west edge. The map control, ECC and prefetch sit in the channel
  between the lanes and the map, and the ``host_clk`` logic in that channel
  and over the map, next to the north pins.
* The lower arm under the notch holds the crossbar alone, with the output
  buffers along its east edge. The crossbar's east edge lies 3.15 um inside
  the die's, so that its supply point falls on the same phase of the top's M7
  straps as the lanes'.
* Lane results come down beside and over the map on M5 and M7 and cross it
  eastward on M6 below the notch.
* Channels run along the west, south and north edges, between the lanes, on
  both sides of the map, over the map and along the crossbar's east edge. No
  channel is wider than 12 um.
* Pins: pixels west, each band at the height of its lane; references south,
  under the lanes; results on the lower arm's east edge; register port,
  clocks, resets and test ports north over the west two-thirds. No pin sits on
  the notch's edges or on the south edge east of the lanes.

The map's height and the channels under and over it set the die's height of
180 um, which the four lanes and the channels between them fill. The
crossbar, as tall as the lower arm less the south channel, sets the die's
width through its area, and the lanes take the width that is left. Each
lane's core is sized for 63% utilization and the crossbar's for 52%. The
equations and their solution are in the floorplan notes (section Outline
equations), the channels' widths in the same notes (section Channels), and the
built outline's coordinates in the integration notes (section Outline).

Layers and power
  Partitions route signals and supplies on M1 to M6 and expose supply pins on
  M6; the top adds M7 and crosses partitions only on M7. Static IR drop is 3%
  per rail, shared as 1% inside each partition and 2% in the top. SRAM power
  is taken as 1.5 mW per 128x64, 0.6 mW per 32x46 and 2.5 mW for the map.

Boundaries and budgets
  Partition boundaries are registered on both sides. A lane-to-crossbar path
  has one cycle, 40% for the lane, 20% for the top's wire and 40% for the
  crossbar. Pixel and reference inputs meet a top register first. SLVT cells
  are at most 35% of all levels together.
