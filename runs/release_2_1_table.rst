.. Written by scripts/release_table.py (make revb1-table) from each level's sign-off
.. report and final DEF; do not edit.

``rsw_slice``

=========================== ================ ================
figure                      revision B       revision B1
=========================== ================ ================
logic, cells (um2)          17,919 (398,575) 17,919 (398,575)
spare cells, cells (um2)    425 (6,759)      425 (6,759)
tie cells, cells (um2)      102 (740)        102 (740)
clock, cells (um2)          851 (18,120)     851 (18,120)
repair, cells (um2)         4,943 (35,653)   4,943 (35,653)
antenna diodes, cells (um2) 1 (5)            1 (5)
cell area, um2              459,852          459,852
utilization, %              57.9             57.9
power, mW                   15.86            15.87
clock insertion, ns         1.533            1.533
clock skew, ns              0.133            0.132
IR drop, %                  0.042            0.042
setup func slow, ns         0.625            0.625
hold func slow, ns          0.382            0.382
setup func typ, ns          1.371            1.371
hold func typ, ns           0.229            0.229
setup func fast, ns         1.748            1.748
hold func fast, ns          0.135            0.135
setup shift slow, ns        13.937           13.937
hold shift slow, ns         0.382            0.382
setup shift typ, ns         15.800           15.800
hold shift typ, ns          0.229            0.229
setup shift fast, ns        16.885           16.885
hold shift fast, ns         0.135            0.135
setup capture slow, ns      12.937           12.937
hold capture slow, ns       0.382            0.382
setup capture typ, ns       15.285           15.285
hold capture typ, ns        0.229            0.229
setup capture fast, ns      16.644           16.644
hold capture fast, ns       0.135            0.135
sign-off verdict            PASS             PASS
=========================== ================ ================

``downhaul_rsw``

=========================== =============== ===============
figure                      revision B      revision B1
=========================== =============== ===============
logic, cells (um2)          9,433 (210,891) 9,433 (210,891)
spare cells, cells (um2)    799 (12,706)    799 (12,706)
tie cells, cells (um2)      357 (2,591)     357 (2,591)
clock, cells (um2)          835 (12,215)    835 (12,215)
repair, cells (um2)         4,073 (32,852)  4,073 (32,852)
antenna diodes, cells (um2) 1 (5)           1 (5)
cell area, um2              271,260         271,260
utilization, %              73.9            73.9
power, mW                   77.85           77.90
clock insertion, ns         2.730           2.730
clock skew, ns              0.392           0.392
IR drop, %                  0.078           0.078
setup func slow, ns         0.388           0.388
hold func slow, ns          0.352           0.352
setup func typ, ns          1.281           1.281
hold func typ, ns           0.222           0.222
setup func fast, ns         1.788           1.788
hold func fast, ns          0.129           0.129
setup shift slow, ns        11.625          11.625
hold shift slow, ns         0.352           0.352
setup shift typ, ns         14.348          14.348
hold shift typ, ns          0.222           0.222
setup shift fast, ns        15.930          15.930
hold shift fast, ns         0.129           0.129
setup capture slow, ns      7.867           7.867
hold capture slow, ns       0.352           0.352
setup capture typ, ns       12.002          12.002
hold capture typ, ns        0.222           0.222
setup capture fast, ns      14.418          14.418
hold capture fast, ns       0.129           0.129
sign-off verdict            PASS            PASS
=========================== =============== ===============
