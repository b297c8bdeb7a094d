1.25 GHz grade
==============

The grade implements release 1.1's RTL again at 800 ps in release 1.0's
outline and pins (see the specification's section Speed grade at 1.25 GHz).
Three layouts were made. Run 0 used the release's repair settings with the
grade's constraints, outline and pins. Run 1 added the grade's plan for
repair, a setup margin of 15 ps and no SLVT on flops that drive a scan link,
and is the grade's layout. Run 2 also kept hold padding off the trunks of
``m_axis_tready`` and ``s_axis_tvalid``, and was rejected. Every run used
eight threads.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Flow
     - Judged by
     - Setup, func SS
     - Hold, FF
     - SLVT
   * - 0
     - commit c2dc237 without the two repair settings of
       ``flow/settings_1250mhz.tcl`` (trial)
     - sign-off slack, clocks, electrical and constraint checks
     - +8.4 ps
     - +11.2 ps
     - 1.2%
   * - 1
     - commit 92ba3e3, unchanged since
     - whole sign-off run, then ``--record``
     - +24.9 ps
     - +8.5 ps
     - 2.1%
   * - 2
     - run 1 with the port trunks held by dont_touch before hold repair
       (trial, not committed)
     - the flow's own final report
     - +15.1 ps (run 1 there: +23.1)
     -
     - 4.8%

Synthesis at 800 ps gave 43,973 cells (43,970 at 889 ps for release 1.1),
with the clock missed by 45 ps on the synthesis estimate, against 37 ps for
release 1.0 at 889 ps. The floorplan set release 1.0's core and placed every
pin as release 1.0 has it::

    core set to the released 95.472 x 345.060 um
    utilization after snapping 53.1%
    floorplan: 239 pins placed as in build/flow/2_floorplan.def

The grade's LEF abstract equals release 1.0's (``make grade-views``), and
the final-layout check passes the starting utilization at 53.1%.

Setup by class
--------------

Worst setup slack at SS in the functional mode in ps, from
``make timing-paths`` on each sign-off run. The release 1.1 column is its
slack at 889 ps less 89 ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1 at 800 ps
     - Run 0
     - Run 1
     - Worst endpoint, run 1
   * - Output stream in (``m_axis_tready``)
     - -25.1
     - +8.4
     - +24.9
     - ``u_axis_out.port_data[0]``
   * - Input stream in (``s_axis_t*``)
     - -7.8
     - +20.2
     - +31.5
     - ``u_axis_in.entry[1][14]``
   * - Requantizer, last stage
     - -6.6
     - +38.1
     - +54.0
     - ``u_requant.result_pixel[57]``
   * - MAC product sums
     - -2.7
     - +29.4
     - +40.3
     - ``...u_mac.product_q[15]``
   * - Requantizer, before the last stage
     - -2.0
     - +25.1
     - +42.2
     - ``u_requant.low_3[29]``
   * - Other core registers
     - +27.3
     - +39.7
     - +38.1
     - ``u_sched.issue_pixel[5]``
   * - Output stream out
     - +45.6
     - +74.8
     - +62.9
     - ``m_axis_tvalid``
   * - Clock-gate enables
     - +61.8
     - +71.6
     - +95.6
     - ``u_regs.u_gate_setup.u_icg/ENA``
   * - Macro input pins
     - +66.9
     - +56.1
     - +87.1
     - ``u_rc1_0.u_macro/wd_in[88]``
   * - Accumulator loop
     - +106.0
     - +136.5
     - +154.4
     - ``...u_mac.accumulator_sum[17]``

Synthesis at 800 ps closed the MAC sums and the requantizer, and the stream
inputs came out better than the budget. The budget assumed the release's
three hold buffers on the trunk of ``m_axis_tready``, which the grade's tree
and repair did not repeat. The output stream's ready input still limits the
clock. In run 1 its worst path at sign-off is::

    m_axis_tready (in)                        0.0028  0.8221
    hold11765/Y (BUFx2_ASAP7_75t_R)           0.0273  0.8494
    input7159/Y (BUFx6f_ASAP7_75t_SL)         0.0173  0.8667
    u_axis_out._4388_/Y (INVx2_ASAP7_75t_SL)  0.0068  0.8735
    u_axis_out._4421_/Y (OR3x2_ASAP7_75t_SL)  0.0373  0.9107
    ...
    u_axis_out._7250_/Y (AO21x1_ASAP7_75t_L)  0.0212  1.0327
    u_axis_out.port_data[0]/D                         1.0327
    slack (MET)                                       0.0249

The routed repair put one hold buffer between the port and its input buffer,
on the trunk that every path from the port shares, and it costs this path
27.3 ps. The port's loads are the output stream's port, count and skid
registers, whose ready enables reach them after two or three gates, so
many of them need hold padding on the same short paths that carry their
setup. Run 2 marked the port's net and the input
buffer's net dont_touch before hold repair. The padding then moved one gate
further, onto the net of the OR that all the skid registers share, and onto
the registers' data pins::

    input7159/Y (BUFx6f_ASAP7_75t_SL)      18.5  840.6
    u_axis_out._6645_/Y (OR2x6_ASAP7_75t_SL) 25.7  866.3
    hold11792/Y (BUFx2_ASAP7_75t_R)        30.5  896.8
    hold12509/Y (BUFx2_ASAP7_75t_R)        37.8  934.6
    ...
    hold11937/Y (BUFx2_ASAP7_75t_R)        28.0 1007.2
    hold12494/Y (BUFx4_ASAP7_75t_R)        32.4 1039.6
    slack (MET)                            16.1

That is 7 ps worse than run 1 in the flow's report, with 2.7 points more
SLVT, so run 2 was not adopted. Moving the capture registers' clocks later
would take the same amount from their hold, which these paths would pay
back with the same padding, so it was not tried. What the reports point to
is the RTL change that release 1.0's closure record names: a register at
``m_axis_tready`` and ``s_axis_tvalid`` ahead of any logic, with one more
skid entry in each stream. It is not made in this grade.

Hold by class
-------------

Worst hold slack at FF in ps, the same in both modes. The scan-input row
comes from the sign-off run's endpoint table.

.. list-table::
   :header-rows: 1

   * - Class
     - Allowance
     - Release 1.1
     - Run 0
     - Run 1
   * - Register to register, core_clk
     - 6
     - 16.7
     - 17.6
     - 17.4
   * - Register to register, apb_clk
     - 6
     - 51.4
     - 51.4
     - 48.0
   * - Input stream in (``s_axis_t*``)
     - 17
     - 23.7
     - 26.8
     - 18.1
   * - Output stream in (``m_axis_tready``)
     - 17
     - 37.7
     - 25.2
     - 22.9
   * - APB in
     - 17
     - 38.7
     - 29.6
     - 31.2
   * - Scan in (``scan_in[7:0]``)
     - 17
     - 35.9
     -
     - 33.1
   * - Macro input pins
     - 6
     - 23.5
     - 33.6
     - 30.5
   * - Scan shift, flop to flop
     - 6
     - 9.9
     - 11.2
     - 8.5
   * - Synchronizer stages
     - 6
     - 11.4
     - 19.0
     - 18.9
   * - Output stream out
     -
     - 63.9
     - 55.5
     - 56.6
   * - APB out
     -
     - 69.4
     - 78.8
     - 77.8
   * - Clock-gate enables
     - 6
     - 128.6
     - 124.6
     - 122.9

Every input-port class keeps the 17 ps allowance and every internal class
the 6 ps, so the routed repair's 25 ps port margin stays at the APB and scan
inputs. The input stream keeps only 1.1 ps over its allowance. The thinnest
internal path of run 1 is a direct scan link from an ungated register to one
behind the requantizer's clock gate, whose branch is 32 ps later::

    u_requant.result_pixel[62]/QN (SDFHx1_ASAP7_75t_R) to u_requant.bytes_q[55]/SI, 8.5 ps

Both flops are RVT. The scan-link rule swapped 70 SLVT flops back to LVT
after the clock tree's setup repair and 2 after the repair on global routes,
and none was left at finish.

Threshold voltages
------------------

SLVT share by unit in run 1, from the Vt share check on the finished
layout. Cells that repair and the clock tree added have no unit prefix and
count as the top level.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - SLVT
     - Share
   * - Top level (repair, hold and clock buffers)
     - 8,841
     - 768
     - 8.7%
   * - ``u_mac_array``
     - 17,487
     - 54
     - 0.3%
   * - ``u_requant``
     - 8,574
     - 92
     - 1.1%
   * - ``u_fetch``
     - 5,109
     - 39
     - 0.8%
   * - ``u_axis_out``
     - 4,315
     - 49
     - 1.1%
   * - ``u_regs``
     - 3,179
     - 29
     - 0.9%
   * - ``u_writeback``
     - 2,783
     - 11
     - 0.4%
   * - ``u_axis_in``
     - 1,066
     - 13
     - 1.2%
   * - ``u_sched``
     - 471
     - 18
     - 3.8%
   * - Other units
     - 329
     - 0
     - 0.0%
   * - Block
     - 52,154
     - 1,073
     - 2.1%

The accumulator loop holds 18 SLVT cells among its 7,032 (0.3%), with
+142.7 ps in the project's loop check (the flow's extraction) and +154.4 ps
at sign-off. The share stays far under the plan's 10%, so the 15 points of
reserve are untouched.

