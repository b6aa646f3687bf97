Trial placement
===============

The flow ran from synthesis through floorplan, scan swap, global placement,
scan stitching and detailed placement at commit d6a7a65 (32 flows), at four
threads, in about two minutes. Timing is at the slow corner with placement
wires, ideal clocks, 5% OCV, the SRAMs derated by 10% and the specification's
uncertainty.

Results
-------

===================== ========= ==================================
Figure                Value     Note
===================== ========= ==================================
Placed logic cells    35,168    taps excluded
Utilization           44.7%     cells 0.423 mm2, macros 2.398 mm2
Core                  6.307 mm2 core 3,551 x 1,776 um, die 3,571 x 1,787 um
Scan flops            7,540     in 8 chains, none left out
Global place overflow 0.092     final
===================== ========= ==================================

=========== ============== ============== ============
Clock       Setup WNS ns   Setup TNS ns   Hold WNS ns
=========== ============== ============== ============
core_clk    +0.37          0.00           +0.46
lclk        +2.65          0.00           +0.73
hclk        +5.44          0.00           +0.56
tx_fclk0..3 -1.53 to -1.87 -10.4 to -12.2 +1.43 or more
=========== ============== ============== ============

core_clk is within the goal of about -0.6 ns, so no RTL change was needed
for it. The lane outputs miss by up to 1.87 ns because the forwarded clocks
are ideal here: the delay of the forwarding path, which the clock tree stage
sets to match the launch flops (DR-9), is not yet in the clock. The window
is judged after the tree.

Pool read paths (DR-12)
-----------------------

Slack from each pool macro's read data, through the one-hot AND-OR mux, to the
capture register in ``osm_pool``, which is kept in a box at the pool's
centroid (x 1,785 um):

====== ====== ====== ========
Macro  x um   y um   Slack ns
====== ====== ====== ========
P0     72     702    1.59
P1     815    702    2.25
P2     2,073  702    2.00
P3     2,816  702    2.22
P4     815    1,220  2.01
P5     2,073  1,220  2.08
====== ====== ====== ========

The worst is P0 at the west end of row 1, not P4 as the review expected,
because row 2 starts at the same x as row 1 and P4 stands above P1. Every
path keeps 1.59 ns or more before clock skew, inside the 3.7 ns budget that
the review derived.

Not checked here: clock skew, the fast corner, hold repair and routing.
