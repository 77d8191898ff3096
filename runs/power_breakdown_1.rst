Power by component, release 2.0
===============================

The 1 GHz grade's cluster takes 183.24 mW on the sign-off workload against
173.97 mW for the 900 MHz grade. We broke the power of both grades down by
component at both levels, from the four sign-off runs of the release 2.0
release run, a clean ``make signoff`` of commit 2491f5e with sign-off command
1.6d (run record Release 2.0): ``engine`` and ``cluster`` of the 900 MHz grade,
``engine_1g`` and ``cluster_1g`` of the 1 GHz grade. No RTL, flow script or
constraint was changed, and no power analysis was run again. Every power
figure below is sign-off's own, at TT, with the activity of its workload run.

Method
------

``verify/power_breakdown.py`` reads a sign-off run folder: ``report.json``,
the per-instance table ``power/instances.tsv``, the activity
``activity/activity.tcl`` (read as data), the routed netlist
``layout/final.v`` and the macro Liberty files beside the table. The kit's
LEFs give pin directions and cell areas. The engine's fixed SRAM power is
``macro_mw`` of its limits, and at the cluster each engine counts with its
own run's ``power_mw``. The bus toggles come from ``verify/bus_probe.sv``, a
second top module beside the locked testbench, run on RTL with
``+test=workload``. The rules are in ``verify/power_breakdown.mk``, and the
release build was read in place, ``RELEASE`` being its folder::

   make power-breakdown POWER_SIGNOFF=$RELEASE/signoff
   make GRADE=1g power-breakdown POWER_SIGNOFF=$RELEASE/1g/signoff \
     POWER_TB=$RELEASE/1g/eco/src/tb/dfa_cluster_tb.sv \
     POWER_RTL_SWAP="rtl_1g/dfa_cluster.sv rtl_1g/dfa_match_station.sv"

``POWER_OUT`` pointed the reports at a scratch folder. The 1 GHz simulation
takes the release's patched testbench copy with the models beside it and the
grade's two RTL files at 1.000 ns, and the 900 MHz one ``tb/files.f`` at
1.111 ns. Both printed ``BENCH PASS``, at 64.000 and 57.606 Gb/s. Each call
took under a minute.

The script applies these rules:

- Each figure of ``report.json`` must equal its sum from the table within
  1e-9 mW, or the script fails. Internal, switching and leakage are the
  columns' sums. Clock is the total of the cells that drive a clock net,
  traced from ``clk`` through buffers, inverters and the clock gates' ``CLK``
  to ``GCLK`` arcs. Sequential is the other registers, and combinational all
  other cells. Macro is the SRAM rows plus 3 x 3.5 mW at the engine, and
  8 x the engine run's ``power_mw`` at the cluster, whose table carries the
  engines at 0 mW. The power figure is the sum of all totals plus that fixed
  part.
- A register or clock gate counts with the unit that its name places it in.
  The engine's top-level registers (the input register, ``reset_n_q``,
  ``loop_lookups``, ``drop_count``) make the row "port registers and input
  logic". At the top, ``cluster_id_q`` counts with the ingress and the
  sequence counter with M3.
- A logic cell counts with the unit whose register inputs and clock gate
  enables its output reaches most. Where it reaches none, or two units alike,
  it counts with the unit whose registers feed it most. The store's issue
  select therefore counts with the loop's L0 registers, and the QN inverters
  behind the ingress register with the ingress.
- The cells that the router and the flow add are known by their names:
  ``hold<N>`` from the hold repair of the tree and route stages,
  ``rebuffer<N>`` and ``load_slew<N>`` from repair, ``port_buffer<N>`` at the
  engine's ports and ``input<N>``, ``output<N>`` at the top's, ``clkbuf*``,
  ``clock_*`` and ``clock_macro_buffer_*`` in the trees, and ``spare_g*`` in
  the spare groups. Any other name stops the script. Every hold, repair and
  port buffer is traced through buffers to the register or port that drives
  it and to the units that it loads, which names its bus.
- The registers behind a gate are found by tracing its ``GCLK`` through clock
  buffers to register clock pins, the ungated ones by tracing ``clk`` without
  passing a gate. Each clock cell's power is shared out over the clock pins
  below it.
- A register is clocked at every edge when it has no gate, or its gate's
  enable is high over 95% of the time. Such a register is held when its
  output changes in under 5% of the cycles.

Figures
-------

.. list-table:: Sign-off figures (mW) and the table's sums
   :header-rows: 1

   * - Figure
     - Engine, 900 MHz
     - Engine, 1 GHz
     - Cluster, 900 MHz
     - Cluster, 1 GHz
   * - ``power_mw``
     - 21.2055
     - 22.3008
     - 173.9682
     - 183.2365
   * - ``internal_power_mw``
     - 9.3671
     - 10.3683
     - 2.0685
     - 2.3071
   * - ``switching_power_mw``
     - 0.9484
     - 1.0423
     - 2.2540
     - 2.5218
   * - ``leakage_power_mw``
     - 0.3900
     - 0.3902
     - 0.0015
     - 0.0014
   * - ``clock_power_mw``
     - 0.9464
     - 1.0108
     - 0.6877
     - 0.7862
   * - ``sequential_power_mw``
     - 1.6023
     - 1.7783
     - 1.4505
     - 1.6240
   * - ``combinational_power_mw``
     - 0.4767
     - 0.5212
     - 2.1857
     - 2.4201
   * - ``macro_power_mw``
     - 18.1800
     - 18.9904
     - 169.6442
     - 178.4062
   * - largest difference from the table
     - 1.8e-14
     - 1.8e-14
     - 0
     - 0

