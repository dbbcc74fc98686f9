Trial placement at 893 ps
=========================

The first placement used the plan's trial outline: 10,000 um2 of routed cells
and 4,980 um2 of macros at 52% and 1.4:1, a core of 200.6 by 143.6 um. Four
lanes, scan flops swapped in after the floorplan, twelve chains stitched after
global placement, then detailed placement.

Timing at SS with 5% derates and 27 ps of uncertainty, ideal clocks, met in
function mode. The worst paths were all in the window engine::

  u_engine.half_q[1] -> u_engine.position[1].u_position.early_shared_q[5]   +13.6 ps
  u_engine.running_q[228] -> u_engine.triple_q[264]                         +13.8 ps
  u_engine.cluster_delay_q[7][310] -> position[23].early_shared_q[4]        +15.4 ps

Hold with ideal clocks was +28.6 ps. No RTL change was needed for timing.

The placed utilisation was 54.9% (64,273 standard cells and 3,267 taps), above
the 52% target, as the review had warned (DR-8): the placed cells alone took
about 10,850 um2. With three lanes the placed cells took 10,220 um2. The
outline was then re-derived with an allowance for the clock tree and repair,
and the first full pass measured that allowance (see the next record).

The placer left the LUT channel nearly empty, because nothing fences the lane
logic into it, so the density case of DR-16 was not exercised.
