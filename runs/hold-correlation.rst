.. -----------------------------------------------------------------------------
.. hold-correlation.rst : flow and sign-off hold at the fast corner
.. -----------------------------------------------------------------------------

===================================================
Run record: hold correlation and repair after route
===================================================

The whole sign-off of the frozen layout (commit "Record the sign-off of the
layout with setup repair at placement") gave hold +0.017 ns at the fast
corner, where the route stage had read +0.035 ns. The route stage timed with
its own extraction of the routed database, one set of parasitics for both
corners, while sign-off extracts the DEF once and scales capacitance by 1.12
at the slow corner and 0.88 at the fast one (its SPEF files carry that
C_UNIT).

Cause
=====

The same 20 worst hold endpoints of that sign-off run were timed by the flow
with three parasitic sets (``scripts/hold_correlation.tcl`` and
``scripts/hold_correlation.py``). Three differences were found, each shown
by reading the SPEF files side by side (``build/hold``).

=============================================  =================================================
Difference                                     Effect
=============================================  =================================================
Capacitance at nominal, not x0.88 at fast      wires 12% too heavy, data paths too slow
Cut resistances of the wire estimates          the odb held Via1 to Via4 at 2 ohm, not the
written into the odb (setRC.tcl)               LEF's 20 ohm, and metal at the estimate's values
The layout tool's extractor                    per-net capacitance 0.43 to 2.4 times the
                                               sign-off extractor's on the same DEF and rules,
                                               4.6% higher at the median
=============================================  =================================================

With the LEF's layer values put back, the layout tool's extraction matched
sign-off's resistance (ratio 0.995) but not its capacitance. The open
extractor of OpenROAD, run on the DEF with the same rules, gave every net's
capacitance and resistance exactly as sign-off's (ratio 1.0000).

Fix
===

The routed stages are now extracted by OpenROAD with the LEF's layer values
and the kit's rules (``flow/parasitics.tcl``, ``flow/extract.tcl``), one SPEF
for each corner with sign-off's capacitance scale, and timed by the layout
tool with those files (``flow/timing.tcl``). The worst 20 endpoints of the
frozen layout before the fix, sign-off against the old estimate and the new
extraction:

::

   endpoint                                      sign-off  estimate    diff extracted    diff
   u_queue_rpt.rdata[34]$_DFF_P_/SCD               0.0175    0.0353  +17.8p    0.0158   -1.7p
   now[30]$_DFF_P_/D                               0.0448    0.0478   +3.0p    0.0432   -1.6p
   now[29]$_DFF_P_/D                               0.0491    0.0486   -0.5p    0.0475   -1.6p
   now[28]$_DFF_P_/D                               0.0497    0.0539   +4.2p    0.0480   -1.7p
   u_poll_sched.window[7]$_DFFE_PP_/SCD            0.0509    0.0570   +6.1p    0.0494   -1.5p
   now[27]$_DFF_P_/D                               0.0541    0.0516   -2.5p    0.0525   -1.6p
   now[21]$_DFF_P_/D                               0.0541    0.0529   -1.2p    0.0525   -1.6p
   now[20]$_DFF_P_/D                               0.0564    0.0601   +3.7p    0.0547   -1.7p
   now[23]$_DFF_P_/D                               0.0602    0.0580   -2.2p    0.0586   -1.6p
   u_grant_hist.rdata[30]$_DFF_P_/SCD              0.0605    0.0698   +9.3p    0.0589   -1.6p
   now[26]$_DFF_P_/D                               0.0612    0.0592   -2.0p    0.0596   -1.6p
   u_queue_rpt.rdata[4]$_DFF_P_/SCD                0.0676    0.0821  +14.5p    0.0661   -1.5p
   now[25]$_DFF_P_/D                               0.0690    0.0658   -3.2p    0.0674   -1.6p
   now[19]$_DFF_P_/D                               0.0721    0.0682   -3.9p    0.0705   -1.6p
   u_grant_hist.rdata[37]$_DFF_P_/SCD              0.0740    0.0871  +13.1p    0.0724   -1.6p
   u_rx_ingest.timestamp[11]$_DFFE_PP_/D           0.0761    0.0832   +7.1p    0.0746   -1.5p
   u_rx_ingest.timestamp[9]$_DFFE_PP_/D            0.0787    0.0857   +7.0p    0.0771   -1.6p
   u_rx_ingest.payload[30]$_DFFE_PP_/D             0.0809    0.0854   +4.5p    0.0791   -1.8p
   u_rx_ingest.timestamp[2]$_DFFE_PP_/D            0.0847    0.0884   +3.7p    0.0827   -2.0p
   u_rx_ingest.arrival[4]$_DFFE_PP_/D              0.0856    0.0908   +5.2p    0.0837   -1.9p
   largest difference, estimate: 17.8 ps
   largest difference, extracted: 2.0 ps

A repair stage (``flow/repair.tcl``) then repairs hold on the routed database
with those parasitics, in both modes, to a margin of 0.05 ns
(``route_hold_margin``). It moves and rebuilds no cell, uses buffers of drive
2 (drive-1 inverters and buffers are left out), legalizes the new cells with
the others locked, and routes only the changed nets again. It added 64 hold
buffers and routed 116 nets again in about 10 s, with no router violation.
The same comparison on the repaired layout, against its whole sign-off
(run full_r1):

::

   endpoint                                      sign-off  estimate    diff extracted    diff
   u_rx_ingest.payload[1]$_DFFE_PP_/SCD            0.1102    0.1104   +0.2p    0.1102   -0.0p
   now[22]$_DFF_P_/D                               0.1164    0.1187   +2.3p    0.1148   -1.6p
   u_grant_merge.sb_len[0]$_DFF_P_/SCD             0.1169    0.1275  +10.6p    0.1168   -0.1p
   now[25]$_DFF_P_/D                               0.1190    0.1167   -2.3p    0.1174   -1.6p
   u_resv_windows.window_start[46]$_DFFE_PP_/SCD    0.1192    0.1209   +1.7p    0.1191   -0.1p
   u_report_sizer.s1_grant_sum[1]$_DFFE_PP_/SCD    0.1194    0.1284   +9.0p    0.1193   -0.1p
   u_rx_ingest.timestamp[9]$_DFFE_PP_/D            0.1196    0.1267   +7.1p    0.1180   -1.6p
   u_report_sizer.sa_len[11]$_DFFE_PP_/SCD         0.1198    0.1313  +11.5p    0.1197   -0.1p
   u_queue_rpt.rdata[39]$_DFF_P_/SCD               0.1200    0.1335  +13.5p    0.1201   +0.1p
   u_report_sizer.sa_rtt[9]$_DFFE_PP_/SCD          0.1200    0.1272   +7.2p    0.1201   +0.1p
   now[19]$_DFF_P_/D                               0.1202    0.1170   -3.2p    0.1186   -1.6p
   now[11]$_DFF_P_/D                               0.1208    0.1279   +7.1p    0.1191   -1.7p
   u_rx_ingest.timestamp[5]$_DFFE_PP_/D            0.1217    0.1264   +4.7p    0.1195   -2.2p
   u_rx_ingest.payload[22]$_DFFE_PP_/D             0.1218    0.1372  +15.4p    0.1203   -1.5p
   u_resv_windows.window_start[7]$_DFFE_PP_/SCD    0.1220    0.1229   +0.9p    0.1219   -0.1p
   u_rx_ingest.payload[4]$_DFFE_PP_/D              0.1222    0.1284   +6.2p    0.1186   -3.6p
   u_queue_rpt.rdata[4]$_DFF_P_/SCD                0.1222    0.1368  +14.6p    0.1207   -1.5p
   now[18]$_DFF_P_/D                               0.1223    0.1323  +10.0p    0.1206   -1.7p
   u_rx_ingest.arrival[11]$_DFFE_PP_/D             0.1223    0.1300   +7.7p    0.1207   -1.6p
   u_rx_ingest.timestamp[11]$_DFFE_PP_/D           0.1225    0.1303   +7.8p    0.1210   -1.5p
   largest difference, estimate: 15.4 ps
   largest difference, extracted: 3.6 ps

Result
======

=======================================  ================  ================
Figure (sign-off)                        Before            After
=======================================  ================  ================
Hold, fast corner, functional            +0.017 ns         +0.110 ns
Hold, fast corner, shift                 +0.017 ns         +0.110 ns
Hold, slow corner                        +0.190 ns         +0.366 ns
Setup, slow corner                       +0.786 ns         +0.786 ns
Flow against sign-off, worst 20 ends     up to 17.8 ps     within 3.6 ps
Hold buffers                             17                81
Cell area                                607,477 um2       608,058 um2
=======================================  ================  ================

The flow's figures after the fix are within 3 ps of sign-off's at every
corner (setup +0.783 against +0.786 ns). The extractor's and the layout
tool's timing differ by a constant 1.5 to 2 ps on the clock-to-register paths,
which the margin covers.
