Release 1.1
===========

Release 1.1 is commit 5ee7d9f: release 1.0 with the symmetric saturation
ECO (`eco_symmetric_saturation <eco_symmetric_saturation.rst>`_). It was
cloned into a fresh folder beside the project's other checkouts, with
``build/`` a link to an empty folder, and built and judged there.

``make signoff`` took 32 min 29 s with eight threads. It synthesized and
laid out release 1.0, whose finished DEF had the SHA-256 of release 1.0
(76e4028a), and built its views. It then synthesized the patched RTL, ran
the change list through the functional ECO stage and finish (finished DEF
a9234675, the same as the ECO's sign-off run with ``--record``), and built
the ECO's views::

    eco: 37 cells added, 4 removed, 0 resized, 0 moved, 99 nets rerouted
    views: the abstract equals the release's

Both sign-off runs passed, each followed by the project's checks on its own
layout::

    SIGNOFF PASS bael_npu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    accumulator_loop_slack_ps func 178.3
    vt_share_slvt_pct 2.51
    check: all passed
    eco-changes-check: the committed change list equals a fresh derivation
    PASS  frozen       7 of 7 items passed, 212 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bael_npu_symmetric_saturation: 30 passed; not applicable: antenna, rebuilt, levels, faults
    accumulator_loop_slack_ps func 178.4
    accumulator_loop_slack_ps shift 9289.4
    vt_share_slvt_pct 2.53
    check: all passed

The ECO's figures in that run were ``cells_added=37 cells_removed=4
cells_resized=0 cells_moved=0 nets_rerouted=104``, with setup slack
+63.9 ps (functional, SS) and hold slack +9.9 ps (FF), and its LEF had the
same SHA-256 as release 1.0's (7a3d5ae2).

``signoff run signoff/bael_npu_symmetric_saturation.toml --release`` on the
same build took 11 min 3 s and ended::

    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_tile_cycles=9216 synth_cells=43970 die_area_um2=34865 core_area_um2=32944 cell_area_um2=8060.8 wire_length_um=5.4807e+05 power_mw=73.641 period_ns=0.889 setup_slack_ns=0.0639 hold_slack_ns=0.009922 timed_endpoints=48029 exceptions=12 excepted_endpoints=2688 max_delays_ns=5.889
    SIGNOFF PASS bael_npu_symmetric_saturation: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI (``.ci/run``) passed on a fresh clone of commit 2f3ae65, whose code is
that of release 1.1, with an empty ``HOME``: ``10 passed, 0 failed``, the
steps in 468 s. It now also runs the ECO's bench and mutants and the ECO's
extremes run on the released RTL, which must fail.

The checks that read N/A have no subject here: the kit has no antenna rules,
no committed view is compared with a rebuilt one, the block holds no
hardened partition, and no project-specific fault is listed. Release 1.0's
run has no frozen table, since it is the start of the ECO.