Every figure of the four runs reconciles, pad power (0 mW) included, so the
table and ``report.json`` agree exactly. The fixed part is the whole
difference between ``power_mw`` and the table's total, 10.5 mW at the engine
and 169.64 and 178.41 mW at the cluster.

.. list-table:: Cluster power by kind (mW)
   :header-rows: 1

   * - Part
     - 900 MHz
     - 1 GHz
     - Difference
   * - fixed SRAM power, 24 x 3.5 mW
     - 84.000
     - 84.000
     - 0
   * - SRAMs' Liberty power, 24 macros
     - 61.440
     - 67.923
     - +6.483
   * - of it, the SRAMs' clock pins
     - 58.110
     - 64.560
     - +6.450
   * - standard cells of the 8 engines
     - 24.204
     - 26.483
     - +2.279
   * - top
     - 4.324
     - 4.830
     - +0.506
   * - cluster
     - 173.968
     - 183.236
     - +9.268

Outside the fixed part the cluster takes 99.95 pJ a cycle at 900 MHz and
99.24 pJ at 1 GHz, so the 1 GHz grade's extra 9.27 mW is its clock rate
alone. The fixed 84 mW depends on neither clock nor activity. For the 1 GHz
cluster to stay within 173.97 mW, the rest must come down from 99.24 to
89.97 mW, 9.3% of its energy a cycle.

Engine by unit
--------------

.. list-table:: Engine by unit (mW, 900 MHz / 1 GHz where they differ)
   :header-rows: 1

   * - Unit
     - Registers
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - lookup loop
     - 669
     - 2450 / 2455
     - 0.9474 / 1.0540
     - 0.1659 / 0.1860
     - 0.0003 / 0.0004
     - 1.1136 / 1.2404
   * - context store
     - 4332
     - 7473 / 7897
     - 0.4979 / 0.5538
     - 0.0787 / 0.0866
     - 0.0016 / 0.0017
     - 0.5782 / 0.6422
   * - match queue
     - 573
     - 1338 / 1347
     - 0.0879 / 0.0981
     - 0.0103 / 0.0122
     - 0.0004
     - 0.0986 / 0.1107
   * - credit port
     - 33
     - 277 / 295
     - 0.0376 / 0.0418
     - 0.0019 / 0.0024
     - 0.0001 / 0.0002
     - 0.0396 / 0.0443
   * - table write
     - 415
     - 846 / 847
     - 0.0142 / 0.0158
     - 0.0026 / 0.0030
     - 0.0002
     - 0.0169 / 0.0189
   * - scheduler
     - 4
     - 9 / 11
     - 0.0067 / 0.0075
     - 0.0021 / 0.0019
     - 0.0000
     - 0.0088 / 0.0094
   * - port registers and input logic
     - 186
     - 246 / 243
     - 0.0373 / 0.0415
     - 0.0031 / 0.0032
     - 0.0001
     - 0.0405 / 0.0448
   * - port buffers
     - 0
     - 174 / 173
     - 0.0040 / 0.0043
     - 0.0034 / 0.0033
     - 0.0000
     - 0.0074 / 0.0077
   * - clock tree buffers and inverters
     - 0
     - 486 / 431
     - 0.4119 / 0.4238
     - 0.5223 / 0.5736
     - 0.0002
     - 0.9344 / 0.9976
   * - clock gates
     - 0
     - 37
     - 0.0118 / 0.0130
     - 0.0002 / 0.0001
     - 0.0000
     - 0.0120 / 0.0132
   * - hold cells
     - 0
     - 768 / 528
     - 0.0230 / 0.0216
     - 0.0059 / 0.0048
     - 0.0001
     - 0.0291 / 0.0265
   * - repair buffers
     - 0
     - 998 / 956
     - 0.0232 / 0.0225
     - 0.1229 / 0.1320
     - 0.0002
     - 0.1463 / 0.1547
   * - spares
     - 0
     - 256
     - 0.0000
     - 0.0000
     - 0.0000
     - 0.0000
   * - SRAMs, Liberty
     - 0
     - 3
     - 7.2642 / 8.0705
     - 0.0291 / 0.0332
     - 0.3867
     - 7.6800 / 8.4904
   * - SRAMs, fixed
     - -
     - -
     - -
     - -
     - -
     - 10.5000
   * - fill and tap
     - 0
     - 158607 / 157970
     - 0.0000
     - 0.0000
     - 0.0000
     - 0.0000
   * - all
     - 6212
     - 173968 / 173449
     - 9.3671 / 10.3683
     - 0.9484 / 1.0423
     - 0.3900 / 0.3902
     - 21.2055 / 22.3008

Outside the fixed 10.5 mW, the SRAMs' Liberty power is 72% of an engine at
1 GHz (8.49 of 11.80 mW), the lookup loop 10.5%, the clock tree 8.5% and the
context store 5.4%. Leakage is 0.39 mW, all but 3.5 uW of it the SRAMs'.