Power and static drop
---------------------

Sign-off's power run of run 1, on the sustained workload at TT and
1.25 GHz, gave 82.0 mW. Its macro power of 57.3 mW is the specification's
scaled estimate (22.5 mW) and the macros' own Liberty (34.9 mW, release 1.1's
31.5 mW at the higher rate), which leaves 24.7 mW for the standard cells.
The static drop, which loads each macro with both, is 2.37% on VDD
(16.6 mV) and 2.51% on VSS (17.5 mV), both at ``u_cc``, against 2.14% and
2.26% for release 1.1. These figures are estimates, because the macros have
typical-only views.

Exceptions
----------

The grade's sign-off counts 16 exceptions against the release's 12, and
``max_delays_ns`` sums to 6.689 against 5.889. Sign-off's timing audit
(``timing/MODE/SS/audit.tsv`` of each run, read from the clean
``make signoff`` at commit 1a73bc3) names each exception by the file and
line it stands on, and the count takes each once over the modes' files and
the flow constraints. The release's functional, shift and flow files all
read ``constraints/bael_npu_interfaces.sdc``, so its four crossing
exceptions (two bounds and their hold false paths) count once: four, two
for the reset inputs in each mode file and four for scan enable and the
reset inputs in the flow file, 12 in all. The grade's functional and flow
files read its own ``constraints/bael_npu_1250mhz_interfaces.sdc``, with the
crossing bounds at 800 ps, while its shift mode keeps the release's file and
its interface file at 889 ps, so both interface files' four exceptions
count, 16 in all. ``max_delays_ns`` sums the distinct bounds: 0.889 and
5.0 ns in the release, and 0.8, 0.889 and 5.0 ns in the grade. No exception
was added or widened: each mode holds the release's exceptions, with the
functional mode's crossing and reset bounds at one core period of 800 ps.

