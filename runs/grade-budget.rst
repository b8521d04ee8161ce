1.25 GHz grade, budget of the 800 ps period
===========================================

Before any RTL of the grade, the routed layouts of release 1.1 (commit
``d65aaba``) were timed at 800 ps at the slow corner in func, with the
grade's constraints (``constraints/cov_lane_1250.sdc``,
``constraints/cov_engine_1250.sdc``), sign-off's SS extraction of each level
and propagated clocks. The lane's paths were grouped by the stage in the
endpoint register's name, as the stage-balance script groups them, and the
top's by the units of the start and end points. The scripts were scratch
scripts of the session; the figures below are what they printed.

Lane
----

OCV is the slack without the derates less the slack with them, for the same
endpoint. Common is the clock latency that launch and capture share.

.. list-table::
   :header-rows: 1
   :widths: 12 9 9 9 9 9 9 9 25

   * - Stage
     - Slack
     - Clock to Q
     - Logic
     - OCV
     - Launch
     - Capture
     - Common
     - Logic on the path
   * - s1 to s2
     - -46.9
     - 87.1
     - 686.8
     - 47.6
     - 272.0
     - 229.6
     - 157.2
     - 17-bit subtract (14 full adders in a ripple)
   * - s2 to s3
     - -55.8
     - 70.5
     - 695.5
     - 50.8
     - 277.1
     - 224.7
     - 119.0
     - operand fanout, partial product, eight 3:2 levels
   * - s3 to s4
     - -55.9
     - 73.2
     - 697.9
     - 47.3
     - 272.7
     - 226.5
     - 156.9
     - 34-bit add of D
   * - s4 to s5
     - -55.7
     - 85.0
     - 691.7
     - 54.4
     - 272.4
     - 227.4
     - 82.9
     - winding negation of A, then 3A, 5A and 7A
   * - s5 to s6
     - -52.3
     - 70.2
     - 684.0
     - 53.7
     - 275.9
     - 228.7
     - 82.9
     - 3:2 level, 22-bit sign, AND of edges, covered mask

A stage costs 155 to 163 ps before its logic (clock to Q, setup, 27 ps of
uncertainty, skew and clock derate), so about 640 ps of logic and wire fits at
zero slack. Synthesized alone at 650 ps (ideal clock, 5% OCV), the release's
stages read s2 -44.3, s3 -166.1, s4 -75.4, s5 -63.2 and s6 -66.3 ps: the
product stage is about 100 ps behind the others, so it is the one to cut. Six
stages of about 580 ps of logic give about +60 ps; seven would leave every
stage near the 160 ps edge of the band.

Top
---

The release's top reads -26.6 ps with 59 failing endpoints (-33.1 ps with the
flow's own extraction), hold +12.3 ps. Worst path of each failing or nearly
failing class, in ps:

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 10 10 20

   * - Class
     - Slack
     - Logic
     - Net
     - OCV
     - Common
     - Note
   * - input stage to input stage
     - -26.6
     - 733.5
     - 7.7
     - 53.6
     - 269.8
     - read select to the box register
   * - binner to APB
     - -22.4
     - 730.1
     - 5.5
     - 41.3
     - 391.7
     - event into a 32-bit counter
   * - APB to APB
     - -16.6
     - 726.9
     - 3.8
     - 41.1
     - 391.7
     - 32-bit counter
   * - binner to input stage
     - -16.0
     - 738.1
     - 5.6
     - 32.5
     - 477.9
     - ready chain from the bin manager to ``tri_ready``
   * - input stage to binner
     - -12.5
     - 729.7
     - 3.5
     - 32.2
     - 477.9
     - box compares
   * - merge to merge
     - -5.9
     - 706.4
     - 15.1
     - 42.1
     - 381.8
     - queue count to the head
   * - ``tri_valid`` to the input stage's gates
     - -3.7
     - 165.1
     - 29.7
     - 26.6
     - 0
     - clock-gate enable
   * - ``cov_ready`` to the drain
     - +0.8
     - 306.4
     - 15.3
     - 37.4
     - 0
     - credit count

The lane ports (+37 ps and more), the memories and the stream outputs pass.
A register path of the top has about 690 ps at 800 ps and a clock-gate enable
about 140 ps less. The ready chain of the binner and the input stage's own
paths carry over 730 ps of logic, which no clock plan gives back, so the
grade re-pipelines them (specification, section Top units of the grade).
