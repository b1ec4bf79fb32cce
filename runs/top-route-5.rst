top-route-5
===========

The top was built again from its floorplan with a new power grid
(``flow/scripts/top_pdn.tcl``), to close the two groups that run top-route-4
failed in its grid. The old grid stacked vias from M5 straight to 1.6 um M8
straps, so every stack left an M6 pad 1.6 um tall (M6.W.2 allows 0.64 um), and
each lane's current reached an M9 strap through two M8 straps up to 10.8 um
long. Sign-off's drop analysis feeds a hardened block's current into the
middle of each of its supply pins, and its worst point was the lanes' centre
row::

    fail drop/VDD: 3.8393 % (at most 1), 26.9 mV at u_lane2 (227.616, 170.775)

The current files of that run showed where the 26.9 mV went. About 16 mV
lay along the lanes' 0.12 um M5 pins, between the middle of each pin and the
nearest via stack 2.9 um away, and the rest in the M8 straps (up to 6.8 mA
each) and the vias.

The new grid steps up one layer at a time with M6 and M7 straps of 0.544 um,
puts an M6 pair every 1.28 um across each lane (2.56 um across the decode
partition), with the partition's centre row in the gap of one pair, M7 straps
beside every pin pair, an M8 pair straddling the lanes' centre row and M9
every 5.4 um. Before the run, the candidate grids were replayed on the routed
database of run top-route-4 with sign-off's resistances and power, which took
about a minute each:

.. list-table::
   :header-rows: 1

   * - Grid over the partitions
     - VDD
     - VSS
   * - old grid
     - 3.84%
     - 2.21%
   * - M6 every 2.46 um, M7 every 5.4 um, M9 every 5.4 um
     - 1.26%
     -
   * - M6 every 1.23 um, M7 every 2.7 um, power strap on the centre row
     - 0.91%
     - 1.33%
   * - the same with every layer above M6 ideal
     - 0.60%
     - 1.05%
   * - M6 every 1.28 um, centre row in a pair's gap, M9 every 10.8 um
     - 0.88%
     - 0.90%
   * - the same with M9 every 5.4 um (this run)
     - 0.82%
     - 0.82%

With the centre row on one net's strap the other net's current has to
travel 0.6 um along its pin first, so the pair's gap was put on that row.
The vias and M5 below M6 hold 0.6% of the drop whatever lies above. Before
routing, eight windows of the floorplan's GDS (lane centre and edges, the
channel between two lanes, the decode partition's centre and corners, the
top's rows) were run through the deck, and no rule outside those that stock
blocks break marked them.

The tree's hold repair with a 25 ps margin, tried first to cover the flat
hold miss of run top-route-4, stalled on a fill link endpoint and stopped at
the buffer limit (RSZ-0060). The margin stays 15 ps.

Results
-------

Detailed routing ended with no violations. The whole sign-off run passed 28
groups and failed one::

    PASS  ir           2 of 2 items passed, 392 s
    PASS  drc          3 of 3 items passed, 1648 s
        note: the deck ran on 185 of the die's 925 windows; --seed draws others
    FAIL  electrical   13 of 19 items passed, 40 s
        fail slew/func/SS: 1 pins over; worst u_lane3/scan_in[0] 0.2915 ns (at most 0.2)
    SIGNOFF FAIL dtl_top (not signed off): 28 passed; failed: electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-4
     - top-route-5
   * - static drop VDD, VSS
     - 3.84%, 2.21%
     - 0.82%, 0.82%
   * - drc markers outside the stock rules
     - 1,001 (M6.W.2)
     - 0
   * - setup, hold (SS)
     - +33.4 ps, +11.4 ps
     - +28.6 ps, +1.5 ps
   * - slew over the limit
     - 0
     - 1 pin (291 ps)
   * - flat setup (SS), hold (FF)
     - -13.1 ps, -1.8 ps
     - -17.8 ps, +6.7 ps
   * - core_clk mean, skew (flat, SS)
     - 452.4 ps, 72.6 ps
     - 454.9 ps, 80.6 ps

The slew miss is on the net from ``place2718`` (BUFx6f) to lane 3's
``scan_in[0]``, 223 um across the channel. Global routing had it on the upper
layers, where the repair on global routing saw no slew problem, and the
detailed router took 138 um of it on M2. The grid's M6 pairs over the lanes
leave the top no M6 there, which moved such long channel nets down. The next
run repeats every net longer than 120 um in that repair.

Flat timing (``make check-flat-timing``) now meets hold (+1.5 ps at SS, +6.7 ps
at FF) and misses setup by 17.8 ps on the same path as before, from
``axi_arready`` into the decode partition's ``u_read.axi_araddr``. The budget
counts from ``u_lane3/g_stepper[1].u_stepper.origin[20]``, whose late arrival
is 490.8 ps, and the capture clock of the decode register arrives early at
406 ps. The two clock paths share only the root buffer, so the 5% derates
cost about 40 ps that the decode partition's own sign-off, with a reference
register on its own tree, does not see. The next run gives the decode
partition's AXI4 inputs 40 ps more budget.
