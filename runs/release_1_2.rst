Release 1.2
===========

Release 1.2 is commit e5138ae: release 1.1's RTL laid out again at
1.25 GHz as the 1.25 GHz grade (`grade_1250mhz <grade_1250mhz.rst>`_). It
was cloned into a fresh folder beside the project's other checkouts, with
``build/`` a link to an empty folder, and built and judged there.

``make signoff`` took 44 min 52 s with eight threads. It synthesized and
laid out release 1.0 and release 1.1, whose finished DEFs kept their
recorded SHA-256, and the grade, whose finished DEF has the same SHA-256 as
the grade's run with ``--record`` (55ba9c60)::

    release-defs-check: release 1.0 build/flow/9_finish.def has its recorded SHA-256 76e4028a...
    release-defs-check: release 1.1 build/eco/symmetric_saturation/11_finish.def has its recorded SHA-256 a9234675...
    views: the abstract equals the release's

The three sign-off runs passed, each followed by the project's checks on its
own layout::

    SIGNOFF PASS bael_npu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check: all passed
    eco-changes-check: the committed change list equals a fresh derivation
    SIGNOFF PASS bael_npu_symmetric_saturation: 30 passed; not applicable: antenna, rebuilt, levels, faults
    check: all passed
    figures: bench_tile_cycles=9216 synth_cells=43973 die_area_um2=34865 core_area_um2=32944 cell_area_um2=8268 wire_length_um=5.5435e+05 power_mw=81.999 period_ns=0.8 setup_slack_ns=0.02495 hold_slack_ns=0.008536 timed_endpoints=48029 exceptions=16 excepted_endpoints=2688 max_delays_ns=6.689
    SIGNOFF PASS bael_npu_1250mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SCAN SHIFT PASS
    RESET UNKNOWNS PASS
    accumulator_loop_slack_ps func 142.7
    accumulator_loop_slack_ps shift 9342.7
    vt_share_slvt_pct 2.06
    check: all passed

.. list-table:: The grade's worst slack at sign-off (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func (800 ps)
     - +24.9
     - +117.9
     - +164.2
     - +31.5
     - +19.6
     - +8.5
   * - shift (10 ns)
     - +616.7
     - +708.8
     - +758.6
     - +31.5
     - +19.6
     - +8.5

``signoff run signoff/bael_npu_1250mhz.toml --release`` on the same build
took 11 min 34 s and ended::

    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bael_npu_1250mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks that read N/A have no subject here: the grade freezes nothing,
the kit has no antenna rules, no committed view is compared with a rebuilt
one, the block holds no hardened partition, and no project-specific fault
is listed. The grade is not an ECO of release 1.1's layout, so it has no
frozen table.

CI (``.ci/run``) passed on a fresh clone of commit 74407ca, whose code is
that of release 1.2, with an empty ``HOME``: ``15 passed, 0 failed``, the
steps in 534 s. It now also runs the grade's lock, design and bench items,
its flow through placement with early sign-off, the equivalence proof of its
placed netlist and its floorplan and scan targets.
