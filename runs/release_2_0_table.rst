.. Written by scripts/release_table.py (make revb-table) from each level's sign-off
.. report and final DEF; do not edit.

``rsw_slice``

=========================== ================ ================
figure                      release 1.2      revision B
=========================== ================ ================
logic, cells (um2)          18,171 (401,086) 17,919 (398,575)
spare cells, cells (um2)    0 (0)            425 (6,759)
tie cells, cells (um2)      410 (2,976)      102 (740)
clock, cells (um2)          846 (18,068)     851 (18,120)
repair, cells (um2)         4,953 (35,306)   4,943 (35,653)
antenna diodes, cells (um2) 1 (5)            1 (5)
cell area, um2              457,441          459,852
utilization, %              57.7             57.9
power, mW                   15.93            15.86
clock insertion, ns         1.582            1.533
clock skew, ns              0.149            0.133
IR drop, %                  0.034            0.042
setup func slow, ns         0.486            0.625
hold func slow, ns          0.386            0.382
setup func typ, ns          1.300            1.371
hold func typ, ns           0.218            0.229
setup func fast, ns         1.699            1.748
hold func fast, ns          0.114            0.135
setup shift slow, ns        13.044           13.937
hold shift slow, ns         0.386            0.382
setup shift typ, ns         15.242           15.800
hold shift typ, ns          0.214            0.229
setup shift fast, ns        16.539           16.885
hold shift fast, ns         0.110            0.135
setup capture slow, ns      13.044           12.937
hold capture slow, ns       0.386            0.382
setup capture typ, ns       15.242           15.285
hold capture typ, ns        0.214            0.229
setup capture fast, ns      16.539           16.644
hold capture fast, ns       0.110            0.135
sign-off verdict            PASS             PASS
=========================== ================ ================

``downhaul_rsw``

=========================== =============== ===============
figure                      release 1.2     revision B
=========================== =============== ===============
logic, cells (um2)          9,530 (212,504) 9,433 (210,891)
spare cells, cells (um2)    0 (0)           799 (12,706)
tie cells, cells (um2)      2,054 (14,907)  357 (2,591)
clock, cells (um2)          653 (11,318)    835 (12,215)
repair, cells (um2)         4,134 (35,782)  4,073 (32,852)
antenna diodes, cells (um2) 952 (5,182)     1 (5)
cell area, um2              279,693         271,260
utilization, %              74.0            73.9
power, mW                   78.08           77.85
clock insertion, ns         2.805           2.730
clock skew, ns              1.051           0.392
IR drop, %                  0.077           0.078
setup func slow, ns         0.498           0.388
hold func slow, ns          0.319           0.352
setup func typ, ns          1.335           1.281
hold func typ, ns           0.216           0.222
setup func fast, ns         1.824           1.788
hold func fast, ns          0.113           0.129
setup shift slow, ns        10.755          11.625
hold shift slow, ns         0.319           0.352
setup shift typ, ns         13.787          14.348
hold shift typ, ns          0.216           0.222
setup shift fast, ns        15.572          15.930
hold shift fast, ns         0.130           0.129
setup capture slow, ns      9.481           7.867
hold capture slow, ns       0.319           0.352
setup capture typ, ns       12.993          12.002
hold capture typ, ns        0.216           0.222
setup capture fast, ns      15.058          14.418
hold capture fast, ns       0.130           0.129
sign-off verdict            PASS            PASS
=========================== =============== ===============
