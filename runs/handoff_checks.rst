Hand-off checks: views, pin order, worst paths, lane table
==========================================================

Four own checks were added for the hand-off, and ``make signoff`` runs them after sign-off. Each was first run on
the layout and sign-off results of signoff-5 (commit 9af54c1), which the release run rebuilds unchanged, and each was
seen to fail on a faulty input. Their figures on the release layout are in release_1.0.rst.

================= ======================================================= ========== ============================
Check             What it compares                                        signoff-5  Faulty input
================= ======================================================= ========== ============================
``check-views``   LEF pins with the DEF, Liberty pins with the netlist,   23 passed  7 faults, 7 caught
                  netlist, SDC and SPEF in a fresh timing session
``pin-order``     the pin order of the layout with ``doc/pin_order.rst``, 6 passed   swapped media bits and
                  and the media buses' specified order                               swapped rows, both caught
``worst-paths``   worst paths by class, and the worst func setup at SS    16 paths   missing SPEF and a figure
                  and hold at FF against sign-off's report                           1 ps away, both caught
lane table        setup at SS and hold at FF of each lane and bank pair   32 pairs   not judged apart (below)
================= ======================================================= ========== ============================

The views
---------

The first run of ``check-views`` passed everything but shift mode, which left 27,440 endpoints unconstrained. The
kit's clock gate gives its clock arc the condition ``(ENA) + (!ENA * SE)``, and the timer drops the arc when SE is
held at 1, as it is in shift, so every gated flop and every scan output behind it went untimed. The views were
right: the written SDC matches ``constraints/shift.sdc``. The mode sessions now read copies of the sequential
libraries without that condition, and the integration notes tell the integrator to do the same. The check then
passed in full::

    pass lef_pins: every pin agrees in direction, edge, layer and centre, shapes by edge: inside 69 north 110 west 162 south 518 east 34
    pass liberty_slow: 41 pins and buses agree with the netlist in name, direction and width
    pass func_spef_slow: 0 drivers with loads unannotated, 0 partly annotated, 221 outputs without a load left out
    pass shift_unconstrained: no unconstrained endpoint
    23 passed, 0 failed

The 221 drivers without parasitics are outputs with no load, such as unused adder carries, which have no wire.
``make check-views-bad`` writes faulty copies with ``tests/cases/views_bad.tcl`` and passes only if each fault is
caught. With the library copies in place it gave::

    FAIL lef_pins: 1 pins differ in direction, edge, layer or centre: media_in_data[0] (DEF input south M5 1.308 0.096, LEF input west M5 0.096 50.012)
    FAIL liberty_slow: 1 pins differ: media_in_last missing
    FAIL func_sdc: 1 warnings or errors: [WARNING STA-0366] port 'media_in_parity' not found.
    FAIL func_spef_slow: 1 drivers with loads unannotated (u_ctl_regs.bresp_q\[0\]$_SDFFE_PP0P_/QN), 0 partly annotated, 222 outputs without a load left out
    FAIL func_unconstrained: 1 unconstrained endpoints: views_bad_flop/D
    FAIL shift_unconstrained: 1 unconstrained endpoints: views_bad_flop/D
    16 passed, 7 failed

The check reads the views and does not judge timing. It does not compare the GDS with the LEF, the LEF's
obstructions, or the SPEF values between corners, which are equal because the kit has one extraction model.

Pin order and worst paths
-------------------------

``scripts/pin_order.tcl`` wrote ``doc/pin_order.rst`` from the final DEF of signoff-5: 518 pins on the south edge,
110 north, 162 west and 34 east. Pins do not move after the pin stage, so CI also checks the document against the
placed layout. ``make pin-order-bad`` gave::

    FAIL media_in_order: not bit 0 west to 255 east with valid, last and ready between bits 127 and 128: place 6 from the west holds media_in_data[6], media_in_data[5] expected
    FAIL pin_order_document: /var/cache/pce-views-work/pobad/pin_order_bad/pin_order.rst differs from the layout's pin order

``scripts/worst_paths.tcl`` reads sign-off's exported database, its parasitics of one corner and ``func.sdc``, in
sign-off's order, so that the port budgets count from the same mean clock arrival. On signoff-5 its worst setup at
SS and hold at FF equalled sign-off's to 0.1 ps (+55.0 and +9.7 ps). ``make worst-paths-bad`` gave::

    FAIL input: /var/cache/pce-paths-work/checks/paths_bad/missing.spef is missing
    FAIL func setup at SS, worst of all: slack 55.0 differs from sign-off's 56.0 (setup_slack_func_SS_ns) by more than 0.1 ps

Lane table
----------

The lane-to-bank table now takes hold at the fast corner. ``scripts/clock_lane_report.tcl`` runs once with the slow
libraries and once with the fast ones, each in its own session, and make joins the two tables, failing if the pairs
or their latencies differ. On signoff-5 the worst hold of a pair was +13.5 ps at FF, against 32.8 ps at SS in the
earlier table. The join was run on that layout twice, with the two sessions in turn and side by side, and gave the
same table. No faulty table was fed to the join.
