Interface of the page recompression engine
==========================================

The engine takes a descriptor for a compressed page, receives the page on the media input port, rebuilds
it with a new dictionary and sends the result on the media output port, followed by a completion. This
document gives everything that can be seen at the ports and registers, so that the block can be verified
from it. The page format itself, the encoding rule and the size classes are given in the specification
(``doc/spec.rst``), sections "Page format" and "Encoding rule", and are only referred to here.

All ports except the AXI4-Lite port are timed against ``clk``. The AXI4-Lite port is timed against
``ctl_clk``. Every valid/ready interface follows the usual rule: a transfer takes place at a rising clock
edge at which both valid and ready are high, and a source that has raised valid keeps valid and its data
unchanged until the transfer.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Clock
     - Use
   * - ``clk``
     - in
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - clk
     - core reset, synchronous, active low
   * - ``ctl_clk``
     - in
     -
     - control clock, ``clk`` divided by 2, rising edges aligned with rising edges of ``clk``
   * - ``ctl_rst_n``
     - in
     - ctl_clk
     - control reset, synchronous, active low
   * - ``media_in_data[255:0]``
     - in
     - clk
     - one beat of the compressed page, 32 bytes
   * - ``media_in_valid``, ``media_in_last``
     - in
     - clk
     - beat valid, and last beat of the page
   * - ``media_in_ready``
     - out
     - clk
     - the block takes a beat
   * - ``media_out_data[255:0]``
     - out
     - clk
     - one beat of the recompressed page
   * - ``media_out_valid``, ``media_out_last``
     - out
     - clk
     - beat valid, and last beat of the page
   * - ``media_out_ready``
     - in
     - clk
     - the sink takes a beat
   * - ``desc_data[63:0]``, ``desc_valid``
     - in
     - clk
     - descriptor of the next page
   * - ``desc_ready``
     - out
     - clk
     - the block takes a descriptor
   * - ``cpl_data[63:0]``, ``cpl_valid``
     - out
     - clk
     - completion of the oldest page
   * - ``cpl_ready``
     - in
     - clk
     - the controller takes the completion
   * - ``wnotify_addr[28:0]``, ``wnotify_valid``
     - in
     - clk
     - a host write to the page at this address, one cycle per notify, no back-pressure
   * - ``axil_*``
     - in/out
     - ctl_clk
     - AXI4-Lite slave, 12-bit address, 32-bit data, see "Registers"
   * - ``scan_en``, ``test_mode``
     - in
     -
     - scan shift enable, and test mode (both 0 in functional operation)
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in/out
     - clk, ctl_clk
     - the 16 scan chains, chain 15 on ``ctl_clk``, the others on ``clk``

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[28:0]``
     - ``page_addr``
     - page address, matched against write notifies and returned in the completion and the output header
   * - ``[39:32]``
     - ``tag``
     - returned unchanged in the completion and the output header
   * - ``[31:29]``, ``[63:40]``
     - reserved
     - must be 0, or the page is refused as malformed (see "Malformed input")

``desc_ready`` is high when all of these hold: the core is out of reset, ``CONFIG.enable`` is 1, no page is
being received on the media input port, and one of the two page slots is free. A page holds its slot from
the cycle its descriptor is accepted until its completion is queued, which is after the sink has taken its
last output beat, or, for a page that sends none, once its passes and its turn at the packer are over. So at most
two pages are in flight, and a third descriptor waits. ``desc_ready`` is low in the cycle after the edge that takes a
page's last beat.

After a descriptor has been accepted, the block takes that page's beats on the media input port, and only
those, up to and including the beat with ``media_in_last``. It takes at most one beat every second cycle, which is
enough for the largest page (138 beats) in well under the 800 cycles of a page. ``media_in_ready`` is low while no page is being
received. The controller may present the page's first beat in the same cycle as its descriptor, but the
block takes it in a later cycle.

Completion
----------

Completions leave in descriptor order, exactly one for each accepted descriptor, unless a core reset
intervenes (see "Resets").

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[28:0]``
     - ``page_addr``
     - from the descriptor
   * - ``[29]``
     - ``build_capped``
     - the build pass reached its cycle cap with words still unprobed
   * - ``[30]``
     - ``encode_capped``
     - the encode pass reached its cycle cap with lookups still unissued
   * - ``[31]``
     - reserved
     - 0
   * - ``[39:32]``
     - ``tag``
     - from the descriptor
   * - ``[43:40]``
     - ``size_class``
     - size class of the output page, 1 to 9 (0 when no page was sent)
   * - ``[47:44]``
     - ``status``
     - 0 done, 1 aborted, 2 malformed
   * - ``[54:48]``
     - ``dict_count``
     - words in the new dictionary, 0 to 64 (0 when no page was sent)
   * - ``[55]``
     - ``headroom_short``
     - the largest size class holds the page but not the page and its headroom
   * - ``[63:56]``
     - ``beats``
     - beats sent on the media output port for this page, 0 when none were sent

