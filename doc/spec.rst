Page recompression engine specification
=======================================

The page recompression engine (top module ``pce``) rebuilds a compressed 4 KB page whose new contents no longer
fit its allocation. It receives the old compressed page, expands it into a page image with the page's old
dictionary, counts the page's repeated 32-bit words in a banked count table, chooses up to 64 of them as the new
dictionary, re-encodes every line against it and sends the recompressed page with a new size class. The block is
built flat in ASAP7 for a 1.0 GHz core clock, and the memory-tiering controller carries two of them.

The ports, registers, resets and the outcome of every case in which requests meet are given in
``doc/interface.rst``. This document gives the page format, the algorithms, the pipeline, the memories, and the
floorplan and clocking.

Page format
-----------

A page holds 1,024 words of 32 bits, as 64 lines of 16 words. Line ``i`` holds words ``16i`` to ``16i + 15``.
A compressed page is a sequence of 256-bit beats. Within a beat, bit 0 is the first bit, and a beat holds eight
32-bit granules, granule ``g`` in bits ``[32g + 31 : 32g]``.

.. list-table::
   :header-rows: 1

   * - Beats
     - Contents
   * - 0
     - header
   * - 1
     - line-size table
   * - 2 to ``1 + ceil(D / 8)``
     - dictionary of ``D`` words, word ``d`` in granule ``d mod 8`` of beat ``2 + d / 8``, unused granules 0
   * - the rest
     - the 64 lines, one after another, as a stream of granules, the last beat filled up with zero granules

Header beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Input page
     - Output page
   * - ``[15:0]``
     - magic
     - must be ``0x5043``
     - ``0x5043``
   * - ``[19:16]``
     - size class
     - ignored
     - new size class, 1 to 9
   * - ``[26:20]``
     - dictionary count ``D``
     - 0 to 64
     - 0 to 64
   * - ``[60:32]``
     - page address
     - ignored
     - from the descriptor
   * - ``[71:64]``
     - tag
     - ignored
     - from the descriptor
   * - ``[79:72]``
     - length in beats
     - ignored
     - beats of this output page
   * - other
     -
     - ignored
     - 0

The line-size table gives line ``i`` a 4-bit code in bits ``[4i + 3 : 4i]``. Code ``c`` below 15 means an encoded
line of ``c + 1`` granules. Code 15 marks a raw line of 16 granules, which are the line's 16 words in order.

An encoded line of ``n`` granules is the number ``L = (P << 32) | T`` cut into ``n`` granules, lowest first. ``T``
holds the 16 two-bit tags, word ``j``'s tag in bits ``[2j + 1 : 2j]``. ``P`` is the concatenation
``{f0, f1, ..., f15}`` of the words' payloads, with word 0's payload at the most significant end and word 15's in
the lowest bits:

.. list-table::
   :header-rows: 1

   * - Tag
     - Format
     - Payload
     - Word
   * - 0
     - zero
     - none
     - 0
   * - 1
     - narrow
     - 8 bits ``v``
     - ``v``, zero-extended
   * - 2
     - dictionary
     - 6 bits ``d``
     - dictionary word ``d``
   * - 3
     - raw
     - 32 bits
     - the payload

So ``n = ceil((32 + S) / 32)``, where ``S`` is the sum of the payload widths, and bits above ``32 + S`` are 0. A
decoder takes word 15's payload from the lowest bits of ``P`` first and works up to word 0, so that every field
sits at a fixed position once the ones below it have been shifted out. On input, bits above ``32 + S``, unused
dictionary granules and the fill granules of the last beat are ignored.

For example, a line whose words are all 0 but word 3 (``0x00000041``) and word 9 (``0x12345678``) has
``T = 0x000C0040``, ``P = (0x41 << 32) | 0x12345678``, ``S = 40`` and ``n = 3``: granules ``0x000C0040``,
``0x12345678`` and ``0x00000041``.

Encoding rule
-------------

The output page is fully determined by the input page, the headroom and the new dictionary that the block
chooses. Each word ``w`` is coded in the first format that applies: zero if ``w = 0``; narrow if ``w[31:8] = 0``;
dictionary if ``w`` is dictionary word ``d`` and its encode lookup was issued before the encode cap; otherwise raw.
A line whose encoding would need 16 or more granules is sent raw, with code 15. Every other line is sent encoded.

