Full sign-off of the routed block
=================================

The layout of the RTL frozen at commit 59d7ef7 was taken through the whole
sign-off run, every check in both modes and at ss, tt and ff, on the
finished DEF and the merged GDS. The first whole run ended open on one item,
the missing row of ``runs/signoff.csv``. A run with ``--record`` wrote the
row, and its only failure was the pending entry for that row, which was then
removed. The whole run after that, at commit 3ae2c2a, passed every check::

  PASS  bench        16 of 16 items passed, 19 s
  PASS  coverage     3 of 3 items passed, 45 s
  PASS  crossings    6 of 6 items passed, 109 s
  PASS  slack        36 of 36 items passed, 186 s
  PASS  lvs          7 of 7 items passed, 223 s
  PASS  routing      6 of 6 items passed, 428 s
  PASS  mutants      2 of 2 items passed, 162 s
  PASS  power        4 of 4 items passed, 501 s
  PASS  gatesim      24 of 24 items passed, 577 s
  PASS  drc          3 of 3 items passed, 612 s
  PASS  ir           2 of 2 items passed, 632 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_tile_cycles=9216 synth_cells=43862 die_area_um2=34865 core_area_um2=32944 cell_area_um2=8029.9 wire_length_um=5.4675e+05 power_mw=73.631 period_ns=0.889 setup_slack_ns=0.06387 hold_slack_ns=0.008871 timed_endpoints=48029 exceptions=12 excepted_endpoints=2688 max_delays_ns=5.889
  SIGNOFF PASS bael_npu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

On the same layout ``make checks`` passed: the eight scan chains flush bit
for bit, no control output is unknown after each reset, the accumulator loop
has 178.3 ps of slack in the functional mode and 9,289 ps in shift mode at
ss with no SLVT cell on it, 2.53% of the cells are SLVT, and the finished
layout meets the floorplan, pin, layer and chain targets.

``make signoff`` at commit cff3c3c, after the testbench had gained its check
of ``apb_prdata`` on refused reads, rebuilt nothing of the layout, ended with
the same ``SIGNOFF PASS`` line and figures, and passed ``make checks``. At
commit 9899f46 the floorplan script changed (the column height now counts
the stack gaps), so make rebuilt every stage from the floorplan on. The
finished DEF came out byte for byte the same (SHA-256 c0741370), and sign-off
and the checks passed again.

Two faults of the first whole run, before this layout, were fixed at their
cause. Gate simulation from the all-ones start stopped on the register file
model, which flagged a read and a write of one word in the cycles before the
reset acts; the model now spoils the read data instead, and the design keeps
its own assertion of the rule. The crossings check found the raw
``core_rst_n`` reaching core registers, because the reset bypass select fed
the APB side's synchronizer and so was built glitch-free; the APB side now
samples the reset register itself.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - Setup, func at ss (ps)
     - 63.9
   * - Hold, func and shift at ff (ps)
     - 8.9
   * - Setup, shift at ss (ps)
     - 608.2
   * - Static drop, VDD and VSS
     - 2.14% and 2.26% (limit 3%)
   * - Power on the workload, tt
     - 73.6 mW, 51.7 mW of it the estimated macro power
   * - DRC markers beyond those of stock blocks
     - 0 (48,044 stock)
   * - Lines and branches covered
     - 100% and 99.1%
   * - Mutants caught, all and control
     - 28 of 30, 20 of 20
   * - Placed cells, synthesized cells
     - 49,751, 43,862

Not judged here: antennas (the kit has no antenna rules), faults (none is
listed), and hardened levels (the block has one level). The macros' timing
and power are estimates, because their views are typical only.