Status ``aborted`` takes precedence over ``malformed``. A completion with status 0 always follows a full
output page. ``build_capped`` and ``encode_capped`` never change the correctness of the output page,
only how well it is compressed. A page that sends no output page still runs its passes, so these two bits
report them as for any page, while ``size_class``, ``dict_count``, ``headroom_short`` and ``beats`` are 0.

Media output
------------

For a page that is neither aborted nor malformed when its output begins, the block sends the output page
of the specification, beat by beat, with ``media_out_last`` on its final beat. Beats of different pages
never interleave, and pages leave in descriptor order. The output page of a page always leaves before its
completion is offered. ``media_out_ready`` may be low for any number of cycles, in any pattern, and no
beat is lost or repeated.

Write notify and abort
----------------------

A notify is sampled at every rising edge of ``clk`` at which ``wnotify_valid`` is high. It aborts every page
whose address equals ``wnotify_addr`` and that is in flight at that edge. A page is in flight from the edge at
which its descriptor is accepted, inclusive, up to and including the edge at which its completion is first
offered (the edge after which ``cpl_valid`` is high with this page). A notify at any later edge is not
matched, so the page is committed once its completion is offered and the controller itself must honour a
later host write, also one in the cycle of the completion handshake.

An aborted page:

- is always received to its ``media_in_last`` beat, and still passes through the block's passes;
- sends no output page if the abort came at least 4 edges before the first beat of its output page would be offered;
- sends its output page to ``media_out_last``, as a page that is not aborted would, if the abort came at or after the
  edge at which that first beat is offered;
- in the 3 edges between, does either, and the completion tells which;
- gets exactly one completion with status 1, whose ``beats`` field tells the controller how many beats it
  sent, so that it can discard them.

A page refused as malformed sends no output page, so its completion is offered 11 edges before the first beat of
the same page sent without a reserved bit. A notify after that offer is not matched, as for any page, and the
completion keeps status 2.

Malformed input
---------------

A page is malformed when any of these holds:

- the header's magic is not ``0x5043``, or its dictionary count exceeds 64;
- ``media_in_last`` comes on a beat before the last beat that the header and line sizes call for (early end);
- the beat that the header and line sizes call for as last does not carry ``media_in_last`` (late end);
- an encoded line's tags call for a length other than its line size;
- a dictionary index is not below the page's dictionary count;
- its descriptor has any reserved bit set (bits 31 to 29 or 63 to 40).

The block receives a malformed page to its ``media_in_last`` beat in every case. After an early end, the
lines still missing are taken as zero lines. After a late end, the beats up to and including the one with
``media_in_last`` are discarded. A wrong dictionary index decodes as the word 0. The page then passes through
the block and sends no output page, and its completion has status 2 (or 1 if it was also aborted), with
``page_addr`` and ``tag`` returned as for any page. It is counted in ``PAGES_MALFORMED``. The next page is not
affected.

The reserved descriptor bits are checked from release 1.2 on. Releases 1.0 and 1.1 ignore them and rebuild such a
page as any other. Release 1.2 accepts the descriptor as any other, takes the page's beats to ``media_in_last``
and then refuses the page as malformed, so that a controller that writes a later descriptor format sees such
pages refused rather than rebuilt with fields misread. A descriptor whose reserved bits are all 0 is handled
exactly as in release 1.1. The ``ID`` register tells the releases apart.

Registers
---------

The AXI4-Lite slave has one write and one read in progress at most. A write is accepted when ``axil_awvalid``
and ``axil_wvalid`` are both high and no write response is waiting: ``axil_awready`` and ``axil_wready`` are
then high together for that one cycle, and the response follows one ``ctl_clk`` cycle later and is held until
``axil_bready``. A read is accepted when ``axil_arvalid`` is high and no read response is waiting, and the data
follows one cycle later and is held until ``axil_rready``. Addresses are byte addresses of 32-bit registers.
Bits 1 and 0 of an address are ignored. An address not in the table reads 0 and answers SLVERR (2), and a
write to it, or to a read-only register, changes nothing and answers SLVERR. Otherwise the answer is OKAY (0).
``axil_wstrb`` selects the bytes written.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x50434503``
     - ``[31:8]`` ``PCE`` in ASCII, ``[7:0]`` version: 3 in releases 1.4 and 1.5, 2 in releases 1.2 and 1.3, 1 in
       releases 1.0 and 1.1
   * - ``0x004``
     - ``CONFIG``
     - RW
     - 0
     - ``[0]`` enable: descriptors are accepted only while 1
   * - ``0x008``
     - ``HEADROOM``
     - RW
     - 0
     - ``[12:0]`` headroom in bytes, added to the output length when the size class is chosen
   * - ``0x00C``
     - ``LANES``
     - RO
     - lanes built
     - ``[3:0]`` number of decode and encode lanes
   * - ``0x010``
     - ``PAGES_DONE``
     - RO
     - 0
     - ``[15:0]`` completions offered since the core reset, wrapping
   * - ``0x014``
     - ``PAGES_ABORTED``
     - RO
     - 0
     - ``[15:0]`` of those, with status 1
   * - ``0x018``
     - ``PAGES_MALFORMED``
     - RO
     - 0
     - ``[15:0]`` of those, with status 2
   * - ``0x01C``
     - ``BUILD_UNPROBED``
     - RO
     - 0
     - ``[23:0]`` words left unprobed at the build cap, summed over pages, saturating
   * - ``0x020``
     - ``ENCODE_UNPROBED``
     - RO
     - 0
     - ``[23:0]`` dictionary candidates coded raw without a lookup at the encode cap, summed over pages, saturating
   * - ``0x024``
     - ``STATUS``
     - RO
     - 1
     - ``[0]`` idle: no page in flight and no completion waiting