.. list-table:: Engine buffers by bus, largest (900 MHz / 1 GHz)
   :header-rows: 1

   * - Source to loads
     - Port buffers
     - Hold cells
     - Repair buffers
     - Delay cells
     - Total mW
   * - u_loop to u_loop
     - 0
     - 24 / 14
     - 76
     - 0
     - 0.0842 / 0.0905
   * - chunk port to engine top
     - 170 / 169
     - 640 / 499
     - 0
     - 0
     - 0.0332 / 0.0302
   * - engine top to u_store + u_table_write
     - 0
     - 0
     - 221 / 207
     - 0
     - 0.0310 / 0.0301
   * - engine top to u_store
     - 0
     - 0
     - 90 / 104
     - 0
     - 0.0107 / 0.0127
   * - u_store to u_store
     - 0
     - 7 / 1
     - 43 / 46
     - 0
     - 0.0066 / 0.0093
   * - u_queue to u_queue
     - 0
     - 3
     - 37 / 41
     - 0
     - 0.0047 / 0.0051
   * - u_loop to u_store
     - 0
     - 0
     - 3 / 2
     - 0
     - 0.0008 / 0.0025
   * - u_loop to u_queue + u_store
     - 0
     - 0
     - 10 / 9
     - 0
     - 0.0049 / 0.0025
   * - u_store to u_loop + u_store
     - 0
     - 0
     - 47 / 27
     - 0
     - 0.0017 / 0.0008

The engine's hold cells sit on its chunk port. Of the 528 at 1 GHz, 499 lie
between the chunk pins and the input register (640 of 768 at 900 MHz), so
the chunk bus of a column toggles them for the other engine's chunks as
well. The engine's top-level registers are named "engine top" here.

Top by station and bus
----------------------

.. list-table:: Cluster top by unit (mW, 900 MHz / 1 GHz where they differ)
   :header-rows: 1

   * - Unit
     - Registers
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - ingress
     - 177 / 179
     - 355 / 358
     - 0.2824 / 0.3163
     - 0.1286 / 0.1323
     - 0.0001
     - 0.4111 / 0.4487
   * - column taps
     - 688
     - 1394 / 1392
     - 0.2667 / 0.2950
     - 0.0498 / 0.0532
     - 0.0002
     - 0.3168 / 0.3485
   * - pass-through stations
     - 531
     - 1068 / 1067
     - 0.4375 / 0.4854
     - 0.1418 / 0.1570
     - 0.0002
     - 0.5794 / 0.6425
   * - match stations
     - 505 / 508
     - 1693 / 1702
     - 0.1502 / 0.1732
     - 0.0386 / 0.0494
     - 0.0002 / 0.0003
     - 0.1891 / 0.2228
   * - credit collectors
     - 36
     - 119 / 117
     - 0.0488 / 0.0540
     - 0.0084 / 0.0091
     - 0.0000
     - 0.0572 / 0.0632
   * - credit forwards
     - 96
     - 238
     - 0.1599 / 0.1781
     - 0.0396 / 0.0765
     - 0.0000
     - 0.1996 / 0.2546
   * - reset stages
     - 5
     - 6 / 7
     - 0.0055 / 0.0061
     - 0.0000
     - 0.0000
     - 0.0055 / 0.0061
   * - other top logic
     - 0
     - 11 / 6
     - 0.0002
     - 0.0002
     - 0.0000
     - 0.0004
   * - port buffers
     - 0
     - 494 / 497
     - 0.0656 / 0.0566
     - 0.1347 / 0.1538
     - 0.0001 / 0.0000
     - 0.2003 / 0.2104
   * - clock tree buffers and inverters
     - 0
     - 175
     - 0.2872 / 0.3389
     - 0.3884 / 0.4341
     - 0.0001
     - 0.6756 / 0.7731
   * - clock gates
     - 0
     - 15
     - 0.0090 / 0.0100
     - 0.0030 / 0.0031
     - 0.0000
     - 0.0121 / 0.0132
   * - hold cells, west port to ingress
     - 0
     - 179 / 328
     - 0.0189 / 0.0352
     - 0.0165 / 0.0278
     - 0.0000
     - 0.0353 / 0.0629
   * - hold cells, other
     - 0
     - 193 / 141
     - 0.0099 / 0.0072
     - 0.0065 / 0.0048
     - 0.0000
     - 0.0164 / 0.0120
   * - repair buffers
     - 0
     - 1967 / 1900
     - 0.3265 / 0.3511
     - 1.2980 / 1.4205
     - 0.0005
     - 1.6250 / 1.7721
   * - spares
     - 0
     - 192
     - 0.0000
     - 0.0000
     - 0.0000
     - 0.0000
   * - engines
     - 8 x 6212
     - 8
     - 74.9369 / 82.9463
     - 7.5874 / 8.3381
     - 3.1199 / 3.1218
     - 169.6442 / 178.4062
   * - fill and tap
     - 0
     - 206630 / 206593
     - 0.0000
     - 0.0000
     - 0.0000
     - 0.0000
   * - all
     - 2038 / 2043
     - 214737 / 214736
     - 2.0685 / 2.3071
     - 2.2540 / 2.5218
     - 0.0015 / 0.0014
     - 173.9682 / 183.2365

