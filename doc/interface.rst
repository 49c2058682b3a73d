tarifa-dsel interface
=====================

This note gives what is seen at the ports and the registers of ``tarifa_dsel``
and of its two partitions. Behaviour behind them is in the specification
("tarifa-dsel specification").

Top ports
---------

All ports but the register port and ``host_clk``, ``host_rst_n`` are timed on
``clk``.

=====================  =====  ======  ==============================================================
port                   dir    width   meaning
=====================  =====  ======  ==============================================================
``clk``                in     1       core clock, 1.35 GHz
``rst_n``              in     1       core reset, active low, asynchronous to ``clk``
``host_clk``           in     1       register-port clock, 100 MHz
``host_rst_n``         in     1       register-port reset, active low, asynchronous to ``host_clk``
``pix_valid``          in     1       a pixel word is present
``pix_line``           in     1       first word of a line
``pix_swath``          in     1       first word of a swath (with ``pix_line``)
``pix_data``           in     384     band ``n`` in bits ``96n+95`` to ``96n``, pixel ``i`` of it in ``12i+11`` to ``12i``
``ref_valid``          in     4       a reference word for band ``n`` is present
``ref_line``           in     4       first reference word of a line, band ``n``
``ref_data``           in     384     reference words, laid out as ``pix_data``
``ref_credit``         out    4       one pulse returns one credit of band ``n``
``res_valid``          out    1       a result word is present
``res_line``           out    1       ``pix_line`` of the word scored
``res_swath``          out    1       ``pix_swath`` of the word scored
``res_data``           out    256     slot ``s`` in bits ``8s+7`` to ``8s``
``cfg_req``            in     1       register request (``host_clk``)
``cfg_write``          in     1       1 write, 0 read
``cfg_addr``           in     16      word address
``cfg_wdata``          in     32      write data
``cfg_ack``            out    1       acknowledge (``host_clk``)
``cfg_rdata``          out    32      read data, valid while ``cfg_ack`` is high
``scan_en``            in     1       scan shift enable
``test_mode``          in     1       test mode
``scan_in``            in     44      scan chain inputs
``scan_out``           out    44      scan chain outputs
=====================  =====  ======  ==============================================================

An input is read only under its qualifier, and may take any value, unknown
included, at other times:

* ``pix_line``, ``pix_swath`` and ``pix_data`` in cycles with ``pix_valid``
  high;
* ``ref_line[n]`` and band ``n`` of ``ref_data`` in cycles with
  ``ref_valid[n]`` high;
* ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` while ``cfg_req`` is high;
* ``scan_in`` while ``scan_en`` is high.

Once both resets have ended, no output but ``scan_out`` is unknown.
``cfg_rdata`` holds the data of the last access, which is unknown only after a
read of a map entry never written since power-up. ``host_rst_n`` clears it to
0. ``test_mode`` reaches the partitions' pins but drives no logic in this
revision. ``scan_out`` is tied to 0 in the RTL and carries the last flop of
each chain in the layout.

Pixel and result streams
~~~~~~~~~~~~~~~~~~~~~~~~

A swath is carried one word a cycle; lines are exactly 32 words. The result
word of the word on the pixel pins in cycle ``n`` is on the result pins in
cycle ``n + 144``. ``res_line``, ``res_swath`` and ``res_data`` are 0 in
cycles with ``res_valid`` low.

A detector's score is its difference, scaled by the score shift of the
word's region (``REGION[r]`` bits ``[4:2]``) and narrowed to 8 bits
("tarifa-dsel specification", section Detectors). Release 1.0 truncates.
Release 1.1 rounds to the nearest step, ties to even, for either sign of the
difference. The ports, the registers and their reset values, ``ID``
included, are the same in both releases, so the host cannot tell them apart
on the register port.

Reference stream and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Band ``n`` sends a reference word (``ref_valid[n]``, ``ref_line[n]``,
``ref_data`` bits ``96n+95`` to ``96n``) only while it holds a credit. The
frame-store controller resets its count to 0 with ``rst_n`` and adds one for
each cycle with ``ref_credit[n]`` high.

After a core reset each lane grants 128 credits, one pulse a cycle in
consecutive cycles. The first pulse is on ``ref_credit[n]`` from the 20th
rising ``clk`` edge after ``rst_n`` rises at the top's pins (16 cycles after
the lane's own reset input rises). From then on the lane returns one credit
for each reference word that leaves its alignment buffer or is dropped as
owed, at most one pulse a cycle.

Each reference word belongs to the live word of the same band in the same
position of the stream, and the frame store sends a swath's references ahead
of its pixels, up to the 128 words that the credits allow. A reference word
serves its live word if it reaches the top's pins at least two cycles before
it. ``ref_line[n]`` marks the first word of each reference line.

Register port
~~~~~~~~~~~~~

A four-phase handshake on ``host_clk``:

1. the host sets ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``, and raises
   ``cfg_req``; the three stay stable while ``cfg_req`` is high;
2. the block performs the access and raises ``cfg_ack``; for a read,
   ``cfg_rdata`` is valid from that cycle while ``cfg_ack`` is high;
3. the host drops ``cfg_req``;
4. the block drops ``cfg_ack``; the host may then raise ``cfg_req`` again.

With ``clk`` at 1.35 GHz and the core free, ``cfg_ack`` rises four
``host_clk`` cycles after ``cfg_req`` rises and falls four cycles after
``cfg_req`` falls, so a whole access takes about eight. The acknowledge comes
later while a partition write is held after a swath marker (until
``SWITCH_HOLD`` core cycles after the last marker, so back-to-back swaths of up
to five lines hold it while they last) or a map access waits for the prefetch
(up to 40 core cycles), and an access to a register waits for the whole of a
core reset. After a write, ``cfg_rdata`` reads 0. Addresses that no register
occupies read as 0 and ignore writes. Outside the four ranges given under
Registers they are acknowledged at once, also during a core reset; inside a
range they wait as its registers do.

Reset cases
~~~~~~~~~~~

==================================  ==========================================================================
case                                outcome
==================================  ==========================================================================
``rst_n`` low                       pixel and reference words dropped; no credit; results stop; requests
                                    inside the four ranges are held until the reset ends, then performed
``rst_n`` low during an access      not yet performed: performed after the reset, then acknowledged;
                                    already acknowledged: stays acknowledged with its read data until
                                    ``cfg_req`` falls; a register it wrote is cleared, a map entry is kept
``host_rst_n`` low                  ``cfg_ack`` low; no request is taken; the core keeps running and
                                    scoring; an access already performed by the core stays performed,
                                    one not yet begun is dropped (see Where requests meet)
first cycle after ``rst_n`` ends    a register request is performed; pixel words are ignored until a word
                                    with ``pix_swath``; the credit grant starts (see Reference stream and
                                    credits)
first cycle after ``host_rst_n``    a request raised in that cycle is taken once ``host_rst_n`` has passed
                                    its two-flop synchronizer, at the third ``host_clk`` edge after the rise
                                    (the fourth if the rise comes too close to the first edge), and is
                                    acknowledged up to two cycles later than the usual four
both low                            both sets of effects; neither needs the other to end first
==================================  ==========================================================================

Minimum reset lengths are 16 ``clk`` cycles for ``rst_n`` and 4 ``host_clk``
cycles for ``host_rst_n``, with both clocks running. ``clk`` must run during a
host reset too, because the reset reaches the core side of the handshake
through a synchronizer in ``clk``. The first swath marker after ``rst_n`` rises
comes at least 256 ``clk`` cycles later.

Registers
---------

Registers are 32 bits at word addresses. Bits not listed read as 0, and
writes to read-only registers are ignored. Staged tables take effect at the
next swath marker (see the specification), and a read of a staged register
returns the staged value. After ``rst_n`` every register holds its reset
value.

Top (``0x0000`` to ``0x00FF``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  ================  ======  ===========  =====================================================
address     name              access  reset        fields
==========  ================  ======  ===========  =====================================================
``0x0000``  ``ID``            R       0x0D5E_0A01  block identifier, revision A
``0x0001``  ``STATUS``        R       0            ``[0]`` row0_ready, ``[1]`` switch_pending (a partition
                                                   write would wait), ``[2]`` stream_enabled (a swath
                                                   marker has arrived since the core reset)
``0x0002``  ``ERROR``         R/W1C   0            ``[0]`` stream, ``[1]`` too_long, ``[2]`` ecc_corrected,
                                                   ``[3]`` ecc_uncorrectable, ``[4]`` row0_not_ready
``0x0003``  ``ECC_INJECT``    R/W     0            ``[5:0]`` first stored bit to flip, ``[6]`` enable first,
                                                   ``[13:8]`` second stored bit, ``[14]`` enable second;
                                                   applied to the next map write, then cleared
==========  ================  ======  ===========  =====================================================

``ERROR.ecc_corrected`` and ``ERROR.ecc_uncorrectable`` are set by every map
read, the prefetch's as well as the host's. The other bits are set as the
specification gives ("tarifa-dsel specification", sections Pixel stream and
Region prefetch).

Map (``0x8000`` to ``0x87FF``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Entry ``e`` at ``0x8000 + e``, read and written as 32 data bits. A read
returns the corrected data, or the stored data bits on an uncorrectable
error. A map access waits for free cycles of the prefetch.

Lanes (``0x1000`` to ``0x14FF``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane ``n`` answers at ``0x1000 + 0x100 n + offset``. A write to
``0x1400 + offset`` goes to all four lanes; a read there returns lane 0.

==========  ================  ======  ===========  =====================================================
offset      name              access  reset        fields
==========  ================  ======  ===========  =====================================================
``0x02``    ``LANE_ERROR``    R/W1C   0            ``[0]`` ref_overrun (word without credit),
                                                   ``[1]`` ref_missing (needed word not there),
                                                   ``[2]`` ref_misaligned (line markers differ)
``0x10+r``  ``REGION[r]``     R/W     0x8000       staged; ``[1:0]`` pitch minus 1, ``[4:2]`` score
                                                   shift, ``[15:8]`` die-to-die gain (``ufixed(0 downto
                                                   -7)``, 0x80 is 1.0)
``0x40``    ``SHIFT``         R/W     0            staged; ``[3:0]`` fx, ``[7:4]`` fy, in sixteenths
==========  ================  ======  ===========  =====================================================

Crossbar (``0x2000`` to ``0x20FF``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  ================  ======  ===========  =====================================================
offset      name              access  reset        fields
==========  ================  ======  ===========  =====================================================
``0x10+r``  ``DETECTOR[r]``   R/W     0            staged; ``[1:0]`` 0 none, 1 array, 2 die-to-die,
                                                   3 absolute
``0x20+s``  ``SLOT[s]``       R/W     ``s``        staged; ``[4:0]`` chosen score ``8n+i`` for slot ``s``
==========  ================  ======  ===========  =====================================================

Where requests meet
~~~~~~~~~~~~~~~~~~~

Where two requests meet on one register, memory, buffer or slot, the outcome
is as below. Two register accesses never meet, because the register port
carries one access at a time.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - A partition write (any write inside the lanes' or the crossbar's
       range) and a swath marker at the top's pins in the same cycle, or a
       partition write in the ``SWITCH_HOLD`` cycles after a marker
     - The write waits until ``SWITCH_HOLD`` cycles have passed after the
       marker's cycle, and applies from the marker after that. A further
       marker inside the hold starts it again.
   * - A write to a staged register (``REGION``, ``SHIFT``, ``DETECTOR``,
       ``SLOT``) while a swath runs, outside the hold
     - The staged copy changes at once. The running swath keeps its active
       copy, and the new value applies from the next marker. Of two writes to
       one register before a marker, the later one applies.
   * - A read of a partition register inside the hold
     - The read is not held.
   * - A write to ``ERROR`` or ``LANE_ERROR`` in the cycle in which the
       hardware sets a bit
     - The set wins, and the bit stays 1.
   * - A core reset and a register request
     - See Reset cases.
   * - A core reset during a map write that the reset returns to pending
     - The reset clears ``ECC_INJECT``, so the write is performed after the
       reset without the injected flips.
   * - A host reset and a request that the core has not performed
     - A request that the core has not begun (a write held after a marker,
       say) is dropped and never acknowledged. One that the core has begun
       when the reset reaches the core side, two ``clk`` edges after
       ``host_rst_n`` falls, may still take effect without an acknowledge.
       Which of the two happens is not defined, so the host repeats after a
       host reset every write that it needs.
   * - A map access and the prefetch in the same cycle
     - The next-row fetch goes first, then the row-0 fill, then the host. The
       access takes the next cycle that both leave free, at most 40 cycles
       later.
   * - A map write during a swath
     - The entry applies to every tile row fetched after the write. A row
       already in the current-row or next-row buffer keeps the old entry until
       it is fetched again.
   * - A map write to entries 0 to 15, at any time
     - ``STATUS.row0_ready`` falls, and the row-0 fill starts again after the
       write. ``row0_ready`` rises only once the new fill has read all 16
       entries.
   * - A swath marker while ``STATUS.row0_ready`` is low
     - ``ERROR.row0_not_ready`` is set. The swath's first tile row takes what
       the row-0 buffer holds, a mix of old and new entries, so its regions
       are not defined.
   * - A swath marker while a next-row fetch runs
     - The fetch is abandoned and tile row 1 is fetched for the new swath.
   * - ``ECC_INJECT`` naming one stored bit twice
     - The two flips cancel, and the entry is written without error. Indices
       39 to 63 name no stored bit and flip nothing.
   * - A swath marker inside a line (fewer than 32 words since the last line
       start)
     - ``ERROR.stream`` is set and the new swath starts at that word.
   * - A reference word sent without a credit
     - The lane drops the word, stores nothing, returns no credit and sets
       ``LANE_ERROR.ref_overrun``. Later words keep their alignment.
   * - A live word that finds the alignment buffer empty, because its
       reference word reaches the top's pins less than two cycles ahead of it
       or not at all
     - The live word's die-to-die result is invalid and
       ``LANE_ERROR.ref_missing`` is set. Its reference word, the next to
       reach the lane, is dropped and its credit returned, so later words stay
       aligned.
   * - Two slots that name the same chosen score
     - Both carry that score. A slot carries exactly one chosen score, so the
       lanes never compete for a slot.

Partition ports
---------------

Every partition port is registered inside the partition, except the
delay-line read address path from ``pix_region`` (see the specification).

``dsel_lane``
~~~~~~~~~~~~~

=====================  =====  ======  ==============================================================
port                   dir    width   meaning
=====================  =====  ======  ==============================================================
``clk``, ``rst_n``     in     1       core clock; reset, active low, synchronous (from the top's register)
``pix_valid``          in     1       live word present
``pix_line``           in     1       first word of a line
``pix_swath``          in     1       first word of a swath
``pix_data``           in     96      live word
``pix_region``         in     4       the live word's region
``ref_valid``          in     1       reference word present
``ref_line``           in     1       first reference word of a line
``ref_data``           in     96      reference word
``ref_credit``         out    1       credit pulse
``res_valid``          out    1       a result word (the word of ``res_region``)
``res_line``           out    1       marker of that word
``res_swath``          out    1       marker of that word
``res_region``         out    4       region of that word
``res_d2d``            out    64      die-to-die scores of that word
``res_d2d_valid``      out    1       die-to-die result valid
``res_abs``            out    64      absolute scores of that word
``res_array``          out    64      array scores of the centre word, ``32p`` words earlier
``res_array_valid``    out    1       array result passed the border check
``res_array_pitch``    out    2       pitch minus 1 of the array result
``cb_req``             in     1       register-bus access to this lane, one cycle
``cb_write``           in     1       1 write
``cb_addr``            in     8       offset
``cb_wdata``           in     32      write data
``cb_rdata``           out    32      read data, loaded two edges after ``cb_req`` was launched
``scan_en``            in     1       scan shift enable
``test_mode``          in     1       test mode
``scan_in``            in     8       scan chain inputs
``scan_out``           out    8       scan chain outputs
=====================  =====  ======  ==============================================================

``dsel_xbar``
~~~~~~~~~~~~~

The lane ports of ``dsel_lane`` appear four times, lane ``n`` in the ``n``-th
slice of each bus: ``lane_valid[3:0]``, ``lane_line[3:0]``,
``lane_swath[3:0]``, ``lane_region[15:0]``, ``lane_d2d[255:0]``,
``lane_d2d_valid[3:0]``, ``lane_abs[255:0]``, ``lane_array[255:0]``,
``lane_array_valid[3:0]``, ``lane_array_pitch[7:0]``. The crossbar reads the
markers and validity of lane 0 only. Its outputs are ``res_valid``,
``res_line``, ``res_swath`` and ``res_data[255:0]``, and it has ``clk``,
``rst_n``, the ``cb_`` bus, ``scan_en``, ``test_mode``, ``scan_in[7:0]`` and
``scan_out[7:0]`` as the lane has.

Register bus
~~~~~~~~~~~~

The top drives ``cb_req`` (one select per partition), ``cb_write``,
``cb_addr`` and ``cb_wdata`` from registers for one cycle, launched at edge
``E``. A partition takes them at edge ``E+1``, where a write lands in its
target register. For a read it loads ``cb_rdata`` from a register at edge
``E+2`` and holds it 0 in every other cycle. The top captures ``cb_rdata`` at
edge ``E+3``. The crossbar lies across the die from the register port, so
its bus passes one register stage each way inside the top; at the
crossbar's pins the timing is the same, counted from the stage's edge.

A write that lands at the edge at which the partition loads its active tables
(a swath marker at a lane's ``pix_`` pins, or the marked word leaving the
crossbar's retiming buffers) is not taken into the active copy. It applies
from the following switch. Inside ``tarifa_dsel`` the top's hold-off keeps
this case from arising.
