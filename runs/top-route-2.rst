top-route-2
===========

The top was taken again from synthesis to GDS with the fixes of run
top-route-1: port strips of 5.4 um along the north and south edges, the
partition-facing ports buffered there, hold repaired with both corners loaded
except on the cfg_clk paths, slew and setup repair on global routing, and
cfg_clk's arrival built from core_clk at the divider's gate. The die grew to
369.792 x 246.51 um (1.50:1). Detailed routing ended with 0 violations. The
sign-off run without drc failed on a netlist fault that the port buffering
after the tree made, on clock slew in the channel, and on hold by a few ps.

Clock tree
----------

From the hook, estimates from placement::

    Clock group core: 0 BUFx2_ASAP7_75t_R, 13 BUFx2_ASAP7_75t_SL, arrives at 443.8 ps (slow) and 286.8 ps (fast)
    Clock group cfg: 0 BUFx2_ASAP7_75t_R, 20 BUFx2_ASAP7_75t_SL, arrives at 449.9 ps (slow) and 273.7 ps (fast)
    Clock group u_decode: 0 BUFx2_ASAP7_75t_R, 6 BUFx2_ASAP7_75t_SL, arrives at 448.8 ps (slow) and 286.6 ps (fast)
    Clock group u_lane3: 0 BUFx2_ASAP7_75t_R, 0 BUFx2_ASAP7_75t_SL, arrives at 461.5 ps (slow) and 309.4 ps (fast)
    [INFO RSZ-0032] Inserted 1102 hold buffers.
    After repair: setup WNS -0.1 ps (slow), hold WNS -203.8 ps (fast)
    Before hold repair: hold WNS -29.7 ps, 2 endpoints below zero
    After hold repair: hold WNS 15.0 ps
    After repair on global routing: setup WNS 0.2 ps (slow)

The hold WNS of -203.8 ps after the first repair is the false figure of the
cfg_clk paths with both corners loaded. Flat timing on the routed levels now
puts cfg_clk at 452.2 ps at SS, against 546.2 ps in run top-route-1::

    corner mode    setup    hold | clock     sinks   mean    min    max   skew | clock     sinks   mean    min    max   skew
    slow  func   (loop)       3.2 | core_clk  19636  454.7  406.8  484.7   78.0 | cfg_clk      45  452.2  450.9  453.0    2.1
    fast  func    153.7    -5.8 | core_clk  19636  299.0  258.8  335.7   76.9 | cfg_clk      45  273.7  272.5  274.5    2.1

Sign-off without drc
--------------------

::

    FAIL  structure    5 of 7 items passed
        fail loop: 6 combinational loops ...: (output_buffer_0), (output_buffer_1), ...
        fail drivers: 6 nets with drivers that can fight ...: axi_araddr[0], ..., scan_out[0] and 1 more
    FAIL  equiv        4 of 7 items passed
    FAIL  electrical   13 of 19 items passed
        fail slew/func/SS: 18 pins over; worst u_lane0/fill_plane_data[24] 0.2776 ns (at most 0.2)
    FAIL  slack        24 of 30 items passed
        fail hold/func/SS: -0.003921 ns (at least 0), scan_in[0] to u_cfg_slave.write_address[5]$_DFFE_PP_/SI
        fail hold/func/FF: -0.006185 ns (at least 0), ds_req_wdata[182] to u_lane1/ds_req_wdata[54]; 162 of 2291 endpoints miss
    FAIL  clocks       11 of 16 items passed
        fail port_skew/func/SS/core_clk: 0.045223 ns (at most 0.04445), u_link.decode_fill_plane_credit[3]$_DFF_P_/CLK at 0.4645, mean 0.4193
        fail slew/func/TT: 183.56 ps (at most 60), u_link.decode_fill_plane_credit[3]$_DFF_P_/CLK; 14 of 523 pins over
    ERROR power, ir, gatesim: the bench does not build: ... Wire inputs its own output, creating circular logic (wire x=x)

The port buffers that ORFS adds at placement (2,114 buffers in the placed top,
against 791 in run top-cts-1) cleared every port_buffers miss of run
top-route-1.

Diagnosis and fixes
-------------------

* The loops and fighting drivers came from the output port buffers that
  ``cts_post.tcl`` adds. It moved the port to a new net and left the old net,
  which bears the port's name, on the driver, so the written netlist joined
  them again. The port now keeps its net and the driver side moves to a new
  one. The partitions had buffered ``scan_out[0]`` the same way on nets of
  other names, so their netlists were sound, but both were built again from
  the tree with the corrected script (run partitions-route-3).
* ``clknet_3_7_0_core_clk_regs`` drove 12 link registers from x = 45 to
  241 um along the channel, hence the clock slew of 183 ps and the port
  register 45 ps after the mean. The top's tree now has clusters of at most
  20 um and 16 sinks, with a buffer every 40 um.
* The long fill-link nets to the four lanes came out of routing 77 ps over
  the slew limit. Repair on global routing now works to a slew margin of 20%.
* Hold at the partition pins and on the cfg_clk scan path missed by 4 to
  6 ps after routing. Global routing now repairs hold too, the cfg_clk paths
  left out, and the cfg_clk paths are repaired with the slow and then the
  fast corner loaded after the tree.
