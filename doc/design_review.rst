Design review
=============

The plan was reviewed against the requirements before the RTL was written, by working concrete cases through it. Each
row gives the failing case, its severity, the fix that went into the specification, and the test or run that covers it.
Rows R1 to R8 come from the first review of the plan, C1 to C5 from a second one, and S1 to S4 were found while the
specification was written. Test names are bench runs (``+test=...``) or make targets.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At 5 lanes, lane 4 owned page bank ``(t + 8) mod 8`` and count-table bank ``(t + 4) mod 4``, the banks of lane 0, so
       one 1R1W bank got two requests in a cycle.
     - high
     - Page bank ``(t + k) mod 8``. Count-table bank ``(t + k) mod max(LANES, 4)`` when below 4, otherwise none.
     - Assertions in both crossbars that no bank is owned twice in a cycle, in every bench run and in ``make lanes``
       (short runs at 3, 5 and 6 lanes).
   * - R2
     - A page of 1,024 copies of ``0x3F800000`` puts every probe on one count-table bank, 1,024 cycles of build and as
       many of encode against 800.
     - high
     - Equal words in a lane's window merge into one probe with a multiplicity. Cycle caps for build and encode, and
       an encode budget that stops lookups early when a lane's remaining lines would run encode past 300 cycles.
     - ``workload`` page mix (repeated word and pointer pages), ``directed``, whose pages of 64 words of one bank
       must complete at most 800 cycles apart, and ``make rate-lanes`` (the same stream at 3 to 6 lanes)
   * - R3
     - 64 repeated words among 896 distinct ones need 776 to 888 cycles of build and encode on the busiest bank.
     - high
     - A 512-bit dictionary mask, so encode looks up only words whose bucket holds a dictionary word. Caps derived from the
       busiest lane-bank pair.
     - ``workload`` (``FIGURE page_cycles`` and the unprobed counts), ``directed`` (the one-bank stream reaches both
       caps)
   * - R4
     - Two dictionary words share a home row; the second one's encode lookup needs a chain step and misses the fixed
       5-cycle latency.
     - high
     - The table is cleared after build and each dictionary word is moved to its home row. A word whose bucket already
       holds a dictionary word gets no index.
     - ``directed`` (two candidates in one bucket); assertion of exact 5-cycle answers in the encode lane; count-table unit
       bench
   * - R5
     - 16 raw words need 544 bits, more than the line's 512-bit slot, and would overwrite the next line.
     - high
     - A line that needs 16 granules or more stays raw in place, code 15.
     - ``directed`` (15 raw words and one narrow or dictionary word), random pages decoded back
   * - R6
     - Build of page N+1 overwrote dictionary entry 0 while page N's header waited on ``media_out_ready``.
     - high
     - One dictionary per page slot in each dictionary memory, and a queue in front of the new dictionary.
     - ``stall`` (ready low for 20 cycles at each header beat, pages back to back, all decoded back)
   * - R7
     - With ``media_out_ready`` 1, 1, 0 at three edges, the packer moved on from a beat that the output register could not
       take, and the beat was lost.
     - medium
     - A one-beat skid register beside the output register. The packer advances on a registered space flag.
     - Random back-pressure in every run, beat-by-beat check. The ``media_out_ready`` path in every timing run.
   * - R8
     - Macro area was taken from Liberty (4,449 um2) instead of the LEF footprints (4,541 um2).
     - low
     - The footprints are used.
     - Utilization figure of the floorplan check.
   * - C1
     - A notify for a page whose completion is already offered cannot change it, so the controller could take a success
       and lose the host's write. Aborted input and output streams had no rule.
     - high
     - The completion is formed at the edge at which it is first offered and includes a notify of that edge. Later
       notifies are the controller's. Aborted pages are received to their last beat, send their output page in full or not
       at all, and get exactly one completion with status 1 and the number of beats sent.
     - ``notify``
   * - C2
     - An incompressible page with one short line needs more than 4,096 bytes, and in-place encoding leaves no plain copy
       to fall back to.
     - high
     - Size class 9 (4,608 bytes) holds the largest page of 138 beats, so no fallback is needed. Raw lines are never written
       back.
     - ``directed`` (63 random lines and one short line, class 9)
   * - C3
     - 64 consecutive chain extensions in one bank need two writes each. The buffer for the second write overflows, and
       writes still pending at the end of build survive the clear and overwrite moved dictionary words.
     - high
     - A chain extension that finds the four-entry pending buffer full writes nothing and the word is dropped. The buffer
       is emptied before the clear.
     - Count-table unit bench (full buffer, clear after build); ``directed`` page that crowds one bank
   * - C4
     - A 550-cycle output stall let the next page's encode overwrite the line sizes that the packer was still using.
     - high
     - One line-size table for each page slot, released with the slot after the page's last beat.
     - ``stall`` (550-cycle stall during an output page while the next page is encoded)
   * - C5
     - A reset of one clock domain alone made a toggle crossing show a request that nobody made, or repeat one.
     - high
     - No fix needed: only register levels cross between the two domains, no events. The specification states what each
       reset alone does.
     - ``reset`` runs: each reset alone in mid-traffic, at minimum length, in each cycle of a control-to-core transfer
   * - S1
     - With a two-stage reset pipeline, a port would still accept a transfer at the two edges after ``rst_n`` is first
       sampled low, and the logic would then lose it.
     - medium
     - Every ready and valid output is gated by the first pipeline stage, and every accept qualified by it.
     - ``reset`` runs, which check that no port transfers while its domain is in reset
   * - S2
     - A completion offered before the page's last output beat had left would let the controller free the old
       allocation while the new page was still in the output register.
     - medium
     - The packer reports a page finished only when the sink has taken its last beat, and only then is the completion
       queued.
     - Every run checks that each completion follows its page's last beat
   * - S3
     - A page that sends no output (aborted or malformed) could overtake the previous page's beats and complete before it.
     - medium
     - A skipped page finishes only after the previous page's last beat has been taken, so completions stay in order.
     - ``notify``, ``malformed``
   * - S4
     - Reading a line of 8 page words through one lane port in 8 cycles gives the words in rotated order, so a reader that
       expects word 0 first would misplace them.
     - low
     - Every read returns its word index with the data, and readers place words by index.
     - Every run (output checked beat by beat)

