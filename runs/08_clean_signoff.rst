Clean-checkout sign-off after freeze
====================================

Back-end changes
----------------

The whole sign-off run of record 06 left four kinds of misses. Each got a
change in the flow before this run:

- ``scan_out`` ports shared the chain-end flop's net with logic
  (port_buffers). Stitching now puts a buffer of its own beside each chain's
  last flop.
- Five flop outputs were over 300 fF after the ECO. ``curves/coord_valid``
  drives a NOR2 857 um away, and the extracted wire read 320 fF where the
  resizer's estimate stayed under its margin, so it never acted. Every
  electrical repair now buffers wires longer than 600 um. A sample of 648
  nets over 150 um gave a median ratio of extracted to estimated wire
  capacitance of 1.02 (90th percentile 1.43), so the estimate itself stands
  and only the long detoured nets needed the limit.
- Eight clock pins were over 150 ps at typical, all on leaves that the tree
  stage judged on placement parasitics. The ECO now reads the extracted
  wires and puts a leaf buffer at every register clock pin over 0.15 ns at
  the slow corner. The worst pin of record 06 read 0.285 ns slow against
  234.5 ps typical, so 0.15 ns stands for about 125 ps.
- Spares fell to 2.62% of the final cell area, and a port buffer stood
  81.7 um from a group. The grid pitch went from 101 x 87 um to 87 x 74 um,
  which holds 3.96% of the placed logic, and every port pin gets a group
  within reach.

Global route
------------

The first clean runs of commits 7cc6507 and 4972d0a stopped in global route.
The long-wire buffers crowd the 38 um channel where the curve tables face
each other, and the incremental route after the third repair pass ended with
one gcell over capacity at a table's inner pin corner::

    violation type: Horizontal congestion
        comment: capacity:8 usage:9 overflow:1
        bbox = (187.2000, 684.0000) - (194.4000, 691.2000) on Layer -
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

A region adjustment of Metal3 over that channel raised the layer's resource
from 291,943 to 8,940,143 in the router's report, which is no real capacity,
so it was dropped. The router also takes ``-allow_congestion`` from the start
of an incremental route and not from its end (a trial of commit b884c8e
stopped with GRT-0232 where only the end carried it). The repair passes now
route incrementally with the flag at their start, and every net is then
routed again with Metal3 at 0.4 in place of 0.5. That final route must end
without overflow, and it does::

    Total          1401964        405922           28.95%             0 /  0 /  0
    5_1_grt slow: setup WNS -0.622 TNS -0.74, hold WNS -0.021 TNS -0.02
    5_1_grt fast: setup WNS 2.596 TNS 0.00, hold WNS -0.324 TNS -4.26

The full route costs the estimate some slack against the third pass (setup
-0.196 ns, hold +0.080 ns), and the ECO on the extracted layout repairs from
there.
