Run power-1: power of release 1.2's grade
=========================================

``make GRADE=1250 power-tables POWER_SIGNOFF=...`` on the sign-off folders of
run release-1.2 (commit ``ee006b1``), before any change of this release. The
script found the [power] tables, the workload runs and the 308 ns window
equal to release 1.2's, and every sum of ``power/instances.tsv`` within
0.01 mW of sign-off's figures. The traced clock tree and gates equal
sign-off's clock group at both levels (224 cells, 3.283 mW in the lane; 1,558
cells, 10.319 mW at the top).

Lane
----

.. table:: Power of cov_lane_1250 by group (mW)

   ==================================  =====  ========  =========  =======  =====  =======
   group                               cells  internal  switching  leakage  total  share %
   ==================================  =====  ========  =========  =======  =====  =======
   clock tree buffers                    174     1.412      1.668    0.001  3.081     35.0
   clock gates                            50     0.079      0.123    0.000  0.203      2.3
   register clock pins (estimate)       3669     4.876      0.000    0.000  4.876     55.4
   registers, other power               3669     0.131      0.059    0.005  0.195      2.2
   combinational, synthesis and flow   16427     0.124      0.150    0.009  0.283      3.2
   repair: hold                         1794     0.048      0.012    0.000  0.060      0.7
   repair: load_slew                       1     0.000      0.002    0.000  0.003      0.0
   repair: rebuffer                      857     0.004      0.019    0.001  0.024      0.3
   repair: ports, length, wire, remap    373     0.013      0.016    0.000  0.029      0.3
   spare cells                           378     0.055      0.000    0.000  0.055      0.6
   total                               27392     6.743      2.049    0.017  8.809    100.0
   ==================================  =====  ========  =========  =======  =====  =======

.. table:: Power of cov_lane_1250 by pipeline stage (mW)

   ===========  =========  =====  ==========  =====  =======
   stage        registers  named  attributed  total  share %
   ===========  =========  =====  ==========  =====  =======
   s1                 137  0.257       0.154  0.410      4.7
   s2                 429  0.684       0.373  1.057     12.0
   s3                 462  0.730       0.458  1.188     13.5
   s4                 225  0.370       0.257  0.627      7.1
   s5                 397  0.639       0.384  1.023     11.6
   s6                1422  2.337       1.364  3.701     42.0
   s7                 597  0.257       0.386  0.643      7.3
   spare cells         36  0.055       0.104  0.160      1.8
   total             3705                     8.809    100.0
   ===========  =========  =====  ==========  =====  =======

Every stage gate of the lane is open in 99.7% of the window's cycles, since
the ``sustained`` case sends a record each cycle. Only the covered masks of
stage 7 are gated in practice (one slot in eight, 22.4% open on average), and
the lane's registers receive 87.7% of the clock's edges. The register clock
pins and the tree are 92% of the lane's power, about 2.2 uW a register.

Top
---

The top's 229.468 mW are 8 x 8.809 mW of lanes, 82.846 mW of the memories'
Liberty power, 44.0 mW of their allowances and 32.151 mW of its own cells.

.. table:: Power of cov_engine_1250 by group (mW)

   ==================================  ======  ========  =========  =======  =======  =======
   group                                cells  internal  switching  leakage    total  share %
   ==================================  ======  ========  =========  =======  =======  =======
   clock tree buffers                    1379     4.708      5.390    0.009   10.108      4.4
   clock gates                            179     0.132      0.079    0.000    0.211      0.1
   register clock pins (estimate)       20997    11.313      0.000    0.000   11.313      4.9
   registers, other power               20997     1.914      0.581    0.007    2.502      1.1
   combinational, synthesis and flow    32884     0.892      1.901    0.010    2.803      1.2
   repair: hold                         21716     1.791      0.674    0.003    2.467      1.1
   repair: load_slew                     6942     0.361      1.140    0.002    1.503      0.7
   repair: rebuffer                      4553     0.229      0.735    0.004    0.967      0.4
   repair: ports, length, wire, remap    1451     0.031      0.046    0.001    0.077      0.0
   spare cells                           1043     0.200      0.000    0.000    0.200      0.1
   memories, Liberty                       16    80.765      0.018    2.062   82.846     36.1
   memories, allowances                    16         -          -        -   44.000     19.2
   lanes, own runs                          8    53.940     16.396    0.136   70.472     30.7
   total                               112181   156.275     26.959    2.234  229.468    100.0
   ==================================  ======  ========  =========  =======  =======  =======