Release 1.2
-----------

The change of release 1.2 (reserved descriptor bits refuse the page as malformed, ``ID`` version 2) and its plan as an
ECO on release 1.1's routed layout were reviewed the same way, before the patches were written. Rows E1 to E5 are its
findings. The logic cases that showed no fault were an abort at each point of a page with reserved bits set, reserved
bits on a page whose header is also malformed, a core or control reset between acceptance and completion,
``CONFIG.enable`` falling, and a clean page directly after a refused one.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan had only an RTL patch. The frozen bench never sets a reserved bit, so a mutant that puts back the
       constant 0 survives, and its ``ID`` check expects ``0x50434501``.
     - high
     - ``eco/bench.patch`` changes the model and the bench: every reserved bit set alone somewhere in the runs, several at
       once, with an abort at several points, with a malformed header, a refused page followed by a clean one, and the
       ``ID`` read.
     - Bench runs of level ``pce_eco`` on the patched copies, with its coverage and mutants
   * - E2
     - The start layout is filled, so no site is free for a new cell while every other cell is locked.
     - medium
     - The ECO stage takes every filler out, legalizes the new cells with the start cells locked, and puts back each
       filler that no new cell covers. The gaps left beside the new cells get fillers of the start's kind.
     - ``make eco-edit``, and sign-off's ``frozen`` placement check of level ``pce_eco``
   * - E3
     - The new cones would be joined to the reserved ports' input buffers before those buffers exist.
     - low
     - The stage gives each unread reserved port its input buffer while it resolves the cones' boundary signals, before
       any gate is joined.
     - ``make eco-edit`` (27 input buffers on ``desc_data``)
   * - E4
     - A repair after the incremental route would leave its new cells unrouted.
     - low
     - Slew, capacitance, hold and sizing repairs run on estimated wires before the route. The routed stage only
       reports, and stops on a miss.
     - ``make eco-final`` and sign-off's timing and routing checks of level ``pce_eco``
   * - E5
     - The plan gave no capture latency for the two changed ``slot_malformed`` registers, and no release 1.1 figure for
       the ``ctl_clk`` to ``clk`` crossing.
     - low
     - The budgets of the new paths are taken from the layout's own timing (``slot_malformed`` clocked at about 298 ps
       at SS), and both crossings are compared with release 1.1's worst paths (clk to ctl_clk +231.0 ps, ctl_clk to clk
       +495.0 ps).
     - ``make worst-paths`` on each level