The new dictionary holds at most 64 words. Each of them is neither zero nor narrow, occurs at least twice in the
page, and has a hash bucket (below) that no other dictionary word has. Which words are chosen, and in which order,
depends on the lane schedule and the caps, and a verifier takes it from the output page. The count is fixed in one
case: when no two distinct wide words of the page share a bucket, at most 64 of them repeat, at most 8 of the
repeated ones or all of them lie in one count-table bank, and the build is not capped, every repeated wide word
joins the dictionary. Otherwise a repeated word can be dropped at the chain limit or with the pending buffer full.
A page without a repeated wide word gets an empty dictionary.

The output length is ``B = 2 + ceil(D / 8) + ceil(G / 8)`` beats, where ``G`` is the sum of the 64 lines' granule
counts. The size class is ``min(9, ceil((32 B + H) / 512))``, where ``H`` is the
page's headroom in bytes, and ``headroom_short`` is set when ``32 B + H > 4608``. The largest page, 64 raw lines and
a full dictionary, is 138 beats, 4,416 bytes, so class 9 (4,608 bytes) holds every page. In-place encoding never
has to fall back to the plain page, because a raw line is kept as it was decoded.

Hash and count table
--------------------

Word ``w`` hashes to the 9-bit bucket ``h = w[8:0] ^ w[17:9] ^ w[26:18] ^ {4'b0, w[31:27]}``. Its count-table
bank is ``h[1:0]`` and its home row ``h[8:2]``. For example ``0x3F800000`` has ``h = 0x1E7``, bank 3, row 121.

Each of the four banks is a 128 x 64 memory with a valid flip-flop for each row. A row holds one entry:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:0]``
     - word
   * - ``[39:32]``
     - count, saturating at 255
   * - ``[46:40]``
     - link, a row of the same bank
   * - ``[47]``
     - link valid
   * - ``[53:48]``
     - dictionary index (encode only)
   * - ``[54]``
     - dictionary valid (encode only)
   * - ``[63:55]``
     - 0

Colliding words are chained within their bank with coalesced links: a new entry takes the highest-numbered free
row of the bank, whose valid bit is 0, so a chain can pass through another bucket's home row. Lookups compare the
whole word, so this never gives a wrong match. The chain probe limit is 2: a word is looked for at its home row
and at most one linked row, and is inserted only at one of those two depths.

A build probe carries a word ``w`` and its multiplicity ``m`` (equal words merged in the lane, see "Lanes") and
has this outcome at row ``r`` and depth ``p``:

.. list-table::
   :header-rows: 1

   * - Row ``r``
     - Outcome
   * - invalid (home row only)
     - write ``{w, count m}`` at ``r``; counted
   * - holds ``w``
     - count ``+= m``; counted
   * - another word, link valid, ``p = 1``
     - retry at the link row, depth 2, in the lane's next slot for the bank
   * - another word, no link, ``p = 1``
     - take free row ``f``, write ``{w, count m}`` at ``f`` and the link ``f`` into ``r``; counted. With no free row,
       or with the pending buffer full, nothing is written and the word is dropped
   * - another word, ``p = 2``
     - dropped
   * - invalid, ``p = 2`` (cannot happen while links only point at valid rows)
     - dropped, nothing written

A dropped word is not counted, so counts never exceed the truth. When a count goes from below 2 to 2 or more, the
bank sends the word to the dictionary unit.

