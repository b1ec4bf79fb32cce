top-route-3
===========

The top was taken from its views to GDS again, on the partitions of run
partitions-route-3, with the port buffering, clusters, slew margin and hold
repair of run top-route-2. Detailed routing ended with 0 violations. The
sign-off run without drc passed every group but one::

    PASS  slack        30 of 30 items passed
    PASS  electrical   19 of 19 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 142.26 ps (at most 60), u_link.decode_fill_plane_credit[3]$_DFF_P_/CLK; 8 of 523 pins over

A trial of the whole run on the same databases added::

    FAIL  ir           0 of 2 items passed
        fail drop/VDD: 3.8393 % (at most 1), 26.9 mV at u_lane2 (227.616, 170.775)
        fail drop/VSS: 2.2067 % (at most 1), 15.4 mV at u_lane3 (310.486, 170.775)
    PASS  lvs          7 of 7 items passed

and was stopped in drc, after more than 20 minutes, when the next databases
were ready. Flat timing gave setup -9.1 ps at SS, from ``axi_arready`` into
the decode partition, and hold +5.4 ps.

Diagnosis and fixes
-------------------

* Smaller clusters in the tree builder did not help the channel: the leaf
  ``clknet_3_7_0_core_clk_regs`` still drove 13 link registers from x = 112
  to 227 um, from a buffer at x = 104 um. The clock hook now splits every
  clock net whose loads lie more than 40 um apart into clusters, each with a
  copy of the net's buffer on the same input net (run top-route-4).
* The drop lies at the lanes' supply terminals. The sign-off solver takes each
  lane's 52.5 mW in at the middle row of its M5 supply pins (y = 170.775 um),
  and the largest currents, 5 to 7 mA, flow in the two M8 straps beside that
  row, along the 21.6 um between M9 straps. No fix was tried in this run.