.. list-table:: Stations of the top (mW, 900 MHz / 1 GHz)
   :header-rows: 1

   * - Station
     - Registers
     - Cells
     - Internal
     - Switching
     - Total
   * - tap 0
     - 172
     - 348
     - 0.0664 / 0.0737
     - 0.0116 / 0.0129
     - 0.0780 / 0.0867
   * - tap 1
     - 172
     - 348
     - 0.0670 / 0.0741
     - 0.0119 / 0.0129
     - 0.0789 / 0.0870
   * - tap 2
     - 172
     - 349 / 348
     - 0.0665 / 0.0735
     - 0.0120 / 0.0133
     - 0.0785 / 0.0868
   * - tap 3
     - 172
     - 349 / 348
     - 0.0669 / 0.0737
     - 0.0144 / 0.0142
     - 0.0814 / 0.0880
   * - P1
     - 177
     - 181 / 180
     - 0.1523 / 0.1693
     - 0.0236 / 0.0272
     - 0.1759 / 0.1966
   * - P2
     - 177
     - 355
     - 0.1412 / 0.1566
     - 0.0596 / 0.0636
     - 0.2008 / 0.2203
   * - egress
     - 177
     - 532
     - 0.1440 / 0.1595
     - 0.0586 / 0.0661
     - 0.2027 / 0.2257
   * - M0
     - 125
     - 328 / 327
     - 0.0177 / 0.0197
     - 0.0037 / 0.0052
     - 0.0215 / 0.0250
   * - M1
     - 126
     - 407
     - 0.0305 / 0.0340
     - 0.0063 / 0.0090
     - 0.0369 / 0.0430
   * - M2
     - 127
     - 453
     - 0.0458 / 0.0508
     - 0.0126 / 0.0142
     - 0.0585 / 0.0651
   * - M3
     - 127 / 130
     - 505 / 515
     - 0.0562 / 0.0686
     - 0.0159 / 0.0210
     - 0.0722 / 0.0897
   * - collector 0
     - 9
     - 31
     - 0.0126 / 0.0141
     - 0.0033 / 0.0043
     - 0.0159 / 0.0184
   * - collector 1
     - 9
     - 33
     - 0.0127 / 0.0141
     - 0.0022 / 0.0023
     - 0.0149 / 0.0163
   * - collector 2
     - 9
     - 34 / 32
     - 0.0125 / 0.0137
     - 0.0023 / 0.0018
     - 0.0148 / 0.0155
   * - collector 3
     - 9
     - 21
     - 0.0109 / 0.0122
     - 0.0006 / 0.0008
     - 0.0116 / 0.0130
   * - forward east
     - 32
     - 36
     - 0.0513 / 0.0570
     - 0.0057 / 0.0069
     - 0.0570 / 0.0639
   * - forward middle
     - 32
     - 64
     - 0.0525 / 0.0586
     - 0.0123 / 0.0208
     - 0.0648 / 0.0794
   * - forward west
     - 32
     - 138
     - 0.0561 / 0.0625
     - 0.0216 / 0.0488
     - 0.0778 / 0.1113

.. list-table:: Top buffers by bus, largest (900 MHz / 1 GHz)
   :header-rows: 1

   * - Source to loads
     - Port buffers
     - Hold cells, west port to ingress
     - Hold cells, other
     - Repair buffers
     - Delay cells
     - Total mW
   * - ingress to 4 units
     - 0
     - 0
     - 0
     - 340 / 345
     - 0
     - 0.4100 / 0.4759
   * - ingress to P1 + tap 2 + tap 3
     - 0
     - 0
     - 0
     - 343 / 315
     - 0
     - 0.4153 / 0.4232
   * - ingress to 5 units
     - 0
     - 0
     - 0
     - 178 / 208
     - 0
     - 0.2083 / 0.2663
   * - ingress to P1 + tap 3
     - 0
     - 0
     - 0
     - 175 / 181
     - 0
     - 0.2178 / 0.2569
   * - west port to ingress
     - 177
     - 179 / 328
     - 0
     - 0
     - 209 / 494
     - 0.1144 / 0.1351
   * - forward east to forward middle
     - 0
     - 0
     - 0
     - 103 / 95
     - 0
     - 0.1168 / 0.1275
   * - forward middle to forward west
     - 0
     - 0
     - 0
     - 69 / 56
     - 0
     - 0.0723 / 0.0697
   * - egress to east port
     - 177
     - 0
     - 6 / 0
     - 0
     - 6 / 0
     - 0.0560 / 0.0618

The spine is the top's largest part. Its 1,097 repair buffers carry the
ingress register to the four taps and P1 and take 1.46 mW at 1 GHz (1,068
buffers and 1.28 mW at 900 MHz). The ingress register and its logic take
0.45 mW. A hold
cell counts as west port to ingress when a west port bit drives it through
buffers and ingress registers are its only loads. There are 328 at 1 GHz
against 179, and 166 of the 177 port buffers there were sized as delay
cells against 30. Together they take 0.135 mW against 0.114 mW.

Clock gating
------------

.. list-table:: Engine clock gating by unit (900 MHz / 1 GHz)
   :header-rows: 1

   * - Unit
     - Registers
     - Gates
     - Behind gates
     - Enable duty
     - Pulses a cycle
     - Ungated
     - Ungated, mW
     - Of it internal
   * - ``u_loop``
     - 669
     - 0
     - 0
     - -
     - -
     - 669
     - 0.9388 / 1.0417
     - 0.8691 / 0.9661
   * - ``u_store``
     - 4332
     - 24
     - 3960
     - 0.005
     - 0.005
     - 372
     - 0.4038 / 0.4490
     - 0.3950 / 0.4392
   * - ``u_queue``
     - 573
     - 9
     - 504
     - 0.003
     - 0.003
     - 69
     - 0.0740 / 0.0822
     - 0.0738 / 0.0820
   * - ``u_credit``
     - 33
     - 0
     - 0
     - -
     - -
     - 33
     - 0.0365 / 0.0406
     - 0.0362 / 0.0402
   * - ``u_table_write``
     - 415
     - 3
     - 408
     - 0.007 to 0.008
     - 0.008
     - 7
     - 0.0077 / 0.0085
     - 0.0077 / 0.0085
   * - ``u_scheduler``
     - 4
     - 0
     - 0
     - -
     - -
     - 4
     - 0.0079 / 0.0082
     - 0.0061 / 0.0068
   * - engine top
     - 186
     - 1
     - 170
     - 0.066
     - 0.066
     - 16
     - 0.0176 / 0.0196
     - 0.0175 / 0.0195