The bank takes one probe a cycle and updates rows in a read-modify-write pipeline. Every probe sees the result of
every probe that the bank took before it, in every cycle. Three sources are forwarded into the compare stage, in this
order: the result register (the previous probe's new value of its row), the four pending-buffer entries, and the write
of the cycle before, which the memory missed because it took the read address at the same edge. Row matches are
computed a cycle early and registered, so the memory's data passes a single 2:1 multiplexer.

Chain extension writes two rows in one cycle. The link goes into the probed row through the write port, and the new
entry goes into the lowest free slot of a four-entry pending buffer, with its row's valid bit set at once. The buffer is
full when all four slots are taken at the start of the compare cycle, and an extension is then dropped. The lowest
occupied slot drains in any cycle in which the write port is free. A later probe that writes a pending row takes that
entry out of the buffer, so a stale entry never drains over a newer value. The buffer is emptied before the table is
cleared, and the table is cleared at the start of build and again between build and encode.

The dictionary unit gives a word the next index if the dictionary holds fewer than 64 words, the word's bucket is
not yet set in the dictionary mask (a 512-bit flip-flop map of the buckets that hold a dictionary word), and the
write queue in front of the new-dictionary memory has room. Otherwise the word gets no index. Words of several
banks in one cycle are taken in bank order 0 to 3. The queue holds eight words and writes one a cycle.

Between build and encode, all valid bits are cleared in one cycle, and every dictionary word ``d`` is written at its
home row as ``{w, dictionary valid, index d}``. Since no two dictionary words share a bucket, this never collides,
and an encode lookup is a single read of the home row. It hits if the row is valid, holds the word and has its
dictionary bit set.

Passes and caps
---------------

A page passes through receive and decode, build, dictionary move, encode, and pack. The count table serves one
page at a time in build, move and encode, and sets the rate.

.. list-table::
   :header-rows: 1

   * - Pass
     - Length for one page at 4 lanes
   * - receive and decode
     - about 260 cycles (1 word a cycle in each lane), overlapped with the previous page's count-table passes
   * - build
     - until every lane has resolved its words; probes stop at 400 cycles (the build cap), and those in flight end
       by about 416
   * - drain and clear
     - pending buffers, dictionary queue and probe pipeline, about 6 cycles
   * - dictionary move
     - one word a cycle and 4 of pipeline, at most 68 cycles
   * - encode
     - until every lane has coded its lines, at most about 300 cycles (the encode budget); lookups stop at the encode
       cap, at 260 cycles at the latest
   * - write drain
     - 2 cycles
   * - pack
     - from the first beat to the last, 320 cycles for a 10-beat page and 378 for a 137-beat one with
       ``media_out_ready`` held high, overlapped with the next page's build

The build cap comes from the busiest lane-bank pair. A lane owns a given count-table bank once every 4 cycles, so in
400 cycles each of the 16 lane-bank pairs has 100 probe slots. A page of 1,024 distinct words gives each pair
64 words on average and about 86 at three standard deviations, and with about one word in four needing a second
probe at the chain limit of 2, the busiest pair needs about 108 slots. The cap of 400 cuts only that tail, which costs
compression and never correctness.

A lane codes a line in about 12 cycles when it waits for no lookup, so its 16 lines take about 195 cycles. Encode
looks up only words whose bucket is set in the dictionary mask, which is at most 64 of 512 buckets, so a page of
distinct words issues about 1,024 x 64 / 512 = 128 lookups, 8 for each pair, and equal words in a lane's window
share one lookup. The encode cap is reached as soon as the lines that the busiest lane has still to read would run
the pass past its budget. This estimate counts 12 cycles for each such line and 40 for the lines in the buffers and
the pipeline, and the budget is 108 + 12 x 16 = 300 cycles: the time to code a lane's lines one after another and
108 cycles of waiting for lookups. So the cap comes 260 cycles into the pass at the latest, which gives each pair 65
slots, and a page whose lookups delay no line never reaches it. From the cap on, no word enters a lane's window, so
every line still to come is coded in about 12 cycles.

With the build cap and the probes in flight, 6 cycles of drain and clear, 68 of move, 300 of encode and 2 of write
drain, the count table is busy for at most about 790 cycles a page. The previous page's pack can slow encode only
while it still runs, which is when build and move were short, and it has ended about 400 cycles after that page's
passes. A stream of pages whose every probe and lookup goes to count-table bank 0, with 64 dictionary words, reaches
both caps and completes a page every 753 to 770 cycles (bench test ``one_bank``).

A page with at most 16 wide words never reaches the build cap. It can reach the encode cap when its lookups hold
back one lane's lines, for example eight wide words of one bank in the lane's first line and again in its last.

Words unresolved at the build cap are counted in ``BUILD_UNPROBED``. Dictionary candidates whose lookup had not
been issued at the encode cap are coded raw and counted in ``ENCODE_UNPROBED``.

The rate of one page every 800 cycles is rated at four lanes. At other lane counts a lane codes
``ceil(64 / LANES)`` lines and the encode budget is 108 cycles plus 12 for each of them, so the count table is busy
for at most about 860 cycles a page at three lanes, 750 at five and 725 at six. The one-bank stream completes a page
every 828 cycles at three lanes, 725 to 730 at five and 703 to 708 at six (``make rate-lanes``).

Page image and lane schedules
-----------------------------

The page image holds two pages (slots 0 and 1) in 8 banks of 128 x 64. Word ``j`` (64 bits, page words
``16i + 2j`` in the low half and ``16i + 2j + 1`` in the high half) of line ``i`` of slot ``s`` is stored in bank
``(i + j) mod 8`` at row ``64 s + i``. An encoded line is written back over its own row in the same places, its
granule ``g`` in the half ``g mod 2`` of word ``g / 2``. A raw line is not written back.

A global cycle count ``t`` fixes the schedule. In cycle ``t``, lane ``k`` owns page bank ``(t + k) mod 8`` for reads
and, separately, for writes, and owns count-table bank ``(t + k) mod M`` when that value is below 4, where
``M = max(LANES, 4)``. Above four lanes a lane owns no count-table bank in some cycles. A lane only ever requests the
bank that it owns, so no bank port gets two requests in a cycle, the crossbars never arbitrate, and both latencies
are fixed.

A lane moves a whole line through its page port in a burst of 8 consecutive cycles, in which it reads or writes
word ``(t + k - i) mod 8`` of line ``i`` in cycle ``t``. Each lane port has one read and one write burst at a time.
Lane ``k`` decodes, builds and encodes lines ``i`` with ``i mod LANES = k``, and the packer reads line ``i`` through
lane port ``i mod LANES``. The packer's reads take precedence over the lane's own reads, and encode write-backs over
decode writes, for a whole burst.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Page-bank read, 4 cycles exactly
     - Count-table lookup, 5 cycles exactly
   * - 0 to 1
     - lane request register to crossbar register at the die centre
     - lane request register to request register beside the bank
   * - 1 to 2
     - crossbar register to bank register beside the memory
     - request register to memory address pins
   * - 2 to 3
     - bank register to memory address pins
     - memory access, compare and forwarding into the bank's result register
   * - 3 to 4
     - memory access, wire back to the centre and 8:1 return mux into the lane's data register
     - result register to the return crossbar register
   * - 4 to 5
     -
     - return register to the lane's result register

A write passes the same three registers as a read and is written at the edge at which a read issued in the same
cycle takes its address, so that read returns the old data and a read issued in any later cycle sees the write. A pass that reads what another pass wrote starts at least 4 cycles after that pass's last write.

Lanes
-----

A decode lane takes one line at a time from the receive unit, expands one word a cycle (word 15 first), looks up
dictionary words in its own copy of the old dictionary, and writes the decoded line to the page image in one burst,
while it expands the next line.

An encode lane serves the build and encode passes. It reads its lines in bursts into two line buffers, so that one
line is taken apart while the next arrives. In build, it passes over zero and narrow words, and moves the other words,
one a cycle or an equal pair together, into a window of 16 entries. A word equal to a waiting entry raises that entry's
multiplicity, up to 15, instead of taking a new one. In each cycle the lane issues the
oldest waiting entry for the count-table bank that it owns. An entry stays in the window until its answer, leaves it when its probe is
counted or dropped, and waits in place for a retry. In encode, the lane classifies each word of a line, looks up the words whose
bucket is set in the dictionary mask (equal words once), and after the last answer packs the line two words a cycle
and writes it back if it is not raw. It reports each line's code to the packer's line-size table for that slot.

Packer and media ports
----------------------

The packer keeps a line-size table for each page slot, so a long stall of the output port never lets a later page
overwrite the sizes of the page being sent. It sums the 64 granule counts, forms the header, the line-size beat and
the dictionary beats from the new-dictionary memory, then reads the lines in order and streams their granules. Up to
four completions wait for ``cpl_ready``. With four waiting, the next output page waits.

Every media input bit is captured by a flip-flop within about 20 um of its pin. ``media_in_ready`` is registered,
and the input register holds each beat until a one-beat skid buffer behind it takes it, which leaves room for the beat
that arrives after ready falls. On the output
side, ``media_out_data`` comes straight from an output register. A one-beat skid register beside it holds the beat
that the packer sent in the cycle in which ready fell, and the packer advances on a registered space-available flag.
``media_out_ready`` drives the enables of these 2 x 258 flip-flops through a buffer tree.

Memories
--------

Every memory is a 1R1W register file behind the wrapper ``pce_sram_1r1w``, whose macro instance is
``u_sram.g_macro.u_macro`` (``u_old_dict.g_macro.u_macro`` and ``u_new_dict.g_macro.u_macro`` for the dictionaries). Both its clocks are ``clk``. A read
gives its data after the rising edge at which the address is taken. A read and a write of one row at the same edge
return the old data. Bits of ``wmask_in`` that are 1 are written. The project supplies the simulation models
(``models/``), since the kit's models have other ports.

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Count
     - Use
   * - ``g_page_bank[0..7].u_page_bank``
     - fakeregfile_128x64
     - 8
     - page image, rows ``64 s`` to ``64 s + 63`` for slot ``s``
   * - ``g_ct_bank[0..3].u_ct_bank``
     - fakeregfile_128x64
     - 4
     - count table
   * - ``g_dec_lane[k].u_dec_lane.u_old_dict``
     - fakeregfile_64x64
     - LANES
     - old dictionary, word ``d`` of slot ``s`` in half ``d mod 2`` of row ``32 s + d / 2``
   * - ``u_dict.u_new_dict``
     - fakeregfile_64x64
     - 1
     - new dictionary, laid out as the old one

Each dictionary memory holds one dictionary for each page slot, so build of one page can fill its dictionary while
the packer still sends the other's. At four lanes this is 17 macros, with 4,541 um2 of footprint. The macros have
only typical timing views, so every timing figure across one is an estimate and carries a 10% derate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift mode
   * - ``clk``
     - 1,000 ps, setup uncertainty 30 ps, hold 10 ps
     - 10,000 ps
   * - ``ctl_clk``
     - ``clk`` divided by 2 at its port, 2,000 ps, setup uncertainty 60 ps, hold 10 ps
     - 10,000 ps

The two clocks are synchronous, and paths between them are timed as ordinary paths. Only register levels cross:
``CONFIG`` and ``HEADROOM`` into the core, and the core's counters and ``STATUS`` into the read multiplexer of the
control domain. No synchronizer is needed.

In ``shift`` mode, ``scan_en`` and ``test_mode`` are 1 and both clock ports carry the 100 MHz tester clock. Every flip-flop
is a scan flip-flop with a synchronous reset. Clock gates are the ICG cell behind ``pce_clock_gate``, whose test enable
is ``scan_en | test_mode``, so that every gate is open in test mode. There are 16 chains, stitched by placement, each
within one clock domain. Chain 15 holds the control domain, so no chain needs a lockup latch.

Planned size
------------

The requirements estimate about 50,000 cells. At four lanes the engine synthesizes to about twice that. The table
gives the synthesis of the frozen RTL (commit 962a203) at the slow corner, as used by sign-off run signoff-5, counted
by ``scripts/cells_by_unit.py``. Registers are counted by their instance names. The other cells carry no unit in their
names, so each is counted with the unit whose named cells it connects to, through nets of up to 200 loads.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Inverters
   * - encode lanes (4)
     - 44,903
     - 14,692
     - 5,424
   * - decode lanes (4)
     - 13,312
     - 4,604
     - 2,806
   * - count-table banks (4)
     - 10,189
     - 2,424
     - 1,478
   * - dictionary unit
     - 7,408
     - 1,396
     - 1,351
   * - packer
     - 7,148
     - 2,850
     - 949
   * - receive unit
     - 5,116
     - 1,965
     - 1,215
   * - lane crossbar
     - 3,572
     - 948
     - 54
   * - page control
     - 2,890
     - 672
     - 820
   * - page-bank wrappers (8)
     - 1,912
     - 640
     - 640
   * - media output stage
     - 1,713
     - 519
     - 410
   * - lane ports (4)
     - 1,707
     - 544
     - 396
   * - control registers, count-table crossbar, schedule, reset stages
     - 540
     - 134
     - 164
   * - all, with the 17 macros
     - 100,411
     - 31,388
     - 15,707

Two things account for most of the difference from the estimate. Line and slot buffers hold about 14,300 of the
31,388 registers: two 512-bit line buffers and the line packer's granules in each encode lane, two 512-bit slot
registers in each decode lane, three line buffers in the packer and the line register of the receive unit. They
scale with the lane count, and three lanes would leave under 1% of margin on the 800-cycle page (793 cycles
measured, runs/synthesis.rst). The second is that ASAP7's scan flip-flops have only an inverted output, so
a register whose output is wanted in its own polarity needs an inverter beside it. Synthesis gives 15,707
inverters, and 9,451 of them take a register's inverted output directly.
Layout adds the clock trees, hold buffers, repair buffers and scan stitching, which took the count to 122,803 in
signoff-5. ``LANES`` stays 4, because it gives the 17 macros of the requirements and the rate margin above.

Floorplan
---------

The outline is a rectangle of about 3:2, long edge south, sized for 52% utilization from the first synthesis, and
frozen with the RTL. The macros obstruct M1 to M4 only, so crossbar wires pass over them on M5 to M7. Data enters at
the south-west corner, passes through the decode lanes on the west into the page banks, goes east to the encode lanes
and the count table, and leaves at the south-east corner.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - centre
     - crossbar registers and 8:1 return muxes, between a north and a south row of page banks
   * - page-bank rows
     - four facing pairs of page banks, each pair with its pins turned into a shared channel for both banks'
       register stage
   * - west
     - decode lanes, the old-dictionary copies as facing pairs at the west edge, page control by the west pins
   * - east
     - encode lanes, the count-table banks as two facing pairs further east
   * - south band
     - media input stage and receive unit on the west half, packer and media output stage on the east half, new
       dictionary beside the packer
   * - north band
     - AXI4-Lite registers by their pins

Macros stay in R0 or MY, because their M4 pins lie on one vertical edge. Each has a 2 um halo, and its pin side a
channel of at least 10 um, since a bank's 210 pins leave at a 0.144 um pitch and its inputs need room for hold buffers.
The power grid has M1 and M2 rails, straps on M5 (5.4 um pitch) and M6 (5.4 um), short M7 straps (10.8 um) that
join M6 to M8, and M8 and M9 straps of 2.0 um at a 7.2 um pitch that carry the supply across the block, with its
supply pins on M9. The block is fed by micro-bumps whose VDD and VSS columns stand 18.4 and 24.8 um apart in turn,
each over an M9 strap of its net. Over each macro the grid is denser: M5 straps at 1.08 um take the macro's M4
supply stripes, and M7 straps at 3.6 um lift its current from M6 to M8. The requirements take each memory as 3 mW
for IR analysis; sign-off adds those 3 mW to the macro's own Liberty power, 8.5 mW in all. The static drop stays
within 3% of the supply on each rail.

Speed grade at 1.1 GHz
----------------------

The controller's next part clocks its core at 1.1 GHz. For it the block has a speed grade, level ``pce_fast``, with
release 1.4's function and RTL (``eco/rtl.patch`` and ``eco/rate.patch`` on the frozen RTL), encode budget included,
laid out afresh for the shorter period. It is a drop-in for release 1.2: the outline, every pin's shape, side and order, and the M8 to M9 supply grid stay as they
are, and everything below M8 is laid out again. The lane schedulers fix the latencies, so no stage is added. A path
that layout alone can't close is reported with its figure. The passes and caps count cycles, so their figures hold
at 909 ps too. A page every 800 cycles is one every 727 ns, and the one-bank stream completes a page every 753 to
770 cycles at four lanes (``make rate-lanes``; 760 to 770 in the speed grade's sign-off bench, signoff-12).

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift mode
   * - ``clk``
     - 909 ps, setup uncertainty 30 ps, hold 10 ps
     - 10,000 ps
   * - ``ctl_clk``
     - ``clk`` divided by 2 at its port, 1,818 ps, setup uncertainty 60 ps, hold 10 ps
     - 10,000 ps

The port budgets are the chip's channels and wiring outside the block, so they keep their absolute values. They
count from the mean clock arrival at the port registers, and the block keeps the rest of the period:

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside, each side
     - Inside at 1,000 ps
     - Inside at 909 ps
   * - media in and out
     - 650 ps
     - 350 ps
     - 259 ps
   * - descriptor, completion, write notify
     - 450 ps
     - 550 ps
     - 459 ps
   * - AXI4-Lite, on ``ctl_clk``
     - 800 ps
     - 1,200 ps
     - 1,018 ps
   * - scan ports in ``func``, a fifth of the core period
     - 200 ps (182 ps at 909 ps)
     - 800 ps
     - 727 ps

On a media input the 259 ps must carry the input buffer, the wire to the register and its setup, after 30 ps of
uncertainty. The 5% derates cost more. The input delay counts from the mean clock arrival of the port registers
with the late derate, and the capturing register is clocked with the early one, so about 300 ps of insertion at SS
take some 30 ps from every port path. A register at the mean then has about 176 ps for its input path at SS. The
media output's ready input is the hardest case, because it enables the 2 x 258 registers of the output stage, which
stand along 123 um of the south edge. Its path ran to 190 ps in release 1.0. Synthesis and repair for 909 ps rebuild
its enable tree with SLVT cells along the row of registers, and hold repair must not pad it into its setup margin.
Should that not be enough, the output registers can be clocked up to 45 ps later than the other port registers,
within the port-register skew limit of 5% of the period.

Hold works the other way. The minimum input delay is 0, so a media input may change at the mean clock arrival
itself. At FF the derates move the two clock arrivals some 16 ps apart, and the path into each input register must
cover that, the 10 ps of hold uncertainty, the register's hold time, any lag of its clock behind the mean, and the
5 ps that flat timing in the chip takes. That is about 35 ps at FF, which needs a hold buffer beside the port buffer
on most inputs with a minimum delay of 0 (media, descriptor, write notify and the ready inputs). At SS the same path
is about twice as long, so a media input keeps a window of roughly 70 ps to 176 ps at SS.

The two crossings keep one core period, 909 ps. A ``clk`` register launches on every ``clk`` edge, so the path into
``ctl_clk`` is captured 909 ps after the last launch before a ``ctl_clk`` edge, and a ``ctl_clk`` register's data is
captured by the first ``clk`` edge after its own, 909 ps later. Hold is checked on the common edges. The four-cycle
bank read and the five-cycle count-table lookup keep their register stages, so each stage of them has 909 ps, less
uncertainty and the 10% derates of the register files' typical view. That view has no slow corner, so the slack of the
stages into and out of a register file is an estimate at SS.

Timing the existing layouts at 909 ps (``runs/speed_grade.rst``) showed where the period bites. Release 1.0's
layout, LVT with 2.8% SLVT, failed only on the media output's ready input (-36 ps), the write-notify address compare
(-24 ps) and five encode-lane paths (-9 ps). The lane-to-bank reads, the count table and both crossings passed.
So the speed grade keeps release 1.2's floorplan and macro places, and takes its speed from the threshold voltage
and from synthesis and repair at the new period:

* Synthesis and repair map to LVT and SLVT, as release 1.0 was built. Flip-flops and clock buffers are LVT.
  The SLVT share stays under the 25% limit (10.1% in the first placed layout, ``runs/speed_grade.rst``).
* The threshold-voltage recovery of release 1.1 then takes LVT cells to RVT, and SLVT to LVT, where the paths allow.
  Its guards for 909 ps keep 5 ps of setup at SS and 7 ps of hold at FF in the open timer, and 10 ps and 1 ps more
  in the router's timer, so that leakage is no higher than the speed needs.
* Hold is kept at +5 ps or more at FF in both modes, the margin that flat timing in the chip takes from a block.
  Hold repair leaves 10 ps of setup in the router's timer on every path that it pads, since that timer reads port
  paths up to 10 ps better than sign-off.

The static drop rises with the clock. The register files' Liberty power scales with frequency and the 3 mW of the
requirements stays, so their 144.5 mW become about 154 mW. The standard cells' switching power also scales with the
frequency, and LVT leaks several times more than RVT at SS, but leakage is under 1 mW of about 176 mW at TT. The
drop of release 1.2 (1.77%) should therefore rise by about a tenth, under the 3% limit.
