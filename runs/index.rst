Run records
===========

Each row is one flow run that decided something. Slack is at the slow corner
(ASAP7 SS, 0.63 V, 100 C) with the clock ideal, scan flops, clock gates, 5%
derates and 30 ps of setup uncertainty in; hold is at the fast corner before
any hold repair. Placement runs have no DRC count, since nothing is routed
yet. Utilization counts cells, taps and SRAMs over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells, area
   * - lane-place-1
     - ``dtl_lane``
     - detailed placement, global route
     - +70.8
     - 0
     - -12.8
     - 0
     - not routed
     - 23,255, 40.3%
   * - decode-place-1
     - ``dtl_decode``
     - detailed placement, global route
     - +48.0
     - 0
     - -0.2
     - 0
     - not routed
     - 12,618, 49.2%
   * - top-place-1
     - ``dtl_top``
     - detailed placement, timing repair
     - +0.3 (estimate)
     - 0
     - -1.0
     - 0
     - not routed
     - 2,241 top cells, 66.4%
   * - partitions-route-1
     - ``dtl_lane``, ``dtl_decode``
     - routed, GDS
     - +16.7, +28.0
     - 0, 0
     - 0 violations, 0
     - 0
     - 0, 0 (router)
     - 43.8%, 51.7%
   * - partitions-route-2
     - ``dtl_lane``, ``dtl_decode``
     - routed, GDS, sign-off
     - +37.8, +27.0
     - 0, 0
     - +6.2, +9.8
     - 0
     - 0, 0 (router); SIGNOFF PASS
     - 28,527 and 15,808 cells, 46.0% and 52.3%
   * - top-cts-1
     - ``dtl_top``
     - clock tree, failed (RSZ-0060)
     - -16.7 placed (estimate), -613 after the tree
     - -74.1 placed
     - -945 after the tree
     - not routed
     - not routed
     - 2,272 top cells

   * - top-route-1
     - ``dtl_top``
     - routed, GDS, sign-off without drc
     - -81.9 (sign-off)
     - not recorded
     - -19.0
     - 0
     - 0 (router)
     - first own clock structure
   * - top-route-2
     - ``dtl_top``
     - routed, GDS, sign-off without drc
     - met
     - not recorded
     - -6.2
     - 0
     - 0 (router)
     - port strips, die 369.792 x 246.51 um
   * - partitions-route-3
     - ``dtl_lane``, ``dtl_decode``
     - routed, GDS, sign-off
     - +38.1, +27.0
     - 0, 0
     - +6.8, +9.8
     - 0
     - 0, 0 (router); SIGNOFF PASS
     - 46.0% and 52.3%
   * - top-route-3
     - ``dtl_top``
     - routed, GDS, sign-off (drc stopped)
     - met
     - 0
     - met
     - 0
     - 0 (router)
     - clock slew 142 ps, drop 3.84%
   * - top-route-4
     - ``dtl_top``
     - routed, GDS, whole sign-off (fails ir, drc)
     - +33.4; flat -13.1
     - 0
     - +2.4; flat -1.8
     - 0
     - 0 (router); 1,001 M6.W.2 (sign-off)
     - drop 3.84%
   * - top-route-5
     - ``dtl_top``
     - new grid, routed, GDS, whole sign-off (fails electrical)
     - +28.6; flat -17.8
     - 0
     - +1.5; flat +1.5
     - 0
     - 0 (router); 0 (sign-off)
     - drop 0.82%; one scan net's slew 291 ps
   * - make-signoff-1
     - every level, from a fresh clone
     - RTL to GDS, whole sign-off, project checks
     - +38.1, +27.0, +28.6; flat -17.8
     - 0
     - +6.8, +9.8, +1.5
     - 0
     - 0 (router); 0 (sign-off)
     - same figures as partitions-route-3 and top-route-5; 105 minutes
   * - top-route-6
     - ``dtl_decode``, ``dtl_top``
     - routed, GDS, sign-off (drc stopped); set aside
     - +15.7 (decode); flat -5.0
     - 0
     - -3.4 (top, FF); flat -3.1
     - 0
     - 0 (router)
     - 67 hold misses, one slew, clock slew 72 ps
   * - top-route-repair-1
     - ``dtl_top``
     - repair stage on the routed top of run top-route-5
     - -53.9 (stage's own session)
     - not measured
     - -2.4 (stage's own session)
     - 0
     - 0 (router)
     - 138 cells added; 2 slew misses left
   * - partitions-route-4
     - ``dtl_lane``, ``dtl_decode``
     - routed, GDS, whole sign-off (PASS, PASS)
     - +19.5, +13.1
     - 0
     - +5.5, +3.6
     - 0
     - 0
     - lane 3,860.6 um2, 46%; decode 2,199.4 um2, 52%
   * - top-route-7
     - ``dtl_top``
     - routed three times, GDS; sign-off and flat timing of the second
     - flat +3.1
     - not measured
     - -22.1 (flat, SS, core_clk to cfg_clk)
     - 0
     - 0 (router)
     - clock slew 216 ps on a split net; clock tree checks failed
   * - top-route-8
     - ``dtl_top``
     - routed, GDS, sign-off
     - +25.1 (stage session); flat -19.1
     - not measured
     - flat +7.7 (SS), +6.0 (FF)
     - 0
     - 0 (router); 7,949 in sign-off's routing check
     - clocks, routing and lvs failed
   * - top-route-9
     - ``dtl_top``
     - routed, GDS, sign-off, flat timing (PASS)
     - +34.9; flat +1.0
     - 0
     - -2.4 (TT, one cfg_clk path); flat +3.0 (SS), +6.0 (FF)
     - 0
     - 0
     - 26 groups pass; slack, clocks (port skew), ir 1.09% open
   * - top-route-10
     - ``dtl_top``
     - routed, GDS, flat timing; set aside
     - flat -27.9
     - not measured
     - flat +0.4 (SS)
     - 0
     - 0 (router)
     - flat skew 108.6 ps; repair stage stopped (RSZ-0074)
   * - lane-guard-1
     - ``dtl_lane`` (guard)
     - ECO on the routed lane, GDS, whole sign-off (PASS)
     - +19.5
     - 0
     - +5.5
     - 0
     - 0
     - 20 cells added, 0 moved; 3,862.9 um2
   * - top-route-11
     - ``dtl_top``
     - routed, GDS, sign-off
     - +22.9 (sign-off)
     - 0
     - +8.1 (sign-off, SS)
     - 0
     - 0
     - 4,211 placed cells
   * - top-route-12
     - ``dtl_top``
     - routed, stopped in the repair stage
     - -42.0 (repair stage, SS alone)
     - not read
     - +0.2 (repair stage, SS alone)
     - 0
     - not checked
     - set aside
   * - top-route-13
     - ``dtl_top``
     - routed, GDS, sign-off
     - +4.6 (sign-off)
     - 0
     - +11.4 (sign-off, FF)
     - 0
     - 0
     - 4,255 placed cells
   * - top-route-14
     - ``dtl_top``
     - routed, GDS, sign-off
     - +48.9 (sign-off)
     - 0
     - +11.8 (sign-off, FF)
     - 0
     - 0
     - 4,434 placed cells
   * - make-signoff-2
     - all levels
     - partitions signed off (release runs); stopped in the top's detailed routing
     - lane +19.5, decode +13.1 (sign-off)
     - 0
     - lane +5.5, decode +3.6 (sign-off)
     - 0
     - 0
     - as partitions-route-4
   * - top-route-15
     - ``dtl_top``
     - routed, GDS, sign-off
     - +46.9 (sign-off)
     - 0
     - +9.5 (sign-off, FF)
     - 0
     - 0
     - 4,423 placed cells
   * - make-signoff-3
     - every level of both revisions, from a fresh clone
     - RTL to GDS, release runs, hand-off, project checks
     - +19.5, +13.1, +46.9; flat +22.4 (guard +23.7)
     - 0
     - +5.5, +3.6, +9.5; flat +6.0
     - 0
     - 0 (sign-off)
     - same figures as partitions-route-4, lane-guard-1 and top-route-15; 158 minutes; release 1.0
   * - power-1
     - ``dtl_lane``, ``dtl_decode``, ``dtl_top`` (release 1.0)
     - rebuilt from a clean clone, power group, flat timing
     - flat +22.4
     - 0
     - flat +9.7 (SS), +6.0 (FF)
     - 0
     - not checked
     - 52.45, 24.23 and 2.19 mW (top's own); 236.2 mW in all
   * - partitions-route-5
     - ``dtl_lane``, ``dtl_decode``
     - SRAM clock gates, routed, GDS, whole sign-off
     - +56.1, +22.2
     - 0
     - +10.7, +9.2
     - 0
     - 0
     - 38.81 and 20.61 mW; only the record failed, against release 1.0
   * - make-signoff-4
     - every level of both revisions, from a fresh clone
     - RTL to GDS, release runs, hand-off, project checks
     - +56.1, +22.2, +51.3
     - 0
     - +10.7, +9.2, -0.6 (top, TT)
     - 0
     - 0 (sign-off)
     - partitions pass after the record was refreshed; tops fail hold by 0.6 ps; top 178.19 mW
   * - make-signoff-5
     - every level of both revisions, from a fresh clone
     - RTL to GDS, release runs, hand-off, project checks
     - +56.1, +22.2, +48.7
     - 0
     - +10.7, +9.2, +7.5
     - 0
     - 0 (sign-off)
     - release 1.1: SIGNOFF PASS at all five levels; 38.81, 20.61 and 178.19 mW
   * - make-signoff-6
     - every level of both revisions with spare cells, from a fresh clone
     - RTL to GDS, metal-only guard ECO, release runs, hand-off, project checks
     - +47.8, +15.2, +44.0; flat +12.5 (guard +11.2)
     - 0
     - +10.0, +8.4, +1.0; flat +10.0
     - 0
     - 0 (sign-off)
     - decode PASS; lanes fail one slew (213 ps), tops only levels and record; guard ECO 0 cells added or moved, 92 nets rewired
   * - top-route-16
     - ``dtl_top`` on run make-signoff-6's partitions
     - synthesis to GDS, flat timing
     - flat -93.1
     - not read
     - flat -1.3 (FF)
     - 0
     - not run
     - spare flops hung on free leaves after the tree, hold margin 15 ps: flat skew 49.3 ps, but long leaf wires and a delay cell from the FF session; not taken
   * - top-route-17
     - ``dtl_top`` on run make-signoff-6's partitions
     - synthesis to GDS, flat timing
     - flat +7.7
     - not read
     - flat +10.0 (FF)
     - 0
     - not run
     - spare flops as tree sinks, repair on the flow's cells, 12 ps margin: flat timing passes; sign-off hold +0.27 ps at FF, which the repair session had read 17.7 ps too high, from its reference register
   * - make-signoff-7
     - every level of both revisions with spare cells, from a fresh clone
     - RTL to GDS, metal-only guard ECO, release runs, hand-off, project checks
     - +58.1, +32.7, +40.3; flat +11.2 (guard +11.7)
     - 0
     - +11.1, +12.7, +6.9; flat -9.9 (FF)
     - 0
     - 0 (sign-off)
     - partitions and guard lane PASS, tops PASS; flat hold fails at FF on two decode fill paths; guard ECO 0 cells added or moved, 90 nets rewired
   * - make-signoff-8
     - every level of both revisions, from a fresh clone
     - RTL to GDS, metal-only guard ECO, release runs, hand-off, project checks
     - +58.1, +32.7, +42.7; flat +17.2 (guard +16.9)
     - 0
     - +11.1, +12.7, +6.4; flat +8.4 (FF)
     - 0
     - 0 (sign-off)
     - release 1.2: all five release runs PASS, project checks pass; fast and typical views with each output's earliest arrival
   * - grade-timing-1
     - release 1.2's databases at 800 ps
     - sign-off's timing group under the ``_1250`` configurations, flat timing
     - -16.4, -56.3, -46.3 (guard lane -51.9); flat -71.8
     - -0.016, -3.263, -0.411 ns
     - +11.1, +12.7, +6.4; flat +8.4 (FF)
     - 0
     - 0 (sign-off)
     - misses only on fixed-budget port paths and clock gate enables
   * - grade-route-1
     - ``dtl_lane``, ``dtl_decode`` at 800 ps
     - RTL to GDS, final report at 800 ps
     - +7.0, -14.1
     - 0, -75.1 ps
     - +9.5, +11.0 (FF)
     - 0
     - 0
     - lane 46.9%, decode 52.9%; the decode's miss is behind ``axi_arready``
   * - grade-route-2
     - ``dtl_lane``, ``dtl_decode`` at 800 ps
     - global route (stopped in detailed routing)
     - -26.4 (scan enable pins), +0.1
     - -3,348.8, 0 ps
     - +15.0, -2.7 (FF, before routing)
     - 0
     - not routed
     - the lane's repair spent its moves on scan enable pins
   * - grade-top-1
     - ``dtl_top`` on grade-route-1's partitions
     - detailed routing; stopped in the routed-top repair (RSZ-0074)
     - -51.0 after the tree, -48.0 routed
     - -523.9 ps (global route)
     - +0.2 (FF, cfg_clk paths aside)
     - 0
     - not finished
     - spare flops on leaves of their own; ``ts_cmd_valid`` still nine cells deep
   * - grade-route-3
     - ``dtl_lane``, ``dtl_decode`` at 800 ps
     - RTL to GDS, final report at 800 ps
     - +37.8, +4.3
     - 0, 0
     - +3.7, +10.6 (FF)
     - 0
     - 0
     - lane 46.2%, 28,608 cells; decode 52.9%, 16,483 cells
   * - make-signoff-10
     - every level of both revisions in both grades, from a fresh clone, with the one-entry staging buffer
     - RTL to GDS, metal-only guard ECO, release runs, hand-off, project checks
     - +78.3, +56.3, +82.3 at 889 ps; +34.3, +2.3, -6.7 at 800 ps; flat +80.8 / -8.2
     - 0
     - +2.2, +7.7, +8.9; flat +2.2 (FF)
     - 0
     - 0 (sign-off)
     - every 1,125 MHz release run and the 1,250 MHz partitions PASS; the 1,250 MHz tops and flat timing at 800 ps miss on ``ts_cmd_slot`` into the scoreboard; guard ECO 0 cells added or moved, 113 nets rewired

Records
-------

.. toctree::

   lane-place-1
   decode-place-1
   top-place-1
   partitions-route-1
   partitions-route-2
   top-cts-1
   top-route-1
   top-route-2
   partitions-route-3
   top-route-3
   top-route-4
   top-route-5
   make-signoff-1
   top-route-6
   top-route-repair-1
   partitions-route-4
   top-route-7
   top-route-8
   top-route-9
   top-route-10
   lane-guard-1
   top-route-11
   top-route-12
   top-route-13
   top-route-14
   make-signoff-2
   top-route-15
   make-signoff-3
   power-1
   partitions-route-5
   make-signoff-4
   make-signoff-5
   make-signoff-6
   top-route-16
   top-route-17
   make-signoff-7
   make-signoff-8
   grade-timing-1
   grade-route-1
   grade-route-2
   grade-top-1
   grade-route-3
   grade-signoff-1
   make-signoff-9
   make-signoff-10