At 1 GHz the engine's 1,170 ungated registers take 1.65 mW, 92.8% of its
sequential power, and the clock tree below them 0.77 mW, 76.4% of its clock
power (1.49 mW, 92.8% and 0.69 mW, 73.4% at 900 MHz). The 5,042 registers
behind the 37 gates get a clock edge in 0.3 to 6.6% of the cycles and take
0.13 mW of sequential power. The 24 gates of the context store's slots, 165 registers each, are
open in 0.5% of the cycles.

.. list-table:: Top clock gating by station (900 MHz / 1 GHz)
   :header-rows: 1

   * - Station
     - Registers
     - Gates
     - Behind gates
     - Enable duty
     - Pulses a cycle
     - Ungated
     - Ungated, mW
   * - ingress
     - 177 / 179
     - 0
     - 0
     - -
     - -
     - 177 / 179
     - 0.3142 / 0.3510
   * - tap 0
     - 172
     - 1
     - 170
     - 0.128
     - 0.129
     - 2
     - 0.0025 / 0.0028
   * - tap 1
     - 172
     - 1
     - 170
     - 0.130
     - 0.131
     - 2
     - 0.0025 / 0.0028
   * - tap 2
     - 172
     - 1
     - 170
     - 0.128
     - 0.128
     - 2
     - 0.0026 / 0.0029
   * - tap 3
     - 172
     - 1
     - 170
     - 0.130
     - 0.130
     - 2
     - 0.0025 / 0.0028
   * - P1
     - 177
     - 1
     - 176
     - 0.510
     - 0.510
     - 1
     - 0.0014 / 0.0016
   * - P2
     - 177
     - 1
     - 176
     - 0.510
     - 0.510
     - 1
     - 0.0016 / 0.0015
   * - egress
     - 177
     - 1
     - 176
     - 0.510
     - 0.510
     - 1
     - 0.0014 / 0.0016
   * - M0
     - 125
     - 2
     - 122
     - 0.004 to 0.118
     - 0.061
     - 3
     - 0.0037 / 0.0043
   * - M1
     - 126
     - 2
     - 122
     - 0.005 to 0.233
     - 0.119
     - 4
     - 0.0053 / 0.0062
   * - M2
     - 127
     - 2
     - 122
     - 0.008 to 0.348
     - 0.178
     - 5
     - 0.0074 / 0.0081
   * - M3
     - 127 / 130
     - 2
     - 122
     - 0.002 to 0.464
     - 0.233
     - 5 / 8
     - 0.0076 / 0.0139
   * - collector 0
     - 9
     - 0
     - 0
     - -
     - -
     - 9
     - 0.0133 / 0.0149
   * - collector 1
     - 9
     - 0
     - 0
     - -
     - -
     - 9
     - 0.0123 / 0.0137
   * - collector 2
     - 9
     - 0
     - 0
     - -
     - -
     - 9
     - 0.0123 / 0.0132
   * - collector 3
     - 9
     - 0
     - 0
     - -
     - -
     - 9
     - 0.0109 / 0.0123
   * - forward east
     - 32
     - 0
     - 0
     - -
     - -
     - 32
     - 0.0562 / 0.0629
   * - forward middle
     - 32
     - 0
     - 0
     - -
     - -
     - 32
     - 0.0589 / 0.0719
   * - forward west
     - 32
     - 0
     - 0
     - -
     - -
     - 32
     - 0.0577 / 0.0633
   * - reset
     - 5
     - 0
     - 0
     - -
     - -
     - 5
     - 0.0055 / 0.0061

