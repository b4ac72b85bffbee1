.. ============================================================================
.. read_capture.rst : run record, read capture at the macro pins
.. ============================================================================

Read capture at the macro pins
==============================

A macro's read data leaves it 6.8 to 7.0 ns after its clock at the slow corner, which leaves about 1.1 ns
of the 8.51 ns period, plus the memory clock's lead over the capture register, for the wire to the
capture register and its enable gates. The runs below were ``make cts`` and ``make grt`` at
TRACK_ENTRIES 8, six threads to placement and eight after.

Runs and figures
----------------

=====================================  =========================  =================  ===============
Run                                    Capture cells              Worst read path    Stage
=====================================  =========================  =================  ===============
free placement, 2,720 x 1,700          300 to 900 um from pins    -4.047 ns          global route,
                                                                                     before repair
held in the channel rows, 100 um       in the channel at global   -0.163 ns          clock tree
pair channel, 80% of a row             placement; one gate of
                                       ``g_cal[3]`` 330 um away
                                       after the tree
held in the channel rows, 120 um       in the channel             all met; worst     clock tree
pair channel, 60% of a row, core                                  path elsewhere,
2,750 x 1,719                                                     +0.129 ns
=====================================  =========================  =================  ===============

Cause and fixes
---------------

Free placement: the capture registers followed their loads into the centre band, and the global router
took the read-data nets around the macros (one net 1.74 pF); see the record "First routing of the
clock-tree database".

Held cells, first form: ``flow/global_place.tcl`` puts each register on a macro's read data, with the
gates between it and its pin, in the rows in front of the pin edge beyond the halo, and holds them
(FIRM) through global placement. Dealt to rows one cell at a time, a row could take mostly flip-flops and
overrun its length; each pin's cells now stay together as one unit, with the tie cell of the register's
reset pin, and each unit takes the free stretch nearest its pin. With a 100 um pair channel only five
rows lie between the halos, and the capture cells of the two calibration macros need 73% of them; with
the clock-tree buffers and repair buffers added the rows overfilled, and the legalizer moved the
``nand2`` of ``g_cal[3]``'s ``dout[22]`` path 330 um out of the channel during the clock-tree stage
(setup -0.163 ns, TNS -0.922 ns at the slow corner, on nine bits of that macro).

Held cells, second form: the pair channel is 120 um (about ten rows between the halos) and a row takes
capture cells up to 60% of its length. The outline change of the same run is recorded in the runs table
(routed-area outline).
