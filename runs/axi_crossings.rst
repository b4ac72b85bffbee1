.. ============================================================================
.. axi_crossings.rst : run record, RTL change after the first full pass
.. ============================================================================

AXI crossings
=============

This record gives the reason for the only RTL change after the first freeze (41089a2), made in 2e59599.

Reason
------

The first full pass (record "First full pass: make signoff in a fresh clone") missed setup at the slow
corner on two groups of paths between ``clk_axi`` and ``clk_core``, which are timed together with one
``clk_core`` period between their edges. The sign-off timing of that run grouped its 152 failing endpoints
as follows.

=========================================================  =========  ==========
Start and end                                              Endpoints  Worst (ns)
=========================================================  =========  ==========
``cal_addr[*]`` (clk_axi) to ``g_cal[*].ax_rdata[*]``      117        -3.424
``u_history.ax_rdata[*]`` to ``s_axi_rdata[*]``            8          -2.574
``g_cal[*].ax_rdata[*]`` to ``s_axi_rdata[*]``             7          -1.360
``cal_addr[*]`` to the history macros' address pins        2          -1.513
``u_history.ax_ack`` to ``s_axi_rdata[*]``                 3          -0.442
FFT read-out and transform paths, inside clk_core          15         -1.598
=========================================================  =========  ==========

The worst path (finish-stage report) leaves ``u_axi_regs.u_core_access.cal_addr[0]`` under the north
edge, fans out through four buffers to the half select of all four calibration ports by the west edge,
and reaches ``g_cal[1].u_cal.ax_rdata[4]`` after 9.7 ns of data path:

::

     6    0.706    1.772    1.003    6.078 v place28128/X (sg13g2_buf_2)
     6    0.285    1.387    2.668    8.746 ^ _149565_/Y (sg13g2_inv_2)
     8    0.756    2.384    1.939   10.685 ^ place27843/X (sg13g2_buf_2)
     1    0.004    0.367    1.013   11.698 v _206590_/Y (sg13g2_a21oi_1)
     1    0.250    3.182    2.556   14.254 ^ _206591_/Y (sg13g2_a22oi_1)
                                    -3.424   slack (VIOLATED)

The address bit is held from before the request rises until the acknowledge falls, so the select needs it
only several core cycles later, but the structure gave the timer one core cycle across the die with a
fanout of 128. The read data went the other way the same way: from the core's capture registers through
the port select and the ``s_axi_rdata`` input select to the AXI register, in one core cycle.

The change:

* ``cal_port`` copies ``ax_addr`` and ``ax_write`` into local registers in the cycle in which it sees the
  request while idle. The macro address, the write enable and the half select take the copies, so the
  paths from ``clk_axi`` into them end on these eleven registers. The write data still runs from the AXI
  registers to the macros' data pins, which had 1.364 ns to spare in the first pass.
* ``axi_core_access`` registers the selected read data while the acknowledge is high, in the cycle in which
  it used to pass it on, and ``axi_regs`` loads ``s_axi_rdata`` from that register when the access ends,
  together with RVALID. The path from the core into ``clk_axi`` is then one select into one register.

No port changes its cycle timing. The unit benches of the calibration port and the AXI slave, the sign-off
bench, coverage and mutants pass on the change (``signoff run --only lock,design,bench,coverage,mutants``).
The port comparison against 41089a2 fails on ``s_axi_rdata`` in clk_core cycle 100,558 of the workload run
(ref f00000, now 80000000), while RVALID is low; run once with ``s_axi_rdata`` compared only while either
RVALID is high, it passes over all 103,024 cycles. The comparison's reference is now 2e59599.

The other groups had no structural cause in the RTL. Their long nets were driven by small cells because
the estimates understated wire capacitance (record "Second full pass").

Calibration read select (cff76ce)
---------------------------------

With the AXI crossings changed and the estimates' capacitance fitted to extraction, the second pass's
global route (record "Second full pass") read its worst setup paths in the input stage, -2.417 ns at the
slow corner, from ``read_chan`` to ``sub_window`` and ``sub_dark``. ``read_chan``, one 2-bit register,
selected the calibration word among the four ports, whose capture registers stand in two pair channels
1.2 mm apart, so its select tree had to reach both:

::

     8    0.166    1.047    0.966    7.018 ^ fanout30751/X (sg13g2_buf_1)
     6    0.511    1.498    1.003    8.021 ^ place28934/X (sg13g2_buf_2)
     ...
     2    0.784    0.161    0.426   13.274 ^ wire32872/X (sg13g2_buf_8)
     1    0.009    0.562    2.137   15.411 v _164696_/Y (sg13g2_a22oi_1)
                                    -2.417   slack (VIOLATED)

The input stage now loads four select flip-flops, one for each port, in the cycle in which it loaded
``read_chan``, and gates each port's word with its own select. The unit bench of the front end, the
sign-off bench, coverage and mutants pass, and the port comparison against 2e59599 passes over all
103,024 cycles of the workload run. Its effect on layout is recorded in the runs table.