At the top, 347 of 2,043 registers are ungated at 1 GHz (342 of 2,038) and
take 0.66 mW, 40.5% of the sequential power, with 0.35 mW of clock tree
(44.5% of the clock power). The taps, pass-through stations and match
stations gate all but a few control registers (their valids, the match
stations' turn pointers and, at 1 GHz, the sequence counter).

SRAM clock pins
---------------

.. list-table:: SRAM clock pins of one engine (900 MHz / 1 GHz)
   :header-rows: 1

   * - SRAM
     - ce_in duty
     - Clock pin mW
     - Of it with ce_in low
     - Internal mW
     - Total mW
   * - ``u_ptr.u_ram``
     - 0.9239
     - 2.4212 / 2.6900
     - 0.1842 / 0.2046
     - 2.4213 / 2.6901
     - 2.5579 / 2.8288
   * - ``u_range_even.u_ram``
     - 0.9254
     - 2.4212 / 2.6900
     - 0.1807 / 0.2008
     - 2.4214 / 2.6902
     - 2.5606 / 2.8298
   * - ``u_range_odd.u_ram``
     - 0.9251
     - 2.4212 / 2.6900
     - 0.1813 / 0.2014
     - 2.4214 / 2.6902
     - 2.5615 / 2.8319

The SRAM view's clock pin carries 1.345 pJ at each rising and each falling
edge, whatever ``ce_in`` is. That is 2.69 pJ a cycle for a macro and 8.07 pJ
for an engine's three, 8.07 mW at 1 GHz and 7.26 mW at 900 MHz, and 64.56
and 58.11 mW for the cluster's 24. It makes up nearly all of the SRAMs'
internal power, 68% of an engine's power outside the fixed part and 35% of
the 1 GHz cluster. ``ce_in`` is high in 92.4 to 92.5% of the cycles, so
0.61 mW an engine at 1 GHz (4.85 mW for the cluster) is clock pin energy in
cycles without an access. Leakage adds 0.129 mW a macro.

Registers that load their own value
-----------------------------------

.. list-table:: Engine registers that load their own value (900 MHz / 1 GHz)
   :header-rows: 1

   * - Unit
     - Clocked every edge
     - Held
     - Never change
     - Held, internal mW
     - Held, total mW
   * - ``u_loop``
     - 669
     - 285
     - 130
     - 0.3089 / 0.3434
     - 0.3096 / 0.3443
   * - ``u_store``
     - 372
     - 344
     - 132
     - 0.3636 / 0.4042
     - 0.3705 / 0.4119
   * - ``u_queue``
     - 69
     - 68
     - 37
     - 0.0725 / 0.0806
     - 0.0728 / 0.0808
   * - ``u_credit``
     - 33
     - 29
     - 12
     - 0.0316 / 0.0351
     - 0.0318 / 0.0353
   * - ``u_table_write``
     - 7
     - 7
     - 0
     - 0.0077 / 0.0085
     - 0.0077 / 0.0085
   * - ``u_scheduler``
     - 4
     - 0
     - 0
     - 0.0000
     - 0.0000
   * - engine top
     - 16
     - 15
     - 11
     - 0.0163 / 0.0182
     - 0.0164 / 0.0182
   * - ``all``
     - 1170
     - 748
     - 322
     - 0.8005 / 0.8901
     - 0.8087 / 0.8990

.. list-table:: Held engine registers by name (900 MHz / 1 GHz)
   :header-rows: 1

   * - Register
     - Held of clocked every edge
     - Never change
     - Internal mW
   * - ``u_store.g_context[].state[]``
     - 116 of 120
     - 72
     - 0.1243 / 0.1382
   * - ``u_store.g_context[].current_byte[]``
     - 96 of 96
     - 0
     - 0.0999 / 0.1111
   * - ``u_loop.l4_target[]``
     - 73 of 120
     - 33
     - 0.0791 / 0.0880
   * - ``u_loop.l5_target[]``
     - 73 of 120
     - 33
     - 0.0791 / 0.0879
   * - ``u_store.g_context[].pass[]``
     - 60 of 60
     - 60
     - 0.0654 / 0.0727
   * - ``u_queue.match_data[]``
     - 56 of 56
     - 30
     - 0.0597 / 0.0664
   * - ``u_store.g_context[].index[]``
     - 36 of 48
     - 0
     - 0.0367 / 0.0408
   * - ``u_credit.pending[][]``
     - 24 of 24
     - 12
     - 0.0263 / 0.0292
   * - ``u_store.g_context[].full[]``
     - 24 of 24
     - 0
     - 0.0252 / 0.0281
   * - ``u_store.g_context[].head``
     - 12 of 12
     - 0
     - 0.0120 / 0.0133
   * - ``u_loop.l6_offset[]``
     - 11 of 16
     - 0
     - 0.0119 / 0.0132
   * - ``drop_count[]``
     - 10 of 10
     - 10
     - 0.0109 / 0.0121
   * - ``u_loop.l6_flow[]``
     - 9 of 16
     - 0
     - 0.0098 / 0.0109
   * - ``u_loop.l4_upper[]``
     - 8 of 96
     - 3
     - 0.0087 / 0.0097

In each engine 748 of the 1,170 registers clocked at every edge hold their
value in over 95% of the cycles, and 322 never change in the workload. They
take 0.89 mW of internal power at 1 GHz (0.80 mW), 7.1 mW for the eight
engines. At the top only 14 registers are held at 1 GHz (12 at 900 MHz),
0.017 mW.

Threshold voltage and drive
---------------------------

.. list-table:: Cells by threshold voltage (900 MHz / 1 GHz), SLVT none
   :header-rows: 1

   * - Level and VT
     - Cells
     - Share
     - Area (um2)
     - Total mW
     - Leakage (uW)
   * - engine, LVT
     - 302 / 554
     - 2.0% / 3.6%
     - 31.49 / 54.37
     - 0.0157 / 0.0435
     - 0.346 / 0.579
   * - engine, RVT
     - 15056 / 14922
     - 98.0% / 96.4%
     - 3210.53 / 3207.96
     - 3.0098 / 3.2668
     - 2.942 / 2.945
   * - top, LVT
     - 439 / 455
     - 5.4% / 5.6%
     - 33.17 / 32.03
     - 0.2258 / 0.2973
     - 0.433 / 0.385
   * - top, RVT
     - 7660 / 7680
     - 94.6% / 94.4%
     - 1175.92 / 1177.87
     - 4.0982 / 4.5330
     - 1.040 / 1.029

.. list-table:: Cells by drive strength (900 MHz / 1 GHz)
   :header-rows: 1

   * - Drive (x)
     - Engine cells
     - Engine area (um2)
     - Engine mW
     - Top cells
     - Top area (um2)
     - Top mW
   * - 0.67
     - -
     - -
     - -
     - 400 / 635
     - 30.03 / 46.32
     - 0.0629 / 0.1388
   * - 1
     - 12059 / 11764
     - 2896.21 / 2838.22
     - 1.8255 / 2.0214
     - 4909 / 4919
     - 941.75 / 943.56
     - 1.7248 / 1.9248
   * - 2
     - 1782 / 2348
     - 150.86 / 247.69
     - 0.1287 / 0.1559
     - 2156 / 1923
     - 158.78 / 142.42
     - 1.5383 / 1.5458
   * - 3
     - 475 / 479
     - 41.66 / 41.86
     - 0.0966 / 0.0970
     - 409 / 494
     - 36.97 / 44.37
     - 0.3474 / 0.5473
   * - 4
     - 516 / 407
     - 53.35 / 41.71
     - 0.1021 / 0.0681
     - 19 / 15
     - 2.38 / 1.60
     - 0.0066 / 0.0065
   * - 5
     - 54 / 21
     - 6.28 / 2.41
     - 0.0519 / 0.0426
     - 22 / 10
     - 2.52 / 1.17
     - 0.0238 / 0.0202
   * - 6
     - 91 / 61
     - 13.30 / 8.92
     - 0.0575 / 0.0316
     - 60 / 19
     - 8.84 / 2.80
     - 0.0662 / 0.0145
   * - 8
     - 176 / 144
     - 30.76 / 25.14
     - 0.4877 / 0.5956
     - 42 / 50
     - 7.32 / 8.75
     - 0.0823 / 0.0860
   * - 10
     - 130 / 193
     - 26.54 / 39.40
     - 0.0661 / 0.0747
     - 32 / 17
     - 6.53 / 3.47
     - 0.1455 / 0.1245
   * - 12
     - 45 / 43
     - 11.34 / 10.93
     - 0.0923 / 0.1160
     - 40 / 38
     - 9.71 / 9.13
     - 0.2839 / 0.3171
   * - 16
     - 12 / 9
     - 3.85 / 2.89
     - 0.0434 / 0.0655
     - 1 / 2
     - 0.32 / 0.64
     - 0.0114 / 0.0254
   * - 20
     - - / 1
     - - / 0.55
     - - / 0.0025
     - -
     - -
     - -
   * - 24
     - 18 / 6
     - 7.87 / 2.62
     - 0.0736 / 0.0395
     - 9 / 13
     - 3.94 / 5.69
     - 0.0307 / 0.0795

Bus toggles
-----------

.. list-table:: Bus toggles, workload on RTL (900 MHz / 1 GHz where they differ)
   :header-rows: 1

   * - Bus
     - Bits
     - Valid high
     - Bits a cycle, valid low
     - Bits a cycle, valid high
     - Toggles with valid low
     - Cycles with X, valid low
   * - west port
     - 176
     - 50.7%
     - 87.89
     - 71.77
     - 54.3%
     - 0.0%
   * - spine, ingress register
     - 176
     - 50.8%
     - 87.89
     - 71.77
     - 54.3%
     - 0.0%
   * - P1
     - 176
     - 50.8%
     - 0.35
     - 67.62
     - 0.5%
     - 0.0%
   * - P2
     - 176
     - 50.8%
     - 0.31
     - 67.62
     - 0.4%
     - 0.0%
   * - east port
     - 176
     - 50.8%
     - 0.26
     - 67.62
     - 0.4%
     - 0.0%
   * - tap chunk bus
     - 4 x 170
     - 12.7%
     - 0.19
     - 66.34
     - 1.9%
     - 0.0%
   * - chunk bus into the engine
     - 8 x 170
     - 6.3%
     - 4.67
     - 66.34
     - 51.0%
     - 0.0%
   * - M0 to M1
     - 61
     - 12.2%
     - 0.00
     - 9.80
     - 0.0%
     - 0.0%
   * - M1 to M2
     - 61
     - 24.1%
     - 0.00
     - 11.02
     - 0.0%
     - 0.0%
   * - M2 to M3
     - 61
     - 35.8%
     - 0.00
     - 11.20
     - 0.0%
     - 0.1%
   * - match port
     - 64
     - 46.2%
     - 0.00 / 0.62
     - 11.70 / 12.73
     - 0.0% / 5.4%
     - 0.1%
   * - east credit port
     - 28
     - 25.7%
     - 3.52
     - 3.48
     - 74.5%
     - 0.0%
   * - credit forward east
     - 28
     - 25.7%
     - 3.52
     - 3.48
     - 74.5%
     - 0.0%
   * - credit forward middle
     - 28
     - 25.7%
     - 3.52
     - 3.48
     - 74.5%
     - 0.0%
   * - west credit port
     - 28
     - 24.8%
     - 3.05
     - 2.99
     - 75.6%
     - 0.0%
   * - engine input register
     - 8 x 170
     - 6.3%
     - 0.18
     - 67.42
     - 3.7%
     - 0.0%
   * - engine l0
     - 8 x 28
     - 92.3%
     - 0.32
     - 7.86
     - 0.3%
     - 0.0%
   * - engine l1
     - 8 x 28
     - 92.4%
     - 0.32
     - 7.86
     - 0.3%
     - 0.0%
   * - engine pointer read data
     - 8 x 128
     - 92.4%
     - 0.00
     - 22.34
     - 0.0%
     - 100.0%
   * - engine l2
     - 8 x 59
     - 92.4%
     - 0.32
     - 14.85
     - 0.2%
     - 100.0%
   * - engine l3
     - 8 x 48
     - 92.4%
     - 0.32
     - 14.23
     - 0.2%
     - 100.0%
   * - engine range read data
     - 8 x 256
     - 92.4%
     - 0.00
     - 51.89
     - 0.0%
     - 100.0%
   * - engine l4
     - 8 x 275
     - 92.4%
     - 0.32
     - 66.72
     - 0.0%
     - 100.0%
   * - engine l5
     - 8 x 171
     - 92.4%
     - 0.14
     - 30.24
     - 0.0%
     - 100.0%
   * - engine l6
     - 8 x 53
     - 92.4%
     - 0.66
     - 8.78
     - 0.6%
     - 100.0%
   * - engine queue write
     - 8 x 56
     - 5.8%
     - 1.12
     - 12.04
     - 60.4%
     - 0.0%
   * - engine table write l0
     - 8 x 136
     - 0.6%
     - 0.12
     - 34.45
     - 37.0%
     - 0.0%
   * - engine match port
     - 8 x 56
     - 7.5%
     - 0.00
     - 7.23
     - 0.0%
     - 0.0%
   * - engine credit port
     - 8 x 4
     - 9.2%
     - 0.10
     - 1.00
     - 49.3%
     - 0.0%
   * - collector lane
     - 4 x 7
     - 28.9%
     - 0.63
     - 2.39
     - 39.5%
     - 0.1%

The simulation counts cycles, so both grades give the same counts except on
the match port, where the 1 GHz grade's sequence number toggles.

What stands out
---------------

- The cluster's power is mostly SRAM power that activity does not change.
  The fixed 3.5 mW a macro is 84 mW at either clock, and the SRAMs' clock
  pins take 64.56 mW at 1 GHz. Both grades spend nearly the same energy a
  cycle, so the 1 GHz grade's 9.27 mW more comes from the clock rate.
- The SRAMs' clock pins are charged at every edge, and 7.5% of those edges
  come with ``ce_in`` low. That is 0.61 mW an engine and 4.85 mW for the
  cluster at 1 GHz.
- Inside the engine the ungated registers and their clock branches take
  2.42 mW at 1 GHz, 19.4 mW for the cluster. The whole lookup loop (669
  registers) runs ungated while its valids are high in 92.4% of the cycles.
  The context store's per-context scan state (``state``, ``current_byte``,
  ``pass``, ``index``, ``full``, ``head``, 372 registers) changes only at its
  own context's fill or write-back, about once in twelve cycles, and loads
  its own value at the other edges. The same holds for the match output
  register ``u_queue.match_data`` (valid in 7.5% of the cycles) and the
  credit counters.