.. table:: Power of cov_engine_1250 by unit (mW)

   ========================  =========  =====  ==========  ======  =======  =======
   unit                      registers  named  attributed  macros    total  share %
   ========================  =========  =====  ==========  ======  =======  =======
   SRAMs                             0  0.000       0.764  60.014   60.779     26.5
   u_frontend.u_input             1809  2.251       2.609   0.000    4.861      2.1
   u_frontend.u_binner            1223  1.128       0.955   0.000    2.082      0.9
   u_frontend.u_bin_manager       1372  2.437       2.245   0.000    4.682      2.0
   u_frontend.u_dispatch          2517  2.042       2.414   0.000    4.456      1.9
   g_slice[*].u_merge            10392  5.408       4.423   0.000    9.831      4.3
   g_slice[0].u_merge             1299  0.679       0.569   0.000    1.248      0.5
   g_slice[1].u_merge             1299  0.678       0.574   0.000    1.253      0.5
   g_slice[2].u_merge             1299  0.676       0.536   0.000    1.212      0.5
   g_slice[3].u_merge             1299  0.672       0.555   0.000    1.227      0.5
   g_slice[4].u_merge             1299  0.678       0.533   0.000    1.211      0.5
   g_slice[5].u_merge             1299  0.681       0.530   0.000    1.212      0.5
   g_slice[6].u_merge             1299  0.673       0.542   0.000    1.215      0.5
   g_slice[7].u_merge             1299  0.669       0.583   0.000    1.252      0.5
   banks                             0  0.000       2.960  66.831   69.792     30.4
   lanes                             0  0.000       0.430  70.472   70.902     30.9
   u_drain                        2922  0.169       0.341   0.000    0.510      0.2
   u_apb                           753  0.583       0.424   0.000    1.007      0.4
   u_reset                           9  0.008       0.019   0.000    0.027      0.0
   spare cells                     131  0.200       0.341   0.000    0.541      0.2
   total                         21128                             229.468    100.0
   ========================  =========  =====  ==========  ======  =======  =======

.. table:: Clock gating of cov_engine_1250 in the window

   ========================  =========  =====  ========  =====  ===========  ==========  ==========  =======
   unit                      registers  gated  untraced  gates  open mean %  open min %  open max %  edges %
   ========================  =========  =====  ========  =====  ===========  ==========  ==========  =======
   u_frontend.u_input             1809   1648         0     14         71.4        49.9       100.0     73.0
   u_frontend.u_binner            1223   1214         0     10         50.0         0.0       100.0     50.4
   u_frontend.u_bin_manager       1372    944         0      8        100.0       100.0       100.0    100.0
   u_frontend.u_dispatch          2517   2428         0     24         50.0        24.9       100.0     43.7
   g_slice[*].u_merge            10392   8984         0    104         11.5         0.0       100.0     27.2
   g_slice[0].u_merge             1299   1123         0     13         11.5         0.0       100.0     27.2
   g_slice[1].u_merge             1299   1123         0     13         11.5         0.0       100.0     27.2
   g_slice[2].u_merge             1299   1123         0     13         11.5         0.0       100.0     27.2
   g_slice[3].u_merge             1299   1123         0     13         11.5         0.0       100.0     27.2
   g_slice[4].u_merge             1299   1123         0     13         11.5         0.0       100.0     27.2
   g_slice[5].u_merge             1299   1123         0     13         11.5         0.0       100.0     27.2
   g_slice[6].u_merge             1299   1123         0     13         11.5         0.0       100.0     27.2
   g_slice[7].u_merge             1299   1123         0     13         11.5         0.0       100.0     27.2
   u_drain                        2922   2816         0     15          0.0         0.0         0.0      3.6
   u_apb                           753    328         0      4          0.0         0.0         0.0     58.9
   u_reset                           9      0         0      0            -           -           -    100.0
   spare cells                     131      0         0      0            -           -           -    100.0
   all                           21128  18362         0    179         26.3         0.0       100.0     37.4
   ========================  =========  =====  ========  =====  ===========  ==========  ==========  =======

The window delivers 37.4% of the core clock's edges to the top's registers.
Units that load every cycle of the balanced workload (bin manager, the input
stage's vertex and box registers, the dispatcher's lane data) leave nothing to
gate there. Clocked without need are the 1,024 first-write bits of the merges
(1.50 mW named, D constant in the window) and the counters' upper parts (336
registers, 0.52 mW). 21,716 hold buffers (2.47 mW) sit mostly on scan inputs
(11,119 chains) and at the memory inputs. Under each of the 179 ICGx1 gates
the tree builder put a buffer of its own at the head of the gated branch
(159 BUFx24, 11 BUFx16f and 9 BUFx12f).
