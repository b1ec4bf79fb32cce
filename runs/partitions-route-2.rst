partitions-route-2
==================

Both partitions were taken again from the floorplan to the GDS after the
settings of the clock tree step changed, and the lane's core was resized from
the routed trial. Each routed partition then had a whole sign-off run.

Changes from partitions-route-1
-------------------------------

* The hold margin of the repair after the tree and at global routing went from
  10 to 15 ps (``HOLD_SLACK_MARGIN``), because detailed routing took about 6 ps
  of it and flat timing at the top reads hold inside a block a few ps worse.
* Clock nets whose buffer drove more than 24 registers are split between that
  buffer and copies on the same input net (17 nets of the lane drove 25 to 28).
* Output ports driven straight by logic get a port buffer (``scan_out[0]`` of
  the lane).
* The lane's core went from 78.732 x 142.29 um (11203 um2, 43.8% routed) to
  78.732 x 138.51 um (10905 um2), the core that the final report of the first
  routed trial gave for 46%. Only the height changed, so the 272 depth/stencil
  pins on the north edge keep their pitch.

The decode partition's first whole sign-off run failed one item::

    FAIL  structure  constant_output: 4 constant outputs not listed under
          [[allow]] what = "constant_output": axi_araddr[0], axi_araddr[1],
          axi_araddr[2], axi_araddr[3]

Every read starts on a 16-byte beat ("Perpignan-DTL interface", AXI4 read), so
these bits are zero by design. They are now listed under ``[[allow]]`` with
that reason. The lane's first whole run after the resize failed only the
record check, because ``runs/signoff.csv`` still held the old core and die
areas (11203 and 11685 um2 against 10905 and 11379). The lane's rows were
updated from that run's figures.

Results
-------

Figures from ``make lane-final-report decode-final-report`` (the flow's
report, one session for each corner, sign-off SDC and extracted wires) and
from the sign-off runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dtl_lane`` before
     - ``dtl_lane`` after
     - ``dtl_decode`` after
   * - setup WNS at SS (ps)
     - +16.7
     - +37.8
     - +27.0
   * - hold WNS at FF, func / shift (ps)
     - no violation
     - +6.2 / +6.2
     - +9.8 / +11.5
   * - clock insertion at SS, mean (ps)
     - not reported
     - 217.3
     - 198.8
   * - skew at SS (ps)
     - not reported
     - 37.5
     - 30.5
   * - port registers from the mean, worst corner (ps)
     - not reported
     - 20.9
     - 14.9
   * - clock pin slew at TT (ps)
     - not reported
     - 31.7
     - 23.8
   * - utilization (routed)
     - 43.8%
     - 46.0%
     - 52.3%
   * - SLVT share
     - 5.5%
     - 6.5%
     - 4.6%
   * - static drop, VDD / VSS
     - 0.48% (estimate)
     - 0.6% / 0.6%
     - 0.4% / 0.4%
   * - detailed router violations
     - 0
     - 0
     - 0
   * - sign-off
     - not run
     - SIGNOFF PASS
     - SIGNOFF PASS

Both sign-off runs give SIGNOFF PASS, with frozen, antenna, rebuilt, levels
and faults not applicable. Their notes say what they left out: the deck ran on
36 of each die's windows (135 for the lane, 108 for the decode partition), and
the markers in the 11 or 12 rules that stock blocks also break are not judged.
The SRAMs are black boxes with typical-only views, so the paths that touch them
and the power and drop figures are estimates. LVS traces the GDS's metal to the
cells' pins, since the kit has no LVS deck. 16 of 13,173 compare points of the
lane's RTL proof rest on random simulation.

The lane took 40 minutes from the floorplan to the GDS on four threads, and
each sign-off run about 30 minutes of wall time with four jobs.
