top-route-1
===========

The top was taken from placement through its own clock structure, routing and
GDS for the first time, on the views of the routed partitions of run
partitions-route-2 (rebuilt from a clean build folder, with the same sign-off
figures). Its sign-off run without drc failed on setup, hold, slew and port
buffers. The run decided the top's clock structure, the hold repair with the
fast corner alone, and the port strips of run top-route-2.

Clock structure
---------------

``flow/scripts/top_cts_post.tcl`` replaced the stock macro tree of run
top-cts-1 (see "Perpignan-DTL physical plan", Top clock structure). It took
four tries on the placed top, each judged from the hook's estimates:

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Result
   * - 1
     - lines of BUFx4f RVT every 40 um, BUFx2 RVT delay stages to 450 ps at SS
     - a line stage took 46 ps at SS, so lane 3's pin arrived at 405 ps and
       its registers at 580 ps
   * - 2
     - lines of BUFx12f SLVT
     - every group within 5 ps of 450 ps at SS, but the groups tuned first
       moved 16 ps once the later lines loaded the root buffer, and at FF the
       lanes arrived up to 34 ps after the top's registers; hold at
       ``u_lane3/ds_req_quad[3]`` stayed at -34 ps, on a net that took no buffer
   * - 3
     - lines first, then delay stages; RVT and SLVT delay stages solved to both
       corners
     - a trial stage that drives the line's last buffer is slower than a
       stage in a chain, so the counts fell 10 to 25% short
   * - 4
     - stages ahead of the last line buffer, solved again from the new end;
       LVT line buffers and SLVT tree buffers; fast target 295 ps
     - SS 440 to 457 ps, FF 289 to 299 ps for the core and partition groups

With both corners loaded, the flow's hold repair found 1,861 misses of up to
945 ps in run top-cts-1, and again here::

    After repair: setup WNS -2.5 ps (slow), hold WNS -293.9 ps (fast)

The worst path ran into ``u_cfg_slave.write_address[5]`` (cfg_clk), whose
clock path at FF carried the BUFx2 delays of SS (23.6 ps a stage against
11 ps at FF). OpenSTA gives a generated clock one latency up to its source pin
for both corners. Hold was therefore repaired in a session with the fast corner
alone (``top_hold.tcl``)::

    Before hold repair: hold WNS -68.9 ps, 309 endpoints below zero
    [INFO RSZ-0032] Inserted 459 hold buffers.
    After hold repair: hold WNS 6.6 ps

Routing and sign-off
--------------------

Global routing had no overflow (1.80% of the resources used, M7 almost
empty). ORFS's ``do-finish`` writes no GDS, so ``top-final`` now also runs
``do-gds``. ``signoff run signoff/dtl_top.toml`` without drc, bench, mutants
and coverage gave::

    FAIL  structure    4 of 6 items passed
        fail constant_output: 11 constant outputs not listed under [[allow]] ...: cfg_rdata[16], ...
        fail unread_input: 31 unread inputs not listed under [[allow]] ...: cfg_wdata[10], ...
    FAIL  slack        24 of 30 items passed
        fail setup/func/SS: -0.081881 ns (at least 0), ts_cmd_slot[1] to u_scoreboard.outstanding[2][2]$_SDFF_PP0_/D
        fail output_setup/func/SS: -0.005214 ns (at least 0), u_lane3/scan_out[0] to scan_out[10]
        fail hold/func/TT: -0.006216 ns (at least 0), axi_rdata[0] to u_decode/axi_rdata[0]
        fail hold/func/FF: -0.018961 ns (at least 0), ds_req_quad[13] to u_lane2/ds_req_quad[1]; 499 of 2291 endpoints miss
    FAIL  electrical   12 of 19 items passed
        fail slew/func/SS: 16 pins over; worst place1302/A 0.2703 ns (at most 0.2)
        fail port_buffers: 1259 ports meet logic with no buffer or pad between: axi_araddr[10], ...

The flat timing check (``make check-flat-timing``) on the same databases::

    corner mode    setup    hold | clock     sinks   mean    min    max   skew | clock     sinks   mean    min    max   skew
    slow  func    -99.3     9.2 | core_clk  19636  456.1  423.4  483.1   59.6 | cfg_clk      45  546.2  545.2  547.3    2.1
    fast  func    157.1   -12.6 | core_clk  19636  299.9  268.3  328.9   60.7 | cfg_clk      45  329.9  328.8  331.0    2.2

Diagnosis and fixes
-------------------

* The constant read data bits and the unread write data bits follow from the
  register map (interface, Registers). They are listed under ``[[allow]]``
  with that reason.
* The setup miss carried a 106 ps hold buffer (``HB4xp67``) on
  ``ts_cmd_slot[1]``. The fast-only session can see no setup at SS, and it
  read no dont-use list. Hold is now repaired with both corners loaded for
  every path that no cfg_clk register ends or starts, and only those paths
  are left to the fast-only session, which sets the dont-use list.
* The top had no repair on global routing, which would repair hold with both
  corners again. A hook (``top_grt_post.tcl``) now repairs slew and setup
  there.
* The depth/stencil and AXI4 ports were wired straight to the partition pins,
  with their nets dont_touch, because no row lay near them. Sign-off wants a
  buffer at each port, and the hold at the partition pins could not be
  padded. The die now has a port strip of 5.4 um along the north and the
  south edge for those buffers (run top-route-2).
* cfg_clk arrived 96 ps late in flat timing (546 ps). The hook had read
  cfg_clk's arrival at SS from OpenSTA with both corners loaded, where the
  latency up to the divider is one figure for both corners. The hook now
  builds cfg_clk's arrival from core_clk at the gate's clock pin, the gate's
  own delay from ``report_edges``, and cfg_clk's spread after the gate.

Not checked in this run: drc, the bench, mutants and coverage of the top's
sign-off.
