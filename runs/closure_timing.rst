Closure under the outline limit
===============================

The limits gained a goal on the die area (at most 34,866 um2). Two full
``make signoff`` runs judge the block under them, each from an empty
``build/``:

.. list-table::
   :header-rows: 1

   * - Commit
     - Layout
     - Verdict
     - Setup, func SS
     - Hold, FF
   * - d2a5590
     - as signed off before, new limits
     - SIGNOFF PASS, 29 checks
     - +63.9 ps
     - +8.9 ps
   * - 3e47903
     - input port registers held 17 ps further in the routed repair
     - SIGNOFF PASS, 29 checks
     - +64.8 ps
     - +9.9 ps

Both runs passed the goals (``bench_tile_cycles`` 9216, at most 9216;
``die_area_um2`` 34865, at most 34866) and the record check, and the
project's checks passed after them. The last lines of the second run::

    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_tile_cycles=9216 synth_cells=43862 die_area_um2=34865 core_area_um2=32944 cell_area_um2=8057.6 wire_length_um=5.4698e+05 power_mw=73.635 period_ns=0.889 setup_slack_ns=0.064797 hold_slack_ns=0.009928 timed_endpoints=48029 exceptions=12 excepted_endpoints=2688 max_delays_ns=5.889
    SIGNOFF PASS bael_npu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The tables below come from ``make timing-paths SIGNOFF_DIR=...`` on each
run's sign-off folder. ``scripts/timing_paths.tcl`` times the sign-off
database with the sign-off run's libraries and parasitics and the project's
SDC, one mode and corner a session, and reproduced the worst setup and hold
slack of sign-off at every mode and corner to 0.1 ps.

Worst paths
-----------

Run of commit 3e47903. Times in ps. Depth counts the cells on the data
path, with the buffers and inverters among them. The data time runs from
the launching clock pin, or from the input port after its external delay,
to the endpoint, with the library setup time for setup paths. Launch and
capture are the clock latencies at the two clock pins (for a port, at the
reference register of its budget).

.. list-table::
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack
     - Depth (buffers)
     - Wire
     - Macro
     - Cell
     - Launch, capture
   * - setup, func SS
     - ``m_axis_tready``
     - ``u_axis_out.port_flags[0]``
     - 64.8
     - 9 (5)
     - 3.2 (1%)
     - 0
     - 297.5 (99%)
     - 352.8, 303.8
   * - setup, func SS
     - ``m_axis_tready``
     - ``u_axis_out.port_count[0]``
     - 67.0
     - 8 (5)
     - 6.2 (2%)
     - 0
     - 288.7 (98%)
     - 352.8, 300.5
   * - setup, func SS
     - ``m_axis_tready``
     - ``u_axis_out.port_count[1]``
     - 75.6
     - 7 (3)
     - 6.2 (2%)
     - 0
     - 280.4 (98%)
     - 352.8, 300.5
   * - setup, func SS
     - ``m_axis_tready``
     - ``u_axis_out.port_flags[1]``
     - 81.5
     - 10 (5)
     - 2.8 (1%)
     - 0
     - 280.8 (99%)
     - 352.8, 303.4
   * - setup, func SS
     - ``s_axis_tvalid``
     - ``u_axis_in.entry[1][12]``
     - 82.1
     - 9 (3)
     - 8.7 (3%)
     - 0
     - 309.6 (97%)
     - 352.8, 294.4
   * - hold, FF, both modes
     - ``u_requant.scale_2[10]``
     - ``u_requant.scale_2[11]/SI``
     - 9.9
     - 0
     - 0.1
     - 0
     - 24.7
     - 193.1, 222.9
   * - hold, FF, both modes
     - ``u_requant.scale_2[11]``
     - ``u_requant.scale_2[12]/SI``
     - 10.7
     - 0
     - 0.1
     - 0
     - 23.4
     - 192.2, 222.9
   * - hold, FF, both modes
     - ``u_fetch.ram_cache_data[105]``
     - ``u_writeback.job_active/SI``
     - 10.8
     - 0
     - 0.4
     - 0
     - 32.0
     - 184.5, 215.2
   * - hold, FF, both modes
     - ``u_mac_array.g_lane[3].pixel_q[4]``
     - ``u_mac_array.g_lane[3].pixel_q[41]/SI``
     - 11.2
     - 0
     - 0.1
     - 0
     - 27.8
     - 190.9, 221.8
   * - hold, FF, both modes
     - ``u_regs.u_sync_request.sync_meta``
     - ``u_regs.u_sync_request.sync_q``
     - 11.3
     - 1 (0)
     - 0.1
     - 0
     - 40.6
     - 185.9, 220.3
   * - accumulator loop, func SS
     - ``u_mac_array.g_lane[3].first_6[5]``
     - ``...g_channel[5].u_mac.accumulator_sum[23]``
     - 194.9
     - 6 (2)
     - 26.3 (4%)
     - 0
     - 619.2 (96%)
     - 349.2, 300.2

The five worst hold paths are the same in both modes, because the scan
inputs keep their library hold check with scan enable low. The project's
accumulator-loop check reads 178.3 ps on the same path, since it times the
flow's own extraction, which is the more pessimistic of the two.

What sets the clock
~~~~~~~~~~~~~~~~~~~

