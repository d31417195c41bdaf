Release 1.4: the encode tail and the encode budget
==================================================

A stream of pages whose dictionary words all lie in one count-table bank completed only every 1,073 to 1,126 cycles
at four lanes (1,094 on average), against the rated 800. Release 1.4 mends the encode pass after its cap, adds an
encode budget that bounds the pass, and lays the block out afresh at 1.0 GHz as level ``pce_eco`` in release 1.2's
outline, pins and supply grid.

The case
--------

Each page holds the 64 wide words ``0x5A000163 ^ 4d`` (``d`` = 0 to 63), every one in count-table bank 0 and in a
bucket of its own, and word ``i`` of the page is word ``i mod 64`` of that set. So each word occurs 16 times, and at
four lanes every line of a lane holds the same 16 words. Eight such pages sent back to back, with both ready
inputs held high, reach both caps with a full dictionary.

Cause
-----

Timing the count-table passes of one page in page control on release 1.2's RTL gave build 409 cycles, drain and
clear 6, move 68, encode 610 and write drain 2. Encode reached its cap after 200 cycles, with 2 of each lane's 16
lines coded. After the cap every candidate word still entered the lane's window, one a cycle, as an entry marked
unprobed, and held it until its line had been packed. A line of 16 distinct candidates fills the window, so the
next line's words waited for the pack and the release of the line before, about 30 cycles a line. Nothing bounded
this tail, and the next page's build waited for it.

Two changes
-----------

``eco/rate.patch`` changes the encode lane, page control, the package and the top level:

- From the cap on, no word enters the window. Candidates that arrive later, and those still waiting in a line
  buffer at the cap, are marked skipped in the buffer (``buffer_skipped``). A skipped word is packed raw and counted
  in ``ENCODE_UNPROBED``. Words taken before the cap land as before.
- Even without the window's hold, a lane codes a line in about 12 cycles, so 14 lines after a cap at 200 still take
  about 160 cycles, and the one-bank stream completed every 848 cycles with the first change alone. Page control
  therefore raises the encode cap as soon as 40 cycles plus 12 for each line that the busiest lane has still to read
  (``lines_unread``, from each encode lane) would run encode past its budget of 108 + 12 x 16 = 300 cycles. This
  replaces the fixed cap at 200 cycles, and the cap now comes by 260 cycles at the latest.
- With the first change and the cap still at 200, a page of one repeated word, whose lanes wait for no lookup but
  end their encode a few cycles after 200, had the words of its last lines coded raw: words that arrive after the
  cap no longer share the lookup of an equal word in the window. The budget alone leaves such pages uncapped.
- ``BLOCK_ID`` goes to ``0x50434503``, so software can tell release 1.4 apart.

The encode budget scales with the lines of a lane, ``ceil(64 / LANES)``, so it holds at every offered lane count.
``eco/rate_bench.patch`` adds the page kind ``PAGE_ONE_BANK`` and the stream (``one_bank_stream``), which fails when
two completions are offered more than 800 cycles apart at four lanes, or more than the budget at other lane counts.
It runs as bench test ``one_bank`` and at the end of ``directed``, so the sign-off bench, which has twelve runs at
most, runs it at four lanes. The bench's ``ID`` value follows the RTL.

Measured
--------

Intervals between the first offers of successive completions of the one-bank stream, from ``make rate-lanes`` and
``make rate-lanes-bad`` (release 1.2's RTL with release 1.4's bench):

======= ====================== ================================ ====================== =====
Lanes   Release 1.2's RTL      First change alone               Release 1.4            Bound
======= ====================== ================================ ====================== =====
3       1,272                  912                              828                    860
4       1,073 to 1,102         844 to 848                       753 to 770             800
5       1,025 to 1,030         815 to 820                       725 to 730             750
6       969 to 978             803 to 804                       703 to 708             730
======= ====================== ================================ ====================== =====

In the directed run, where the stream follows other pages, release 1.2's RTL gives 1,073 to 1,126 cycles and
release 1.4 760 to 770. The frozen RTL of releases 1.0 and 1.1 gives the same 1,073 to 1,102 as release 1.2's in the
standalone test.

At four lanes each page of the stream now spends 408 to 415 cycles in build, 74 in drain, clear and move, and 277
in encode (the budget raises the cap after 104 cycles with 13 lines left in the busiest lane, and the lanes finish
173 cycles later), 762 to 769 cycles in all. Its output grows from 125 to 132 beats, since more candidates are
coded raw, and keeps size class 9 at most.

Pages that wait for no lookup are not changed: their encode ends in about 195 to 210 cycles, and the cap never
comes. The directed test now checks that its four pages of one repeated word are not capped. In the bench's
``workload`` run, which gives ``bench_page_cycles``, the mean page takes 677 cycles instead of 688, and
``ENCODE_UNPROBED`` counts 1,143 words in 4 of the 18 pages instead of 1,063 in 8. With the cap still at 200 the same
run gave 672 cycles and 1,607 words in 11 pages.

A page with at most 16 wide words can reach the encode cap. Eight wide words of bank 0 in lane 0's line 0 and again
in its line 60 (lookups of one lane only) set ``encode_capped`` on release 1.2's RTL and on release 1.4's alike,
because the lookups of the first line hold back the lane's last line, which then waits for its own lookups past the
cap. The specification says so and promises only that such a page never reaches the build cap.

Layout
------

Level ``pce_eco`` is laid out by the stages of level ``pce`` with the settings of ``flow/settings_pce_eco.tcl``: the
core rows and sites of release 1.2's outline and the pins from ``doc/pin_order.rst``. Its first layout (rate-1) was
made from the RTL with the fixed cap at 200 and was left before the swap when the cap changed. The second (rate-2)
is release 1.4's:

=================== ============ =========== ============================================================
Stage               Setup at SS  Hold at FF  Note
=================== ============ =========== ============================================================
9_detail_place      +13.6        +1.7        the router's timer, before clock-tree synthesis
11_global_route     +51.5        -0.9        overflow 1 track on 1 gcell edge
12_detail_route     +62.1        -3.3        0 markers
13_eco, 14_final    +62.0        +10.2       hold repaired
final (sign-off)    +64.7        +8.6        signoff-eco-2, threshold voltages swapped
=================== ============ =========== ============================================================

The swap check at SS undid 1,635 swaps in its first round, 26 in the second and two to nine in each of the next 16,
and found none to undo in round 19, one round before its limit of 20. The check at FF undid none. A layout whose
check needs more rounds fails that stage, so the limit leaves little room on this layout.