Released layouts
----------------

The grade changed shared stage scripts (the setup's grade settings and
period line, the floorplan's fixed outline and reference pins, the repair
options and the scan-link rule), each of which does nothing unless a grade's
settings ask for it. After each change release 1.0 and 1.1 were rebuilt, and
``make release-defs-check`` found both finished DEFs with their recorded
SHA-256 (76e4028a and a9234675). The check was seen to fail once, with the
recorded hash of release 1.1 altered in its last digit on the command line::

    release-defs-check: release 1.1 build/eco/symmetric_saturation/11_finish.def has SHA-256 a923467506ef7cff...f2ff6d9, recorded a923467506ef7cff...f2ff6d8
    make: *** [Makefile:589: release-defs-check] Error 1

The floorplan picture of run 1, drawn by ``scripts/floorplan_picture.py``
from its finished DEF, shows every unit in the same place as release 1.0's
picture, so it is not committed.

What failed and what was not run
--------------------------------

- The first floorplan of the grade stopped at ``place_pin -is_placed``, an
  option the router does not have. The pins are now placed with
  ``-placed_status``.
- The first whole sign-off run of run 1 failed only its record check,
  because ``runs/signoff.csv`` had no row for the grade. The run with
  ``--record`` then passed with 28 checks.
- Run 0 was not given a whole sign-off run, and run 2 no sign-off run.
- No clock balancing of the port registers was tried, for the reason above.