Fields not listed read 0. ``HEADROOM`` and ``CONFIG`` are sampled by the core. A page takes the ``HEADROOM``
value of the cycle in which its descriptor is accepted, so a later write affects only later pages.

Registers that the core counts (``PAGES_*``, ``*_UNPROBED``, ``STATUS``) are read from the core directly,
since the two clocks are synchronous. A read returns the core's value at the ``ctl_clk`` edge at which the
read is accepted, that is, the value after the last core update before that edge. A core update and a read in
the same cycle therefore return the old value, and the new value is seen by the next read. A write to
``CONFIG`` or ``HEADROOM`` takes effect in the core from the ``clk`` edge after the ``ctl_clk`` edge at which it is
accepted.

Resets
------

Both resets are synchronous and active low. Every control flip-flop of the block has a synchronous reset. Data
registers whose contents only count through a reset valid flag (the media input register, line buffers) have none.
The memory macros are not cleared, and no state is read from them before it is written.

Each reset input is registered twice in its own clock domain before it reaches the logic. The core is in
reset in every ``clk`` cycle that follows an edge at which ``rst_n`` was sampled low, and stays in reset
through the first cycle after the first edge at which ``rst_n`` is sampled high again. The control logic is in
reset alike, counted in ``ctl_clk`` edges of ``ctl_rst_n``. While a domain is in reset, every ready and valid
output of its ports is low, so no port accepts or offers a transfer. The first transfer after a reset can take
place at the second edge after the reset input is sampled high: a descriptor or an AXI4-Lite access offered in
the first cycle after the reset ends is accepted at that edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - What the other domain sees
   * - ``rst_n`` alone
     - 4 ``clk`` edges sampled low
     - every page in flight and every waiting completion, with no completion for them; an input page
       partly received and an output page partly sent are cut off where they stand; the core counters
     - AXI4-Lite accesses go on. Reads of core counters return 0 while the core is in reset and after it, except
       ``STATUS``, which reads 1 while the core is in reset. ``CONFIG`` and ``HEADROOM`` keep their values.
   * - ``ctl_rst_n`` alone
     - 2 ``ctl_clk`` edges sampled low
     - the AXI4-Lite slave, with any access in progress (no response is given for it), ``CONFIG`` and
       ``HEADROOM``
     - the core sees ``CONFIG.enable`` 0, so it accepts no further descriptor until software sets it again.
       Pages in flight finish normally with the headroom that they took at acceptance.
   * - both
     - the longer of the two
     - everything above
     - nothing further

No request crosses between the two domains as an event. The control domain passes only register levels to the
core, and the core passes only levels back, so a reset of either domain alone can neither create nor repeat a
request on the other side. After a core reset, the controller must restart its media, descriptor and completion
interfaces from their first transfer, because a stream cut off by the reset is never resumed.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two lanes probe one count-table row in consecutive cycles
     - Each probe sees every earlier probe's update, in the order in which the bank takes them. This order is fixed
       by the lane schedule and is not visible at the ports, apart from which words join the dictionary, which the
       specification leaves free.
   * - A notify in the cycle in which its page's descriptor is accepted
     - the page is aborted
   * - A notify in each phase of a page (receive, decode, build, encode, output, waiting completion)
     - the page is aborted, with the output rule above
   * - A notify at the edge at which the page's completion is first offered
     - the page is aborted, since the completion is formed at that edge
   * - A notify at any later edge, also at the completion handshake
     - not matched; the controller must honour it
   * - A notify whose address matches two pages in flight
     - both are aborted
   * - An AXI4-Lite read of a counter in the cycle in which the core updates it
     - returns the old value
   * - An AXI4-Lite read of ``CONFIG`` or ``HEADROOM`` accepted at the ``ctl_clk`` edge at which a write to it is
       accepted
     - returns the old value
   * - An AXI4-Lite write to ``HEADROOM`` in the cycle in which a descriptor is accepted
     - the page takes the old value
   * - ``media_out_ready`` low
     - the output page waits, and the next page's passes go on until both page slots are taken
   * - ``cpl_ready`` low
     - completions wait in order, and output pages of later pages may still be sent before them
