partitions-route-4
==================

Both partitions were built again to GDS with the port budgets and hold
margins that the physical plan now derives (Budgets, Hold margins), and both
passed a whole sign-off run::

    SIGNOFF PASS dtl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dtl_decode: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Cause and fix
-------------

Run top-route-5 showed two misses that the partitions' own sign-off could not
see. Flat timing missed setup by 17.8 ps on the decode partition's AXI4
inputs, and the top's hold at FF on the lanes' depth/stencil inputs was
+1.4 ps (-3.4 ps in run top-route-6). Both come from the clock paths. A
partition's sign-off derates only its own tree, while the top and flat timing
derate the whole path from the ``core_clk`` port, and flat timing takes its
reference register anywhere in the 40 ps window of the arrival target. The
fix puts that share into each partition's budgets:

* Straight-through pins get the specification's budget plus 20 ps of port
  strip and wire plus 40 ps of variation share: ``ds_*`` 380 ps (was 340),
  ``axi_*`` 540 ps (was 500), scan in the func mode 380 ps (was 340).
* Every partition pin is repaired for hold to 20 ps more than the general
  15 ps margin (``DTL_PORT_HOLD_MARGIN``, a ``-min`` of -20 ps read only by the
  flow). Sign-off still times the pins at 0.

The decode partition's hold repair then stopped on the resizer's buffer cap::

    [INFO RSZ-0032] Inserted 2834 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Its last endpoints stood at +12.8 ps against the 15 ps margin. The decode
partition's configuration now allows hold buffers up to 30% of its cells
(``DTL_HOLD_BUFFER_PERCENT``), and the repair ended with 2,897 buffers at
+14.7 ps. The lane stayed within the default cap (4,244 hold buffers after the
tree).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dtl_lane`` route-3
     - ``dtl_lane`` route-4
     - ``dtl_decode`` route-3
     - ``dtl_decode`` route-4
   * - setup slack at SS (ps)
     - +38.1
     - +19.5
     - +27.0
     - +13.1
   * - hold slack (ps)
     - +6.8
     - +5.5
     - +9.8
     - +3.6
   * - cell area (um2)
     - 3,839.1
     - 3,860.6
     - 2,183.0
     - 2,199.4
   * - utilization (flow report)
     - 46%
     - 46%
     - 52%
     - 52%
   * - wire length (um)
     - 149,590
     - 150,700
     - 96,651
     - 96,751
   * - power (mW)
     - 52.55
     - 52.45
     - 24.23
     - 24.23

The wider budgets cost the setup slack that they moved outside, 40 ps on the
depth/stencil and AXI4 paths, and each partition keeps a positive margin.
The worst hold of each level lies inside it and not at a pin, so the pin
margin shows in the top's and flat timing's figures (run top-route-7). The
pin margin added 21.6 um2 of cells to the lane and 16.4 um2 to the decode
partition, and utilization stayed in its band.

Not checked here: the views' hold arcs at the pins, which the top's sign-off
reads in run top-route-7.
