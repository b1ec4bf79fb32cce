top-route-10
============

This run rebuilt the top from the clock tree with two changes for the misses
of run top-route-9: the cfg_clk hold sessions after the tree repaired to 25 ps
in place of 15 ps, and the leaf split started a new cluster 30 um from the
first load in place of 40 um. It was set aside after flat timing.

The split at 30 um no longer cut only the leaves. It also split the tree's
upper nets, among them the root of the top's register tree::

    Split clock leaf core_clk_regs, 2 loads, into 2 clusters
    Split clock leaf clknet_0_core_clk, 4 loads, into 3 clusters
    Split clock leaf clknet_0_core_clk_regs, 7 loads, into 4 clusters

The routed top kept 12.9 ps of setup and 0.2 ps of hold in the repair stage's
session, and flat timing failed setup and the skew limit::

    slow  func    -27.9     0.4 | core_clk  19636  453.5  384.0  492.7  108.6 | cfg_clk      45  457.7  456.0  458.8    2.8
    fast  func    168.9     6.0 | core_clk  19636  298.3  244.0  345.9  101.9 | cfg_clk      45  276.3  274.4  277.6    3.1

The earliest register now arrives at 384.0 ps against 402.6 ps in run
top-route-9, so the split copies of the upper buffers moved part of the tree
ahead of its target. Both changes were taken back, and the flow is at the
settings of run top-route-9 again.

The repair stage
----------------

With setup held to the flow's 40 ps margin, the stage had 11 endpoints to
repair on this database and stopped in the resizer twice::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'hold3010/Y' and net 'net3003' at grid (25935, 64695): found route to 1 pins, expected 4
    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin

The first stop came with an incremental global route on the loaded guides and
again on a global route made afresh in the same session. Without an
incremental global route, the router's database callback crashed on the
first cell that the resizer resized. The stage now repairs setup to
sign-off's limit only. Its repair path (repairs, new global route, routing
every net again) ran once, in run top-route-repair-1, and the RSZ-0074 stop
on a setup repair is open.

Not checked: the whole sign-off of this database, which was stopped when the
run was set aside.
