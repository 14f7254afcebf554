.. ============================================================================
.. runs.rst : table of flow runs
.. ============================================================================

==========
Flow runs
==========

Each run that decided something is listed below. Setup is at SS, hold at
FF, both in ps. A dash marks a figure that the stage does not give. "s-o"
marks the whole sign-off run on the ECO's final database, and "hold s-o"
on the last hold stage's. The area is the standard-cell area. Runs 1 to 3
recorded it with the 5,852 um2 of the nine macros included, which is taken
off here.

==== ====================== ============ ======== ========= ========= ========== ====== ========== ==============
Run  Commit of the RTL      Stage        WNS      TNS (ns)  Hold WNS  Overflow   DRC    Cells um2  Record
==== ====================== ============ ======== ========= ========= ========== ====== ========== ==============
1    255cdc9                global place -63.7    -4.30     -         -          -      7,555      r01
2    7b6261e                global place +79.5    0.00      -         -          -      6,925      r02
3    7b6261e                clock tree   +18.9    0.00      -8.2      -          -      7,196      r03
3    7b6261e                global route met      0.00      repaired  0          -      7,544      r03
3    7b6261e                detail route -        -         -         -          0      -          r03
3    7b6261e                sign-off     +31.3    0.00      -8.4      0          100    7,484      r04
5    7b6261e                sign-off     +32.5    0.00      -8.1      0          0      7,480      r05
6    7b6261e                sign-off     +36.0    -         -         0          0      -          r06
6    7b6261e                ECO 1 s-o    +37.5    0.00      -1.3      0          0      7,556      r06
6    7b6261e                ECO 2 s-o    +36.5    0.00      -1.65     0          0      7,690      r06
7    7b6261e                final report +37.2    0.00      -7.9      0          0      7,540      r07
7    7b6261e                ECO s-o      +33.9    0.00      +7.3      0          0      7,699      r07
7    7b6261e                ECO 2 s-o    +34.7    0.00      +8.1      0          0      7,699      r07
8    7b6261e                final report +34.5    0.00      -10.8     0          0      7,583      r08
8    7b6261e                ECO s-o      +33.1    0.00      -3.1      0          0      7,724      r08
8    7b6261e                ECO 2 s-o    +32.8    0.00      -2.9      0          0      7,724      r08
9    7b6261e                clock tree   +17.8    0.00      +0.9      -          -      -          r09
9    7b6261e                global route met      0.00      repaired  0          -      -          r09
9    7b6261e                ECO s-o      +24.8    0.00      +5.7      0          0      7,365      r09
10   7b6261e                ECO s-o      +40.3    0.00      +4.5      0          0      7,362      r09
11   7b6261e                ECO s-o      +40.3    0.00      +4.5      0          0      7,362      r11
12   7b6261e                hold s-o     +31.5    0.00      +10.5     0          0      7,363      r11
13   7b6261e                hold s-o     +31.5    0.00      +10.5     0          0      7,363      r13
13b  7b6261e                hold s-o     +31.5    0.00      +10.5     0          0      7,363      r13
14   7b6261e                hold s-o     +31.5    0.00      +10.5     0          0      7,363      r14
15   7b6261e                clock tree   +52.8    0.00      -1.0      -          -      -          r15
15   7b6261e                global route +50.9    0.00      repaired  0          -      -          r15
15   7b6261e                hold s-o     +53.0    0.00      +5.7      0          0      7,246      r15
16   7b6261e                detail route -        -         -         -          3      -          r15
17   7b6261e                hold s-o     +53.0    0.00      +5.7      0          0      7,246      r19
18   7b6261e                global route +50.9    0.00      repaired  0          -      -          r19
18   7b6261e                detail route -        -         -         -          0      -          r19
19   7b6261e                hold s-o     +77.1    0.00      +5.4      0          1      7,250      r19
20   7b6261e                hold s-o     +73.4    0.00      +5.4      0          0      7,250      r19
21   a39ade4                hold s-o     +106.4   0.00      +2.6      0          1      7,352      r21
22   a39ade4                hold s-o     +105.3   0.00      +9.9      0          1      7,353      r21
23   a39ade4                hold s-o     +103.5   0.00      +8.6      0          0      7,353      r21
25   a39ade4                clock tree   +75.5    0.00      -1.4      -          -      -          r25
25   a39ade4                final report +88.5    0.00      -2.2      0          -      7,205      r25
26   a39ade4                clock tree   +75.5    0.00      +3.8      -          -      -          r25
26   a39ade4                final report +96.4    0.00      -10.3     0          -      7,195      r25
26   a39ade4                hold s-o     +99.3    0.00      +9.85     0          0      7,358      r25
27   a39ade4                clock tree   +75.5    0.00      +4.3      -          -      -          r27
27   a39ade4                final report +101.3   0.00      -13.5     0          -      7,193      r27
29   a39ade4                clock tree   +75.5    0.00      +3.8      -          -      -          r27
29   a39ade4                final report +95.3    0.00      -10.7     0          -      7,195      r27
29   a39ade4                hold s-o     +100.0   0.00      +9.56     0          0      7,357      r27
==== ====================== ============ ======== ========= ========= ========== ====== ========== ==============