- Part of the held count comes from the workload. It loads a 16-state rule
  group with rows of up to seven ranges into every engine (testbench,
  workload test), so state bits 9:4 and the pass counts never change.
- At the top the ingress register is ungated and loads the west port at
  every edge. The testbench drives random words on ``west_data`` and
  ``west_tag`` in cycles without a valid, so 54.3% of the spine's data
  toggles (88 bits a cycle against 72 with a valid) come with
  ``spine_valid`` low. They run down the 1,097 repair buffers to the taps and
  P1. The taps and P1 are gated and see 0.5 to 1.9% of their toggles
  without a valid. The credit forwards are ungated too and copy the lanes'
  noise, so 74.5% of their lane toggles come with the lane's valid low.
- Each column's tap drives one chunk bus to both its engines (plan, Cluster
  top), so 51% of the toggles at an engine's chunk pins belong to the other
  engine's chunks. The engine's input register is gated, so only its port
  buffers and the hold cells on the chunk port switch.
- The queue's write bus follows L6's fields at every edge, so 60% of its
  toggles come without a write. The entries are gated, so only the select
  logic switches.

Not measured, and limits
------------------------

- The SRAM figures rest on their typical-only view and on the
  specification's 3.5 mW a macro, so every figure that includes them is an
  estimate. Sign-off's activity comes from a run without cell delays, so
  glitch power is left out, as its notes say.