Speed grade at 1.1 GHz
----------------------

The plan of the 1.1 GHz speed grade (``doc/spec.rst``, its timing of the existing layouts in ``runs/speed_grade.rst``,
and the integration note) was reviewed the same way before the layout work. Rows T1 to T11 are its findings. The cases
that showed no fault were the descriptor and write-notify setup budgets (376 ps of path), the two crossings at one
core period with hold on the common edges, the media outputs (197 ps for clock to output and buffer), AXI4-Lite
(1,018 ps inside), the port-register skew limit (45 ps at 909 ps), the SLVT share and the recovery's hold guard.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The media inputs' hold window left out the derates. At FF the early and late arrivals of the clock stand some
       16 ps apart, so an input path needs about 35 ps at FF, not 15, and the 210 ps setup end forgot the 30 ps that
       the same derates take at SS.
     - medium
     - The spec gives the window with the derates (about 70 to 176 ps at SS) and plans a hold buffer on the inputs
       with a minimum delay of 0.
     - Sign-off's hold check of level ``pce_fast`` at FF in both modes, and ``make worst-paths`` (hold at FF) on its
       final layout
   * - T2
     - No named lever closed the media output's ready input (-36 ps in release 1.0's layout). SLVT was already on its
       last cells, and a shorter insertion buys only a tenth of its change.
     - high
     - The layout at 909 ps rebuilds the enable tree with SLVT buffers and inverters along the output row, and hold
       repair leaves 10 ps of setup on the paths that it pads. The output registers may be clocked up to 45 ps later
       if that is not enough.
     - Runs fast-1 to fast-3 (``runs/speed_grade.rst``) and fast-4 (``runs/release_1.5.rst``), sign-off's setup
       check of level ``pce_fast``
   * - T3
     - The ready input enables 2 x 258 registers, not 258.
     - low
     - The spec says 2 x 258.
     - ``doc/spec.rst``
   * - T4
     - The record said the RVT swap took 20 to 30 ps from every class and that release 1.2 failed in 24 classes.
       Its own table shows 6 ps on the interfaces and 18 ps on the encode lanes, in seven groups of classes.
     - low
     - The record gives the loss by class.
     - ``runs/speed_grade.rst``
   * - T5
     - Release 1.0's layout was called all-LVT in one place and LVT with 9.6% SLVT in another.
     - low
     - Both documents say LVT with 2.8% SLVT, the share of release 1.0's final layout (9.6% was its placed layout's).
     - ``runs/speed_grade.rst``, ``doc/spec.rst``
   * - T6
     - Release 1.2's hold figure was claimed for release 1.0's layout, whose cells differ.
     - medium
     - Release 1.0's own hold at FF is used: +9.7 ps in signoff-6, and no endpoint under +5 ps at FF with the
       909 ps constraints.
     - ``scripts/path_classes.tcl`` on release 1.0's layout (hold at FF), ``runs/speed_grade.rst``
   * - T7
     - The scan-port row of the budget table gave 182 ps outside and 800 ps inside at 1,000 ps.
     - low
     - The table gives 200 ps at 1,000 ps and 182 ps at 909 ps.
     - ``doc/spec.rst``, ``constraints/pce_fast/func.sdc``
   * - T8
     - The reason given for one core period on the crossings contradicted the figure.
     - low
     - The spec gives the edge pairs.
     - Sign-off's setup and hold checks of both crossings of level ``pce_fast``, ``make worst-paths``
   * - T9
     - The IR estimate left out the cells' power and leakage.
     - low
     - The spec adds both.
     - Sign-off's ir check of level ``pce_fast``
   * - T10
     - The register files have a typical view only, derated 10%, so the bank-read and count-table stages next to them
       are estimates at SS.
     - medium
     - The spec marks those stages as estimates, and the lane-to-bank table of the speed grade is reported with that
       note.
     - ``make lane-bank-table`` on the final layout of level ``pce_fast``
   * - T11
     - The record placed page control away from the west pins, and the floorplan puts it by them.
     - low
     - Page control is by the west pins (centre of its cells at x = 33 um in run fast-2). The write-notify loss was the
       compare's eleven cells, which synthesis at 909 ps rebuilt.
     - Run fast-2, ``make worst-paths`` (write notify) on the final layout