The input-port paths set the clock now. All five worst setup paths start at
a stream input: ``m_axis_tready`` into the output stream's port count and
flags, and ``s_axis_tvalid`` into the input skid entries. Their budgets
count from the late arrival of the reference register (352.8 ps at SS),
while the capture registers are clocked from 294 to 304 ps, so about 50 ps
of each cycle goes to clock variation and skew between the two. Hold repair
at FF also put three BUFx2 (about 86 ps at SS) on ``m_axis_tready`` ahead of
its fanout of 43. Behind them come the MAC array's product sums
(``pixel_q`` to ``sum_q``, +86.3 ps), the requantizer (``value_2`` to
``high_3``, +87.0 ps), the output ports (+134.6 ps at ``m_axis_tvalid``)
and the tile-buffer reads (the worst ``read_q`` endpoint has +135.4 ps, on a
path from the fetch control, not from a macro). The accumulator loop and its
stall fanout keep +178 to +195 ps with no SLVT cell.

The next 50 ps of setup would therefore cost an RTL change in both stream
ports: a register at ``m_axis_tready`` and ``s_axis_tvalid`` before any
logic, with one more skid entry in each stream to keep the throughput
(about 70 flops a stream), which also frees the input paths of their hold
buffers. The MAC sums and the requantizer would then keep about 36 ps and
the accumulator loop about 128 ps, so no other path stands in the way, and
SLVT (2.5% of the cells now, against the cap of 25%) is left for the 50 ps
after that. This was reasoned from the reports with the port budgets kept
in ps, and not tried.

Hold margin by class
--------------------

Worst hold slack at FF in ps, before (commit d2a5590) and after (commit
3e47903) the input port margin. Both modes give the same figures.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Before
     - After
     - Worst endpoint after
   * - Register to register, core_clk
     - 11071
     - 16.8
     - 16.7
     - ``u_requant.first_4``
   * - Register to register, apb_clk
     - 32
     - 47.9
     - 51.4
     - ``u_apb.address_q[10]``
   * - Input stream in (``s_axis_t*``)
     - 135
     - 23.7
     - 23.7
     - ``u_axis_in.entry[0][62]``
   * - Input stream out (``s_axis_tready``)
     - 1
     - 108.0
     - 108.0
     - ``s_axis_tready``
   * - Output stream in (``m_axis_tready``)
     - 34
     - 37.7
     - 37.7
     - ``u_axis_out.port_count[1]``
   * - Output stream out (``m_axis_t*``)
     - 67
     - 63.9
     - 63.9
     - ``m_axis_tdata[38]``
   * - APB in
     - 47
     - 17.6
     - 38.7
     - ``u_apb.data_q[10]``
   * - APB out
     - 34
     - 69.7
     - 69.4
     - ``apb_prdata[31]``
   * - Scan in (``scan_in[7:0]``)
     - 8
     - 9.9
     - 35.9
     - ``u_requant.scale_1[13]/SI``
   * - Scan out (``scan_out[7:0]``, shift mode)
     - 8
     - 71.0
     - 71.0
     - ``scan_out[6]``
   * - Scan shift, flop to flop
     - 11438
     - 8.9
     - 9.9
     - ``u_requant.scale_2[11]/SI``
   * - Macro input pins
     - 1120
     - 23.6
     - 23.6
     - ``u_rc2_0.u_macro/wd_in[104]``
   * - Synchronizer stages
     - 5
     - 11.4
     - 11.3
     - ``u_regs.u_sync_request.sync_q``
   * - Clock-gate enables
     - 9
     - 128.2
     - 128.2
     - ``u_regs.u_gate_setup.u_icg/ENA``
   * - Reset inputs
     - 0
     - not timed
     - not timed
     - ``set_false_path -hold``

The scan-in rows come from the sign-off run's own endpoint table; the scan
shift row counts the scan-in endpoints too. Every other timed hold endpoint
falls in one of the classes, or in two small classes not listed (macro
outputs to registers, +81.7 ps, and the registers after the synchronizers,
+24.0 ps).

Flat timing at the chip
~~~~~~~~~~~~~~~~~~~~~~~

Two effects move these figures when the chip is timed flat. Hold inside a
block read 4 to 6 ps worse in a flat run than alone, according to the
sign-off command's notes on closing (ASAP7 at 20,000 cells and more). The
port paths move further, with the clock arrival at the registers that set
the port budgets. That arrival depends on the drive at the clock pins: the
block is signed off with a BUFx2 at every input, and with a BUFx12f at the
clock pins instead, the mean arrival at FF fell from 198.1 to 188.4 ps on
``core_clk`` and from 49.8 to 38.9 ps on ``apb_clk``, timed on the routed
block of commit d2a5590. Port paths can therefore move by 6 + 11 = 17 ps.

Under 6 ps every internal class stays above zero (scan shift at 2.9 ps
before, 3.9 ps after). Under 17 ps the APB inputs (17.6 ps) and the scan
inputs (9.9 ps) would fall to zero or below, while the other port classes
keep at least 6.7 ps. The ECO stage therefore raises the hold uncertainty
at the clock pins of the 87 registers that capture the APB and scan inputs
from 8 to 25 ps for its own repair, and sign-off still times them with the
mode files' 8 ps. The repair added 357 hold buffers and resized 13 cells,
the APB inputs rose to 38.7 ps and the scan inputs to 35.9 ps, and setup
moved from +63.9 to +64.8 ps. No uncertainty or budget of the mode files
was relaxed.

Not examined
~~~~~~~~~~~~

No flat run of a chip was made, so the 4 to 6 ps comes from the notes and
not from this block. The drive at the clock pins was compared for BUFx2,
BUFx12f and BUFx24 only. The internal classes kept their margins of 9.9 to
16.7 ps at the thinnest, which leaves about 4 ps after a 6 ps move.
