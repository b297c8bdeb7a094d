Release 1.0
===========

Release 1.0 is commit 7261b0f. It was cloned into a fresh
folder beside the project's other checkouts, with ``build/`` a link to an
empty folder, and built and judged twice.

``make signoff`` rebuilt every stage from synthesis through the layout, the
ECO stage and finish to the hand-off views, in 10 min 29 s with eight
threads. The views compared as they should::

    PASS: every group within 1.0 ps        (hand-off against project constraints)
    PASS: every group within 5.0 ps        (model against flat timing)

The sign-off run then passed every check, and ``make checks`` after it::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 134 s
    PASS  drc          3 of 3 items passed, 463 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bael_npu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SCAN SHIFT PASS
    RESET UNKNOWNS PASS
    accumulator_loop_slack_ps func 178.3
    accumulator_loop_slack_ps shift 9289.3
    ACCUMULATOR LOOP PASS
    vt_share_slvt_pct 2.51
    VT SHARE PASS
    check: all passed

``signoff run signoff/bael_npu.toml --release`` on the same build took
8 min 41 s and ended::

    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_tile_cycles=9216 synth_cells=43862 die_area_um2=34865 core_area_um2=32944 cell_area_um2=8057.6 wire_length_um=5.4698e+05 power_mw=73.635 period_ns=0.889 setup_slack_ns=0.064797 hold_slack_ns=0.009928 timed_endpoints=48029 exceptions=12 excepted_endpoints=2688 max_delays_ns=5.889
    SIGNOFF PASS bael_npu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The finished DEF of this build had the same SHA-256 (76e4028a) as that of
the sign-off run at commit 3e47903, whose figures the closure record gives,
and as a second clean build of the release commit in another folder. That
second build passed the same checks except ``lock``, which had nothing to
compare against there and read N/A, so it does not count as the release
run.

CI (``.ci/run``) passed on a fresh clone of the release commit with an empty
``HOME``: ``7 passed, 0 failed`` in 181 s.

The checks that read N/A have no subject in this block: nothing is frozen
(no ECO has been made), the kit has no antenna rules, no committed view is
compared with a rebuilt one, the block holds no hardened partition, and no
project-specific fault is listed. A sign-off run with ``--record`` at the
same layout wrote the release figures into ``signoff.csv``.