- The logic of a flat netlist has no unit of its own. The split of logic
  between units follows the rule above, and cells on the border between two
  units may count with either.
- The bus toggles come from RTL, not the netlist. The SRAM model returns X on
  a read with ``ce_in`` low, so L2 to L6 and the SRAM read data hold X in
  every cycle with the loop's valid low, and their toggles in those cycles
  are not counted. The gate-level activity covers these registers in the
  held table.
- The idle toggles at the west port and on the credit lanes are the
  testbench's own stimulus, random words in cycles and lanes without a
  valid. Another source would give other idle figures.
- The changed cluster of the 900 MHz grade (``cluster_eco``) and the other
  corners were not broken down.
- ``make GRADE=1g power-breakdown-bad`` gave the script four bad copies of
  ``engine_1g``, and it refused each (the same target on the 900 MHz grade's
  ``engine`` did as well)::

     POWER FAIL: table sums do not reconcile with report.json: power_mw 22.300775 against 22.209622 from the table; ...
     POWER FAIL: .../bad/cut/power/instances.tsv does not end with a newline, so its last row may be cut
     POWER FAIL: .../bad/figure/report.json lacks the figures clock_power_mw
     POWER FAIL: .../bad/buses.log line 9 is not a bus line: 'BUS west port index 0 width 176 lanes 1 low 2049 180089 0'

  The first holds the table without its last 1,000 rows, the second the
  table cut inside a row, the third a report without its clock figure, and
  the fourth a probe log whose first bus line lost its counts with the valid
  high. A missing run folder and a simulation log without ``BENCH PASS``
  were refused as well.
