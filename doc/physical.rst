Perpignan-DTL physical plan
===========================

Perpignan-DTL is built as a top level that holds four copies of the lane
partition (``dtl_lane``) and one decode partition (``dtl_decode``). Each
partition is hardened once with OpenROAD-flow-scripts (ORFS) on the ASAP7
platform, through routing and GDS in this revision, and placed as a block in
the top.
The ports and behaviour that the plan serves are those of "Perpignan-DTL
specification" and "Perpignan-DTL interface".

Die plan
--------

The four lanes stand in a row along the north edge of the die, lane 0 in the
west, so that each lane's depth/stencil pins face the die edge where the
depth/stencil unit connects. The decode partition lies centred under the row,
with its AXI4 pins towards the die's south edge. A strip of rows 5.4 um high
runs along the north and the south edge, outside the partitions, and holds the
buffers of the depth/stencil and AXI4 ports. The top's own logic (command
queue, scoreboard, AXI4-Lite slave and the link register stages) fills the
space beside the decode partition and the channel between the lane row and the
decode partition, where the fill links run. Channels are at most 10 um wide.

.. list-table::
   :header-rows: 1

   * - Block
     - Die (um)
     - Core (um)
     - Position in the die
   * - ``dtl_lane``
     - 80.892 x 140.67
     - 78.732 x 138.51
     - four in a row under the north port strip, 2.16 um apart
   * - ``dtl_decode``
     - 116.262 x 86.40
     - 114.102 x 84.24
     - centred under the lane row, 8.64 um below it
   * - ``dtl_top``
     - 369.792 x 246.51
     - the whole die
     - 1.50:1, derived in the section on the top level

The lanes are squatter than 1:2 (1:1.74) so that the die comes out at
3:2 while the decode partition keeps the 84 um height of its SRAMs.

Partition sizes
~~~~~~~~~~~~~~~

The planned sizes are those measured at the first placement, with scan in and
before the clock tree and hold repair: 23,255 cells for a lane, 12,618 for the
decode partition and 2,241 for the top's own logic, 107,879 in all. The lane
met its estimate of 24,000. The decode partition and the top came out well
under their estimates of 18,000 and 10,000, because their function needs no
more, so the total stands below the 124,000 of the statement of work.
``LANE_PIXELS`` stays at 8: the value 4 would remove four interpolators from
each lane and move the total further from it.

A core is sized from the synthesized cell area of its partition. The scan swap
adds 0.073 um2 to each flop (SDFHx1 against DFFHQNx1). Repair and routing add
8 to 24% more between the scan netlist and the routed database, more when
timing is missed, taken here at 16%. Each SRAM input needs room for about five
hold buffers (BUFx2, 0.073 um2). The target utilization (cells, taps and SRAMs
over the core) is measured on the routed database.

.. list-table::
   :header-rows: 1

   * - Item
     - ``dtl_lane``
     - ``dtl_decode``
   * - synthesized logic (um2)
     - 2985 (23,024 cells)
     - 1570 (12,006 cells)
   * - scan swap (um2)
     - +298 (4081 flops)
     - +207 (2834 flops)
   * - repair and routing, +16% (um2)
     - 3808
     - 2061
   * - hold buffers (um2)
     - 210 (576 SRAM inputs)
     - 101 (276 SRAM inputs)
   * - taps (um2)
     - 50
     - 32
   * - SRAMs (um2)
     - 1124 (4 x fakeregfile_128x64)
     - 2809 (2 x fakeram_256x128)
   * - total at routing (um2)
     - 5192
     - 5002
   * - target utilization
     - 46%
     - 52%
   * - core area needed (um2)
     - 11287
     - 9619
   * - core chosen (um)
     - 78.732 x 138.51 = 10905 um2
     - 114.102 x 84.24 = 9612 um2

The first routed lane (run partitions-route-1) came out at 43.8% on the core
of 11,203 um2 that this table gave, so its core was made 14 rows shorter, to
the 10,905 um2 at which the final report puts it at 46%. The routed lane then
measured 46.0% (run partitions-route-2). The width stays, so the depth/stencil
pins keep their pitch on the north edge.

The core edges are whole sites (0.054 um) and rows (0.27 um), and a margin of
1.08 um on every side holds the pins and the power ring. The decode core is
exactly as tall as its SRAMs (312 rows), and its width follows from the area.
You must size the cores again when the synthesized area moves by more than a
few percent.

Lane floorplan
--------------

The four banks (``fakeregfile_128x64``, 8.36 x 33.6 um, pins on the west edge
on M4) stand in two columns of two, flush with the north-west and north-east
corners of the core, so they fill the northern half. The west column is
mirrored (MY) and the east column unturned (R0), so that every bank's pins face
the central channel. The placer then draws the bank arbiter with the write
crossbar and the read return mux into that channel, between the banks they
serve, and the fill path towards its pins in the southern half. In the placed
lane the named registers of the arbiter centred at (37.6, 111.9) um, those of
the depth/stencil port at (39.9, 128.3) um, and those of the fill buffer and
planes at y = 26 um.

.. list-table::
   :header-rows: 1

   * - Bank (by instance name)
     - Orientation
     - Lower-left corner (um)
   * - ``g_bank[0]``
     - MY
     - 1.08, 105.984
   * - ``g_bank[1]``
     - MY
     - 1.08, 72.384
   * - ``g_bank[2]``
     - R0
     - 71.452, 105.984
   * - ``g_bank[3]``
     - R0
     - 71.452, 72.384

SRAM origins are multiples of the M4 track pitch (0.048 um), so that each SRAM
pin lies on an M4 track. Rows are removed within 2 um of every SRAM, which
keeps cells out of a 2 um band around it.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Span
     - Layer
   * - ``ds_*`` (272)
     - north
     - between the bank columns
     - M5
   * - ``fill_*``, ``done_*``, ``rst``, ``lane_id``
     - south
     - whole edge
     - M5
   * - ``scan_enable``, ``scan_in``, ``scan_out``
     - south
     - whole edge
     - M5
   * - ``core_clk``
     - south
     - middle of the edge
     - M5

Pins are spread evenly over their span in name order, on M5 tracks and 2 um
clear of the corners. No horizontal routing layer is free over an SRAM (M2 to
M4 are blocked), so a pin above an SRAM column cannot be reached, and the
north pins are kept between the columns.

Decode floorplan
----------------

The two staging SRAMs (``fakeram_256x128``, 16.72 x 84 um, pins on the west
edge on M4) stand at the west and east ends of the partition, flush with the
north corners and spanning the height of the core. The west SRAM is mirrored
(MY) and the east one unturned (R0), so both face the logic between them.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Span
     - Layer
   * - ``axi_*`` (175)
     - south
     - between the SRAMs
     - M5
   * - ``cmd_*``, ``fill_*``, ``rst``
     - north
     - between the SRAMs
     - M5
   * - ``scan_enable``, ``scan_in``, ``scan_out``
     - north
     - between the SRAMs
     - M5
   * - ``core_clk``
     - north
     - middle of the span
     - M5

Power grid
----------

Both partitions use one grid, written in ``flow/scripts/pdn.tcl``. The M5
shapes are the supply pins, which the top joins from M6.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width, pitch (um)
   * - M1, M2
     - rails on every row edge
     - 0.018, 0.54 for each net
   * - M4, M5
     - ring around the core
     - 0.12, 0.072 apart
   * - M5
     - vertical straps to the ring
     - 0.12, 5.4 for each net
   * - SRAM M4 pins
     - joined by vias to the M5 straps above
     -

At a 5.4 um pitch every bank (8.36 um wide) is crossed by straps of both nets.
Horizontal M4 straps inside the core were tried and dropped, because pdngen
then finds no room for the via stacks from the M2 rails to M5 beside them and
stops (PDN-0179). M4 therefore carries only the ring and the SRAM pins. The SRAM grid has no halo of
its own, because a halo cuts the ring where an SRAM meets the core edge, and
the straps over the decode's full-height SRAMs then reach no rail.

The placement report estimates the static drop with vectorless activity at the
slow corner, each SRAM at the power that the limits give it, and the supply fed
at the M5 pins. The lane drops 0.48% and the decode partition 0.24%, against
the limit of 1.0% for each partition.

You must run ``global_connect`` after every step that adds cells, because ORFS
connects supplies only when the grid is built. The flow does it after global
placement (port buffers) and after repair (``POST_RESIZE_TCL``).

Timing constraints
------------------

Each level has one SDC per mode, in ``flow/constraints``. Both source
``dtl_partition.sdc``, which holds the parts that every level and mode share.
Times are in ps and loads in fF.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``core_clk``, func
     - 889 ps
   * - ``core_clk``, shift
     - 10000 ps
   * - uncertainty
     - 30 ps setup, 8 ps hold
   * - derates on cells and nets
     - 0.95 early, 1.05 late
   * - derates on the SRAMs (typical view only)
     - 0.90 early, 1.10 late
   * - driver of every input
     - BUFx2_ASAP7_75t_R
   * - load on every output
     - 4 fF
   * - max transition, max fanout
     - 200 ps (below the SRAMs' 227 ps), 24

Setup is timed at the slow corner (SS) and hold at both corners. In the func
mode, sign-off holds ``scan_enable`` low by case analysis, and the shift mode
holds it high. The flow reads the func SDC with ``scan_enable`` left free
(``SCAN_ENABLE_FREE`` in the level's config), so that it also times and repairs
hold on the shift paths.

Budgets
~~~~~~~

Port budgets count from the mean clock arrival at the partition's registers
(``at_mean_arrival`` from the sign-off kit), so the clock insertion of the top
and of the partition cancel. A budget is the time outside the partition pin,
given to ``set_input_delay -max`` and ``set_output_delay -max``. Every
``-min`` is 0 at sign-off.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input (ps)
     - Output (ps)
     - Mode
   * - ``ds_*`` (lane)
     - 380
     - 380
     - both
   * - ``axi_*`` (decode)
     - 540
     - 540
     - both
   * - ``fill_*``, ``done_*``, ``cmd_*``, ``rst``, ``lane_id``
     - 450
     - 600
     - both
   * - ``scan_enable``, ``scan_in``, ``scan_out``
     - 380
     - 380
     - func
   * - ``scan_in``, ``scan_out``
     - 2000
     - 2000
     - shift

A partition pin that the top wires straight to a top port (``ds_``, ``axi_``
and scan) gets the specification's budget of that port, plus the top's port
strip and wire, plus a share for on-chip variation.

.. list-table::
   :header-rows: 1

   * - Ports
     - Specification (ps)
     - Port strip and wire (ps)
     - Variation share (ps)
     - Partition budget (ps)
   * - ``ds_*``
     - 320
     - 20
     - 40
     - 380
   * - ``axi_*``
     - 480
     - 20
     - 40
     - 540
   * - ``scan_in``, ``scan_out`` (func)
     - 320
     - 20
     - 40
     - 380

The port strip holds one input or output buffer, and the wire from the die
edge to the pin is at most 10 um on the north and south edges, so 20 ps covers
both at SS. The variation share comes from the clock paths. A partition's own
sign-off derates only its own tree, but the top and flat timing derate the
whole path from the ``core_clk`` port, whose top part is about 205 ps to a
lane pin and 230 ps to the decode pin at SS. Five percent of that on the
launch and on the capture path is about 20 ps. The register that
``at_mean_arrival`` takes as the reference in flat timing may lie anywhere in
the 40 ps window around the common arrival target, which adds up to 20 ps. In
run top-route-5 the decode partition passed its own sign-off with 500 ps on
its AXI4 inputs, and flat timing missed those paths by 17.8 ps.

A partition link (fill, plane, done and command links, the reset and the lane
number) is registered in the partition at both ends and passes one register
stage in the top. So each hop is a register-to-register path of one cycle
between a partition and the top. The top owns the wire of the hop, which
crosses up to the width of the lane row with repeaters, and the fill and plane
links fan out to all four lanes, so the top takes the larger share. It has
450 ps after its launch edge for a partition input, and 600 ps before its
capture edge for a partition output. The partition keeps 409 ps for an input
(port buffer, wire and setup of the register that the input drives) and
259 ps for an output (clock to output and the port buffer). An output
register is pulled to its pin by the placer, while an input register stands
by the logic that it feeds, which is why the input keeps the larger share.
The same variation share applies to a hop, but its register ends leave far
more slack than 40 ps (flat setup slack of at least 338 ps on every link class
in run top-route-5), so the split is kept.

In the shift mode the tester gives ``scan_in`` and ``scan_out`` 2 ns of the
10 ns cycle. In the sign-off modes ``scan_enable`` is static, held by case
analysis, so its budget is never timed. The flow leaves the enable free, so
that hold is repaired on the shift paths, and declares the enable's own paths
false at setup, since it switches only between shift cycles. Its buffer tree
is held to the slew, capacitance and fanout limits. At 800 ps its paths, timed
for setup at the functional period, had taken most of the repair (run
grade-route-2). Their hold is repaired, since the enable changes at a clock
edge in the shift mode, and flat timing's shift mode times them at setup at
the 10 ns shift clock.

Hold margins
~~~~~~~~~~~~

The ``-min`` of 0 at a pin counts from the partition's mean arrival, and the
variation share above applies to hold as well: at FF the top's part of a lane's
clock path is about 200 ps, and flat timing and the top see up to 40 ps that
the partition's sign-off does not. The flow therefore repairs hold at every
partition pin to ``DTL_PORT_HOLD_MARGIN`` (20 ps) on top of the general
``HOLD_SLACK_MARGIN`` (15 ps), by a ``-min`` of -20 ps that only the flow
reads (``dtl_partition.sdc``). Sign-off still times the pins at 0. The top's
port strip covers the rest with its input buffers. Without the pin margin, run
top-route-6 missed hold at the top by 3.4 ps on 67 depth/stencil inputs whose
lane kept 6.8 ps at its own sign-off.

.. list-table::
   :header-rows: 1

   * - Level
     - Flow margin (ps)
     - Kept at sign-off
   * - ``dtl_lane``, ``dtl_decode``
     - 15, and 35 at the pins
     - +10.7 ps and +9.2 ps inside the partitions (run partitions-route-5);
       at the lanes' ``ds_`` inputs in flat timing, +18.8 ps at FF and
       +98.7 ps at SS (release 1.0, run power-1)
   * - ``dtl_top``
     - 15, and 15 on the cfg_clk paths in their own sessions
     - +9.5 ps or more at every corner in the top's own sign-off, +6.0 ps at
       FF in flat timing (release 1.0, run make-signoff-3)

The depth/stencil inputs show how the margins add up. The top drives each
``ds_req_*`` pin of a lane from its port strip through one buffer and no hold
buffer. Each lane pads every such input with six to eight hold buffers (seven
on most), about 200 ps at SS but about 70 ps at FF, where the hold check
binds. That is the register's hold time, its clock's lateness against the
mean, the derates, the 8 ps of uncertainty and the 35 ps that the flow adds.
Flat timing then reads +98.7 ps of hold on the interface at SS and +18.8 ps
at FF (run power-1), so the padding that looks stacked at SS is what the fast
corner needs, and the pin margin of 20 ps is all that stands above the
specification's budget and the top's own derates. The margin therefore
stays.

The guard revision's ECO adds its cells at the lane's depth/stencil port and
re-routes the nets that it touches, among them some ``ds_req_*`` inputs. A
re-routed net of a few um moves a pin's hold by a few ps at FF, which the
35 ps that the flow leaves at the pins covers. In run lane-guard-1 the ECO
routed 77 nets again, and the lane's hold (+5.5 ps) and flat hold with the
guard lane (+6.0 ps at FF) did not change.

Synthesis and Vt
----------------

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``CORNER``
     - WC
     - the platform's default corner is the fast one
   * - ``CORNERS``
     - slow fast, the SRAM Liberty in both
     - repair sees setup at SS and hold at FF
   * - ``ASAP7_USE_VT``
     - LVT RVT SLVT
     - LVT first gives the flops and clock buffers, and SLVT stays well under
       32% of cells
   * - ``ADDER_MAP_FILE``
     - empty
     - the stock adder map (FAx1, HAxp5) is slow
   * - ``SYNTH_ARGS``
     - ``-noabc``
     - ABC maps once, with the speed script
   * - ``SYNTH_HIERARCHICAL``
     - 0
     - flat, since each level is one partition
   * - ``DONT_USE_CELLS``
     - platform list plus ``DFFHQx4_ASAP7*``
     - DFFHQx4 has no scan twin

The platform overwrites ``DONT_USE_CELLS``, so ``flow/flow.mk`` passes the list
on make's command line. The clock gates (ICGx2) come from ``dtl_clock_gate``,
and the reset synchronizer's DFFHQNx1 stages from ``dtl_reset_sync``. The
platform's dont-use list only keeps synthesis from inferring such cells.

Scan
----

Scan is inserted by two short odb scripts, because ``scan_replace`` crashes on
this platform.

1. After the floorplan, ``flow/scripts/scan_swap.tcl`` replaces every
   DFFHQN flop by the SDFH flop of the same drive and Vt, with SE on
   ``scan_enable``. Instances that match ``DTL_SCAN_EXCLUDE``
   (``*u_*reset_sync*``) keep their cells and stay off the chains.
2. After global placement, ``flow/scripts/scan_stitch.tcl`` splits the scan
   flops at the median x into two chains of equal length, the west half on
   chain 0 and the east half on chain 1. Each chain is ordered as a serpentine
   over 10 um bands from the outer edge towards the centre, from
   ``scan_in[k]`` through SI and QN to ``scan_out[k]``, which is taken off the
   tie cell that the RTL drives it from.

SDFH has only QN, so the chains invert at every flop. A chain never ends on a
synchronizer stage, because no synchronizer flop is on a chain.

Clock tree
----------

Every register of the design should see ``core_clk`` about 450 ps after the
top's clock port, all within 40 ps. The top's tree brings the clock to each
partition's clock pin and pads it there, so each partition's own tree must
have an insertion delay that the top can plan with, bounded both ways. The
bounds of a partition's tree are these.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Corner
   * - insertion delay (``DTL_CLOCK_INSERTION``)
     - 180 to 260 ps
     - SS
   * - skew between registers
     - at most 80 ps
     - every corner
   * - port registers from the mean arrival
     - at most 30 ps
     - every corner
   * - slew at register clock pins
     - at most 60 ps
     - TT
   * - fanout of a clock buffer
     - at most 24, the constraints' limit
     - none

The insertion delay is the mean arrival at the register clock pins, midway
between early and late, from the edge at the partition's clock pin with the
constraints' BUFx2 driver in front of it. Sign-off's clocks check reports the
same figure (``clock_latency_ns``). The partition views that the top reads are
written without that driver, and their clock tree paths are about 40 ps
shorter, which is the time the BUFx2 takes to reach the root buffer.

The ceiling follows from the farthest pin. The top's clock port lies on the
west edge at y = 73 um, and lane 3's clock pin about 326 um away along the
routing. With one repeater every 60 um or so on M5, at about 30 ps a stage,
and the port's own driver, the top needs about 190 ps to get there, which
leaves 260 ps for the lane. The floor limits the top's padding. The nearest
pin (lane 0, 77 um from the port) is reached in under 100 ps, and the top
pads that branch to 450 ps less the lane's insertion. Below 180 ps the padded
branch would grow past 270 ps, and its 5% derates either way would take more
than a third of the 40 ps window. Sign-off holds the port registers to 44 ps
(5% of the period) on ASAP7. The plan keeps them within 30 ps, so that the
budgets, which count from the mean, stay close to what every port register
sees.

The tree is built by ORFS's ``cts`` step with one buffer type
(``CTS_BUF_LIST``), chosen to place the insertion delay inside the window.
Before the tree, ``flow/scripts/cts_pre.tcl`` sets the clock wires to M5's
resistance (``set_wire_rc -clock -layer M5``), where the trunks are routed,
because the platform's clock wire (51 ohm/um) makes the tree builder add
buffers that the routed tree does not need. The builder's estimate then lies
20 to 30 ps above the routed figure.

.. list-table::
   :header-rows: 1

   * - Buffer
     - ``dtl_lane`` (ps)
     - ``dtl_decode`` (ps)
   * - BUFx12 LVT
     - 295
     - 232
   * - BUFx16f LVT
     - 276
     - 219 (chosen)
   * - BUFx12 SLVT
     - 259
     -
   * - BUFx16f SLVT
     - 246 (chosen)
     - 193

The figures are the builder's estimates at SS after the tree, before repair.

SRAM clocks
~~~~~~~~~~~

Each SRAM clock pin sits behind a clock gate of its own
(``dtl_sram_clock_gate``; "Perpignan-DTL specification", SRAM clocks), whose
enable is the access enable that the SRAM pin samples at the same edge and
whose test enable is ``scan_enable``. A lane has eight such gates, two a
bank (``rclk``, ``wclk``), and the decode partition has two, one a staging
SRAM. Synthesis merges equal enable registers, so the read gates of the two
banks of a pair share one register, but each gate drives one pin.

The gate is ``ICGx8DC_ASAP7_75t_SL``, which drives the 25 fF SRAM clock pin
in 28 ps at SS with 25 ps of slew at TT. The ``ICGx2_ASAP7_75t_R`` of the
other clock gates took 109 ps and 121 ps of slew there, against sign-off's
60 ps for a clock pin at TT, and with it the lane's SRAMs were clocked 72 to
75 ps after the registers' mean at SS, so the hold repair ran out of buffers
(RSZ-0060).

The tree builder would put the SRAMs on a macro tree of their own, balanced
apart from the registers, so ``cts_pre.tcl`` takes the gates' clock pins off
the clock net first; each gate keeps its SRAM pin. After the tree,
``flow/scripts/cts_post.tcl`` gives each SRAM a buffer of the tree's type,
before any repair. The buffer's input is the net ``DTL_SRAM_CLOCK_LEVEL``
levels above the nearest leaf of the ungated tree, and it stands beside that
net's driver, so that the tree's net gains only one buffer input and the
buffer drives the wire to the gates. The level is 3 in the lane (the root
net of the register tree) and 2 in the decode partition. Without gates the
level was 2 in both, with the buffer beside the SRAM's pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Why
   * - SRAM pin arrival against the registers' mean
     - at most a few ps later, at every corner
     - every SRAM input has a hold time of 50 ps at every corner, and a
       late SRAM clock turns into hold buffers on the R2 outputs; an early
       one costs the write paths (440 ps budget) and the read paths
       (460 ps) only the difference
   * - gate enable setup at SS
     - met; the enable is a register (R2) in the lane and a register
       through two gates in the decode partition
     - the gate's clock pin leads the registers by the buffer stages
       skipped, which the 520 ps budget for a clock-gate enable covers
   * - gate enable hold
     - met at every corner
     - the enable is launched at the registers' arrival and captured at the
       gate's earlier clock pin
   * - slew at the SRAM clock pins
     - 60 ps at TT, as at any clock pin
     - sign-off's clocks check
   * - insertion delay and skew
     - unchanged (table above)
     - they are figures of the registers, and the SRAM clocks hang on the
       built tree

In shift mode ``scan_enable`` opens every gate, so the SRAMs see every edge
as without gates. OpenSTA passes no rising edge through a gate whose test
enable is held at 1 by case analysis, which is why the flow leaves
``scan_enable`` free (``SCAN_ENABLE_FREE``). Sign-off times the paths behind
the gates in its shift mode itself.

The SRAM inputs, the input ports and the scan links take most of the hold
buffers, and the lane's repair needs more than the resizer's default cap
(20% of the cells), so ``DTL_HOLD_BUFFER_PERCENT`` is 40 in the lane and 30
in the decode partition. The measured arrivals and hold buffer counts are in
the run records (runs power-1 and partitions-route-5).

Top clock structure
~~~~~~~~~~~~~~~~~~~

The stock tree builder cannot balance the top. It puts the partitions' clock
pins on a macro tree of their own, and it has no way to give a pin the arrival
that a partition needs (run top-cts-1). At the top, ``cts_pre.tcl`` therefore
takes the five partition clock pins off the clock net, the builder makes the
tree of the top's own registers (``BUFx16f`` SLVT), and
``flow/scripts/top_cts_post.tcl`` then builds the rest.

1. A root buffer by the ``core_clk`` port drives seven groups: the top's
   register tree, the divider's clock gate with the cfg_clk registers behind
   it, and each partition's clock pin.
2. Each group gets a line of ``BUFx16f`` LVT buffers every 40 um
   (``DTL_CLOCK_FEED``), built for every group before any delay stage, so
   that the root buffer's load is final when the stages are counted. A partition's line runs from the root to the channel
   between the lane row and the decode partition, then along the channel to a
   point under its pin.
3. Delay stages go ahead of each line's last buffer, so that the group's
   registers arrive at ``DTL_CLOCK_TARGET`` (450 ps) at SS and at
   ``DTL_CLOCK_TARGET_FAST`` (295 ps) at FF. A partition's registers are taken
   at its pin's arrival plus their mean arrival after the pin, which the
   partition's view session records for each corner
   (``build/flow/abstracts/*.insertion``).

The two targets matter because the groups' delays scale differently from SS to
FF. A top port wired straight to a lane pin has a hold budget of 0 from the
top's own registers, so a lane whose registers arrive 20 ps after the top's at
FF misses hold on its ``ds_`` inputs by about that much, and those nets take
no buffer. The delay stages are ``BUFx2`` in RVT and SLVT, whose FF to SS ratios
are about 0.5 and 0.7. One trial stage of each gives their steps at both
corners, and the counts of each solve both targets, repeated from the new end
until no stage is missing. Lane 3's line is the longest and has no delay
stage, so its arrival at FF (about 300 ps) sets the fast target. Where the two
targets need a negative count, the slow target decides alone. This happens for
the cfg_clk group, whose tree behind the clock gate is short, so its registers
arrive about 20 ps early at FF (estimate). With both corners loaded, OpenSTA
gives cfg_clk one latency up to the gate for both corners, so the hook builds
the group's arrivals from core_clk at the gate's clock pin, the gate's delay
(``report_edges``) and cfg_clk's spread after the gate.

Before the lines are built, the hook splits each clock net of the builder's
tree whose loads lie more than 40 um apart (``DTL_CLOCK_LEAF_REACH``). The
link stages stand thinly along the channel, and the builder gave them leaves
that reached registers 120 um away at 142 ps of clock slew. A split takes the
loads in order along x, starts a new cluster where a load lies more than the
reach from the cluster's first, and gives each cluster but the one nearest
the buffer a copy of it at the cluster's centre, on the same input net.

A second split takes each last-level leaf, one that drives only registers,
with more than ``CTS_CLUSTER_SIZE`` (12) of them over more than 15 um of half
perimeter (``DTL_CLOCK_LEAF_SPAN``), and cuts its loads into equal runs along
the longer side of their box. The builder left four such leaves of 16 to 24
registers; one of 24 over 51 um reached 45 ps of slew at its far register and
held the port registers' spread over sign-off's limit (run top-route-9). The
compact leaves of 13 to 16 gated link and cfg_clk registers lie within 12 um
and stay whole. Splitting by the reach alone at 30 um also cut the tree's
upper nets and broke its balance (run top-route-10).

Sign-off holds the core_clk registers on the top's port paths within 5% of
the period of their mean. Of these 151 registers, 120 are the command
queue's four entries, each behind its clock gate, and the builder brought the
ungated rest (scoreboard, queue control) about 50 ps after them (run
top-route-11). After the delay stages, the hook therefore finds each port
register's clock gate through the buffers above its clock pin and puts
``BUFx2`` SLVT stages ahead of each gate whose port registers arrive on
average more than half a stage before the ungated ones, as many as a trial
stage says at the slow corner.

The figures below are the hook's estimates from placement (run top-route-4).

.. list-table::
   :header-rows: 1

   * - Group
     - Line buffers
     - Delay stages (RVT, SLVT)
     - SS (ps)
     - FF (ps)
   * - top registers (``core_clk``)
     - 1
     - 0, 13
     - 447.7
     - 289.4
   * - cfg_clk registers
     - 2
     - 0, 20
     - 448.6
     - 272.7
   * - ``u_decode``
     - 6
     - 0, 6
     - 448.7
     - 286.5
   * - ``u_lane0``
     - 2
     - 0, 12
     - 454.5
     - 295.3
   * - ``u_lane1``
     - 4
     - 0, 8
     - 452.2
     - 296.9
   * - ``u_lane2``
     - 7
     - 2, 0
     - 459.9
     - 299.7
   * - ``u_lane3``
     - 9
     - 0, 0
     - 461.8
     - 309.5

Flat timing of the routed levels (run top-route-4) puts the mean arrival of
all 19,636 core_clk registers at 452.4 ps at SS, from 404.3 to 476.9 ps, and
the 45 cfg_clk registers at 450.8 ps.

With both corners loaded, OpenSTA gives cfg_clk the slow corner's latency up
to the divider at the fast corner too. The top's flow shows about 300 ps of
false hold misses into cfg_clk registers there and hides real ones out of
them. The hook therefore repairs setup, then hold with the paths to and from
the cfg_clk registers left out by exceptions that serve only that repair
(``DTL_HOLD_APART``). ``flow/scripts/top_hold.tcl`` then repairs hold in ORFS
sessions of their own, one with ``CORNERS=slow`` and one with
``CORNERS=fast``. These sessions time on placement estimates, which put one
path from ``scan_in[0]`` into a cfg_clk register 39 ps above sign-off's figure
at SS (run top-route-11), so the routed top is repaired once more, one corner
a session (below). The top skips the flow's repair at global routing
(``SKIP_INCREMENTAL_REPAIR``), and ``flow/scripts/top_grt_post.tcl`` repairs
slew (with a margin of 20%), setup and hold there in the same way.

Repair after the tree
~~~~~~~~~~~~~~~~~~~~~

``SKIP_CTS_REPAIR_TIMING`` is 1, and ``cts_post.tcl`` runs the repair itself,
after the SRAM clocks and these two fixes:

* A clock net whose buffer drives more loads than the constraints allow (24)
  is split between that buffer and copies of it on the same input net, so no
  level is added. The builder only limits its leaf clusters, and 17 nets of
  the lane drove 25 to 28 registers.
* An output port driven straight by a logic cell gets a port buffer of the
  flow's own input buffer cell. Scan stitching joins a chain's last flop to
  ``scan_out``, and that flop's output may also feed logic (``scan_out[0]``
  of the lane).

It then sets ``::clock_tree_built`` and reads the func SDC again, so that the
budgets count from the registers' mean arrival through a reference pin, and
repairs setup and then hold with a hold margin of 15 ps
(``HOLD_SLACK_MARGIN``), before detailed placement and ``global_connect``.
Global routing repairs once more with the same margin. Most hold buffers go
on the input ports, whose ``-min`` of 0 counts from the mean arrival (after
the derates, 40 to 50 ps must be added at FF), and on the scan links from QN
to SI. Detailed routing took about 6 ps of the margin, and flat timing at the
top reads hold inside a block a few ps worse, which is why the margin is
15 ps.

Running the flow
----------------

You run every target from the root of the checkout. ``flow/flow.mk`` calls ORFS
with ``WORK_HOME=build/flow/LEVEL``, so results, logs and reports of a level
are under ``build/flow/dtl_lane`` or ``build/flow/dtl_decode``. Each level uses
four threads, so you can run both at once.

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``lane-synth``, ``decode-synth``
     - synthesis
   * - ``lane-floorplan``, ``decode-floorplan``
     - floorplan, scan swap, SRAMs, taps and power grid
   * - ``lane-place``, ``decode-place``
     - global placement with stitching, repair, detailed placement
   * - ``lane-report``, ``decode-report``
     - cell counts, Vt shares, utilization, slack, worst paths, congestion and
       step times of the placed level
   * - ``lane-check``, ``decode-check``
     - ``scripts/check_floorplan.tcl`` on the placed level
   * - ``lane-cts``, ``decode-cts``
     - clock tree, SRAM clocks, clock fanout, port buffers and timing repair
   * - ``lane-route``, ``decode-route``
     - global routing with repair, detailed routing, fill cells
   * - ``lane-final``, ``decode-final``
     - final database, extraction, netlist and GDS
   * - ``lane-final-report``, ``decode-final-report``
     - slack, clock tree, cells, Vt shares, utilization, router markers and
       static drop of the final level, one session for each corner and mode;
       fails when a figure misses its bound
   * - ``place``
     - both levels through placement
   * - ``final``
     - both levels through the GDS
   * - ``ci-lane-place``
     - the CI gate (see Checks)
   * - ``test-check-floorplan``
     - the floorplan check on a bad database, which must fail
   * - ``lane-clean``, ``decode-clean``
     - removes the level's build folder

ORFS saves a database after every step and rebuilds a step when its inputs are
newer: the RTL, ``SDC_FILE`` and the hooks that it names as inputs (pins,
SRAM placement, power grid). ``flow/flow.mk`` adds the rest. It keeps the
settings of each stage from the level's ``config.mk`` under
``build/flow/LEVEL/stamps``, and when a stage's settings, the shared SDC or the
scan and clock tree scripts change, it removes that stage's first database, so
that the next run restarts there. An edit to ``SDC_FILE`` rereads the
constraints from the netlist on, and a new ``DTL_GRADE`` or
``ABC_CLOCK_PERIOD_IN_PS`` restarts synthesis. Note that any edit to the RTL of
a level restarts it at synthesis, and a run from synthesis to the GDS takes
about 45 minutes for each level.

The reports are written to ``build/flow/LEVEL/reports/asap7/LEVEL/base``:
``3_place_summary.rpt``, ``3_place_worst_paths.rpt`` and
``3_place_congestion.rpt``, which global routing writes only when it
overflows, and ``6_final_summary.rpt`` with the final figures. The final
report reads the sign-off SDC of each mode with ``scan_enable`` held, and the
extracted wires of ``6_final.spef``, in one session for each corner, as
sign-off does.

Checks
------

``make ci-lane-place`` takes the lane through global placement and fails on any
of these:

* a warning while the func or shift SDC is read, such as a pattern that
  matches nothing;
* an unconstrained endpoint, an input without delay or a loop
  (``check_setup``), in the func mode;
* an SRAM turned other than R0, R180, MX or MY, off the manufacturing grid, with
  its pins off the M4 tracks, outside the core, not fixed, or overlapping
  another SRAM;
* an open supply pin, or a supply net that ``check_power_grid`` finds broken.

In the shift mode the clock gates' test enable is held at 1, and OpenSTA then
passes no clock edge through them, so the gate gives no unconstrained endpoint
check in that mode. Sign-off times those registers.

The gate then runs ``scripts/check_floorplan.tcl`` and its failing case.
The floorplan check reads a placed database (``CHECK_ODB``) and the level's
``config.mk`` (``CHECK_CONFIG``), prints each check and exits non-zero on any
miss, or when a check cannot run.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - routing layers
     - ``MAX_ROUTING_LAYER`` is M5, and no pin or supply shape lies above M5
   * - utilization
     - within ``DTL_UTILIZATION_BAND`` (lane 36 to 47%, decode 42 to 53% when
       placed)
   * - SRAM orientation
     - R0, R180, MX or MY, with the pins towards the middle of the partition
   * - keep-out
     - no row within the row halo (2 um) of an SRAM, and once the cells are
       legal, no cell either
   * - pin sides
     - every port on the edge that ``DTL_PIN_PLAN`` gives its interface
   * - scan chains
     - SE of every scan flop on ``scan_enable``, and once stitched, two
       balanced chains from ``scan_in[k]`` to ``scan_out[k]`` that hold every
       scan flop, none of them ending on a synchronizer stage

``tests/cases/check_floorplan_bad`` copies the placed lane, turns one SRAM to
R90 and moves ``ds_req_valid`` to the south edge. The case passes only when
the check fails and names both faults. You can run it alone with
``make test-check-floorplan``, which places the lane first if needed.

From a clean build folder the gate took 5 min 27 s on four threads, with the
machine shared with other runs.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - synthesis
     - 58 s
   * - floorplan, scan swap, SRAMs, taps, power grid
     - 75 s
   * - pin steps and global placement with stitching
     - 134 s
   * - placement gate, func and shift modes
     - 21 s and 17 s
   * - floorplan check, and its failing case
     - 2 s and 3 s

Placement results
-----------------

These come from ``make lane-report`` and ``make decode-report`` on the RTL of
this revision, after detailed placement with scan flops, clock gates, derates
and uncertainty in and the clock still ideal. Setup is at the slow corner, and
the hold figure at the fast corner is before any hold repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dtl_lane``
     - ``dtl_decode``
   * - cells after synthesis
     - 23,024
     - 12,006
   * - SLVT share after synthesis
     - 10.6%
     - 10.3%
   * - cells after placement (without taps)
     - 23,255
     - 12,618
   * - of which scan flops, buffers
     - 4081, 2027
     - 2834, 1479
   * - taps
     - 1720
     - 1095
   * - Vt shares after placement (LVT, RVT, SLVT)
     - 26.9%, 67.5%, 5.5%
     - 34.5%, 60.0%, 5.4%
   * - standard cell area, with taps
     - 3388 um2
     - 1918 um2
   * - utilization
     - 40.3%
     - 49.2%
   * - setup WNS, TNS
     - +70.8 ps, 0
     - +48.0 ps, 0
   * - worst register-to-register slack
     - +71.4 ps
     - +185.7 ps
   * - hold WNS, ideal clock
     - -12.8 ps
     - -0.2 ps
   * - static drop, VDD and VSS
     - 0.47%, 0.48%
     - 0.23%, 0.24%
   * - global route usage M2, M3, M4, M5
     - 26%, 35%, 10%, 6%
     - 27%, 27%, 20%, 1%
   * - global route overflow
     - 0
     - 0

The lane's worst setup paths are its reset-gated outputs ``done_valid`` and
``fill_plane_credit`` (+70.8 and +72.2 ps), and the paths from the planes'
``read_set_q`` register into the steppers' ``dzdx_q``, ``row_offset`` and
``span_q`` registers (+71.4 to +73.2 ps). The decode
partition's worst paths start at ``axi_arready``, which passes four levels of
logic before the read tracker's pointer and the ``axi_araddr`` registers
(+48.0 to +52.3 ps). Its worst register-to-register paths run from the fill
distributor's ``plane_slot`` register to ``fill_plane_data`` (+185.7 ps).

.. list-table::
   :header-rows: 1

   * - Step (seconds, four threads)
     - ``dtl_lane``
     - ``dtl_decode``
   * - synthesis (canonicalize, Yosys, database)
     - 69
     - 37
   * - floorplan and scan swap
     - 46
     - 34
   * - SRAM placement, taps, power grid
     - 48
     - 50
   * - pin steps (skipped, the pins are fixed)
     - 27
     - 30
   * - global placement with stitching
     - 121
     - 54
   * - repair and detailed placement
     - 121
     - 88
   * - placement report with global route
     - 109
     - 77

The two levels ran side by side on a machine shared with other runs, so the
times vary by about a fifth from run to run.

Spare cells
-----------

The guard revision ships in the next stepping, and a stepping is cheapest
when it changes the metal masks only. Every level therefore carries spare
cells in its base layers, and the guard revision is a metal-only ECO that
takes spares into use on the routed base lane. Both revisions then share every
base layer, fill included.

Cluster contents
~~~~~~~~~~~~~~~~

Spares stand in clusters of 24 cells and 4 tie cells. Every cluster holds the
same mix, so that a point near one cluster has every kind at hand:

.. list-table::
   :header-rows: 1

   * - Master
     - In a cluster
     - Guard ECO of release 1.1
   * - ``INVx2_ASAP7_75t_L``
     - 3
     - 5
   * - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 2 each
     - 1, 2
   * - ``AND2x2_ASAP7_75t_L``, ``OR2x2_ASAP7_75t_L``
     - 2 each
     - 3, 3
   * - ``AOI21x1_ASAP7_75t_L``, ``OAI21x1_ASAP7_75t_L``
     - 1 each
     - 2, 0
   * - ``AND3x1_ASAP7_75t_L``, ``OR3x1_ASAP7_75t_L``
     - 1 each
     - 1, 1
   * - ``AND4x1_ASAP7_75t_L``
     - 1
     - 2
   * - ``XOR2x1_ASAP7_75t_L``, ``BUFx2_ASAP7_75t_L``
     - 1 each
     - 0
   * - ``AO22x1_ASAP7_75t_L``, ``NAND3x1_ASAP7_75t_L``, ``XNOR2x1_ASAP7_75t_L``
     - 1 each
     - 0
   * - ``TIEHIx1_ASAP7_75t_L``, output open
     - 1
     - 0
   * - ``SDFHx1_ASAP7_75t_L``
     - 2
     - 2
   * - ``TIELOx1_ASAP7_75t_L``
     - 4
     - none (ties of the spares)

The gates are the kinds that synthesis gave the guard's 22 cells (run
make-signoff-5) together with the common complements (OAI21, XOR2, a buffer)
that a small control fix maps to, and since release 2.0 an AO22, a NAND3, an
XNOR2 and a tie-high cell, whose output a patch takes where it needs a
constant 1 (the ties hold every spare input low). Drives are the smallest outside the
don't-use list. Every spare is LVT, so that a fix on a path with a few tens of
ps of margin can still meet 889 ps at SS without a Vt change, which would
change the implant masks. No spare is SLVT, so the SLVT share does not move.
The spare flop is the scan flop of the functional registers.

Counts
~~~~~~

The lane needs the guard's cells at least twice over, and every level keeps a
margin for a fix not yet known. The lane's 15 clusters give 45 inverters, 30
each of the two-input gates and scan flops, and 15 of every other kind, which
is at least three times the guard's need of each kind (10 inverters, 6 AND2,
6 OR2, 4 scan flops and fewer of the rest, taken twice over). The decode
partition gets 12 clusters of the same kind, and the top one cluster for each
cell of its grid that holds the top's own logic.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Clusters
     - Spare cells
     - Area (um2)
     - Share of cells
     - Farthest point from a cluster (um)
   * - ``dtl_lane``
     - 3 x 5
     - 15
     - 360
     - 38.1
     - 1.43%
     - 17.7
   * - ``dtl_decode``
     - 4 x 3
     - 12
     - 288
     - 30.4
     - 2.05%
     - 19.1
   * - ``dtl_top``, own logic
     - 6 x 4
     - 7
     - 168
     - 17.8
     - 3.16%
     - 41.0

The figures come from ``3_spares.rpt`` of each level's global placement in
run make-signoff-7. The share counts the spares against every standard cell
at that stage, taps and tie cells included. At the top only 7 of the 24 grid
cells hold enough of the top's own logic, which is spread thinly over the
channels and strips, so a point with top logic can lie 41.0 um from the
nearest cluster. The count follows the top's placement: in run
make-signoff-6, on other partition views, 9 grid cells qualified (216 cells,
22.8 um2, 4.06%, 49.6 um).

Placement
~~~~~~~~~

``flow/scripts/spares.tcl`` runs after global placement, in the same hook as
the scan stitching and ahead of it (``flow/scripts/global_place_post.tcl``).
It lays a grid of ``DTL_SPARE_GRID`` columns and rows over the core, less
``DTL_SPARE_EDGE`` at every edge, and moves each grid cell's middle to the
nearest free point on a 1 um raster. A point is free when it lies outside
every macro grown by ``DTL_SPARE_HALO`` (the 2 um row halo and 1 um more),
and, at the top, when at least 20 of the top's cells stand within about
``DTL_SPARE_LOGIC_RADIUS`` (10 um), because the top's own logic fills only its
channels and strips. A middle that lands within half a pitch of a cluster
already taken is dropped. The edge keep-out is 2 um in the partitions, where
the pins come in, and 6.5 um at the top, the 5.4 um port strip and a micron
more. Each cluster's cells are laid side by side in rows of about 6 um at
their point, and detailed placement legalizes them with the rest. The script
finds rows, macros and the clock and scan nets by query and reports the
spares by master, their area, their share of the cells and the distance from
the farthest free point to its nearest cluster.

Connections
~~~~~~~~~~~

Every gate input is tied low through a tie cell of at most 12 loads, and every
gate output is left open. Gates, tie cells and tie nets are ``dont_touch``,
so that no repair removes, sizes or buffers them. The spare flops are left
free, since a ``dont_touch`` flop stops the clock tree builder.

A spare flop is complete in the base revision, so that taking it into use
moves neither the tree nor a chain:

* CLK is on ``core_clk`` before the tree is built, so the tree builder makes
  every spare flop a sink of an ungated leaf like any functional register.
* SE is on ``scan_enable``, and the stitching puts the spare flops on the
  chains in their serpentine order. A chain therefore shifts through them.
* D is tied low. In functional mode the flop captures 0 at every edge, and
  its QN reaches only the SI of the next flop on its chain, which SE
  deselects.

The design has no asynchronous reset flop, since every register is reset
synchronously through its D logic from the reset synchronizer. A spare flop
therefore takes a reset as one more gate of its D cone, as the guard's two
loss flops do.

Sign-off's equivalence compares the base revision with its synthesis in
functional mode, with ``scan_enable`` held low. A spare flop there is a
register whose output reaches only scan inputs that the held enable
deselects, and a spare gate drives nothing. In four-state simulation a spare
flop is X until its first clock edge and 0 after it, and the X reaches only a
deselected SI. The scan shift test shifts through the spare flops like any
other link of a chain.

Cost
~~~~

In the lane the spares take 38.1 um2, 0.35% of the core, and add 30 sinks to
the tree of 4,081 registers. Their leakage is that of 360 LVT cells, and their
dynamic power is the clock pin power of the 30 flops, since every input is
tied. Sign-off's power figures of release 1.2 against release 1.1 give the
cost as measured (run record of release 1.2).

Metal-only guard ECO
~~~~~~~~~~~~~~~~~~~~

``eco/guard_eco.tcl`` works on the routed base lane as before. It synthesizes
the patched RTL with the base lane's settings, finds the changed register
inputs by simulating both netlists, and copies the changed cones into the
routed database as patch cells that are never placed. A new register is
made the SDFH twin of its synthesized flop, as the scan swap does. The script
counts the patch's cells by function (the master's name without drive and
Vt) against the free spares and stops on any shortage before it edits. It
then maps every patch cell onto a free spare of its function, the nearest one
to the cell's target, the new registers first.
A spare flop keeps its clock leaf, scan enable and chain links, and the script
checks that its clock reaches it through buffers alone from the same root as
the nearest functional flop of the new register's clock. The spare's inputs
leave their tie net and its outputs join the patch's nets. Dead cells stay in
place, no cell is moved or resized, the fill stays, and there is no timing
repair, since sizing and buffering change the base layers. The wires of every
changed net are removed, the global route ends incrementally, and the
detailed router routes them again. A fix whose cones need other kinds must
then be written in the spare kinds by hand. A new flop of a fix must stay on
ungated core_clk with its enable in its D logic, since every spare flop hangs
on an ungated leaf, and the top has no spare flop on cfg_clk.
``scripts/eco_layers.py`` then compares the wiring of every net in the base
and guard DEF and writes the nets and the metal and via layers that changed
(``6_eco_layers.txt``).

Sign-off's ``[frozen]`` section of ``dtl_lane_guard`` keeps ``base_layers``,
``placement``, ``pins``, ``outline`` and ``clock_tree`` against the routed
base lane, and the ``eco_cells`` goal counts the cells added or moved, which
must now be 0. ``6_eco_cells.txt`` lists the spares taken by master and the
nets routed again.

Top level
---------

The top level, ``dtl_top``, holds its own logic (command queue, scoreboard,
AXI4-Lite slave, clock divider, reset synchronizers and the link register
stages) and the five partitions as hard macros. ``flow/top.mk`` takes it
through detailed placement with ORFS, with the partitions' synthesis settings,
corners, Vt mix and scan scripts. The partitions enter as views written from
their placed databases, so every figure in this section rests on placed, not
routed, partitions and is an estimate.

Floorplan
~~~~~~~~~

The lanes stand in a row with their north edges on the north port strip, lane
0 in the west, and the decode partition is centred under the row with its
south edge on the south port strip. All five are unturned (R0). The top's
``config.mk`` reads the partition sizes from their LEF views and derives the
die from them, so the die follows the partitions when they are resized.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - Value (um)
   * - lane, decode partition
     - from the views
     - 80.892 x 140.67, 116.262 x 86.40
   * - gap between lanes (``DTL_LANE_CHANNEL``)
     - no wider than the row halos of the two lanes
     - 2.16
   * - channel under the lanes (``DTL_DECODE_CHANNEL``)
     - two row halos and 16 rows for the link stages
     - 8.64
   * - port strips (``DTL_PORT_STRIP``)
     - 20 rows, of which the row halo leaves 12 for port and hold buffers
     - 5.4
   * - die height
     - lane, channel, decode partition and both port strips
     - 246.51
   * - die width
     - 1.5 times the height, rounded up to 0.432 um
     - 369.792
   * - lane row
     - four lanes and three gaps, centred
     - 330.048

The width step of 0.432 um is the least common multiple of the site width
(0.054 um) and the M5 track pitch (0.048 um). The height is a whole number of
rows (913), because every size in it is. The die is wider than the lane row,
since the decode partition's SRAMs fix its height at 86.4 um and a 3:2 die
then needs 370 um.

``place_macro`` moves each origin onto the M5 track grid, so that the
partition pins meet the top's tracks. The gaps between lanes therefore come
out at 2.148 to 2.196 um. The floorplan script stops with an error when the
partitions no longer fit the planned channels, or when a lane or the decode
partition leaves its port strip.

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower left (um)
     - Upper right (um)
   * - ``u_lane0``
     - 19.872, 100.440
     - 100.764, 241.110
   * - ``u_lane1``
     - 102.960, 100.440
     - 183.852, 241.110
   * - ``u_lane2``
     - 186.000, 100.440
     - 266.892, 241.110
   * - ``u_lane3``
     - 269.040, 100.440
     - 349.932, 241.110
   * - ``u_decode``
     - 126.768, 5.400
     - 243.030, 91.800

The core is the whole die, and the rows are then cut back to where the top's
cells belong. Rows beside and between the lanes are removed, and the rows
beside the decode partition end at its east edge. What remains is the
south-west corner, which takes the top's own logic beside its ports, the
channel under the lanes, which takes the link stages, and the two port
strips. The row on the
die's south edge is removed as well, because pdngen drops the vias on a rail
that sticks out of the die (PDN-0195). Rows end 2.16 um from a partition
(``MACRO_ROWS_HALO_X`` and ``_Y``), so the gaps between lanes carry wires only.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Place
     - Layer
   * - ``ds_*`` (1088)
     - north
     - above the lane pin of the same bit
     - M7
   * - ``axi_*`` (175)
     - south
     - below the decode partition's pin of the same name
     - M7
   * - ``scan_in``, ``scan_out`` of the partitions' chains (20)
     - north (lanes), south (decode)
     - above or below the partition's scan pin
     - M7
   * - ``cfg_*``, ``ts_*``, ``core_clk``, resets, ``cfg_phase``,
       ``scan_enable`` and the top's own chains (147)
     - west
     - from 2 um up to the top of the decode partition, by interface
     - M4

A depth/stencil or AXI4 port leads to a partition pin at the same die edge.
Its pin is put on the nearest M7 track to that partition pin, above the
partitions' layers (M1 to M5), and its port buffer, with any hold buffers,
sits in the port strip between them. Sign-off wants a buffer at every port
that switches, and a partition pin is not one. The hold buffers are needed
because a port's hold budget counts from the top's own registers, while the
partition's registers can arrive a few ps later at FF. A scan port wired
straight to one partition's scan pin is placed the same way. From the west
edge, the scan input of lane 3 crossed the die through five buffers and
missed flat setup in the func mode by 9 ps (run top-route-11). On the west edge the pins are spread evenly in
groups, from south to north: AXI4-Lite write, AXI4-Lite read, tile scheduler,
clock, resets and phase, scan.

Power grid
~~~~~~~~~~

``flow/scripts/top_pdn.tcl`` builds the grid. The core grid covers the die and
steps from the top's rows up to M9 one layer at a time. Over each partition a
macro grid of M6 and M7 straps joins the partition's M5 supply pins to the
core grid's M8. The M9 straps are the supply pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width, spacing, pitch (um)
   * - M1, M2
     - rails on the top's rows
     - 0.018, -, 0.54
   * - M5
     - straps over the top's rows
     - 0.12, 0.072, 5.4
   * - M6, M7
     - straps over the top's rows
     - 0.544, 0.096, 10.8
   * - M6
     - over each lane, a ground and a power strap every 1.28 um (decode:
       every 2.56 um), the partition's centre row in the gap of one pair
     - 0.544, 0.096, 1.28 (2.56)
   * - M7
     - over each partition, a ground and a power strap beside each pair of
       supply pins, and one more pair between them
     - 0.544, 0.096, 2.7
   * - M8
     - over the whole die, a pair straddling the lanes' centre row
     - 1.6, 1.04, 5.4
   * - M9
     - over the whole die, supply pins
     - 1.6, 1.1, 5.4

Each connection joins neighbouring layers only. A stack from M5 straight to
M8 leaves M6 pads as tall as the M8 strap, and M6 may be at most 0.64 um wide
across its direction (rule M6.W.2, 1,001 markers in run top-route-4). M6 and M7
straps are 0.544 um wide, the widest that their width tables allow, and are
snapped to their tracks, so that the 0.096 um gap of a pair is exact. The cut
pitches are 0.06 by 0.07 um for V5 (two columns in a 0.12 um pin), 0.078 um
for V6 and V7 and 0.114 um for V8, which keep the deck's cut spacing.

The drop analysis of sign-off feeds a hardened block's current into the middle
of each of its supply pins, so each lane's whole current (75 mA on each net)
enters the top's grid within a few um of the lane's centre row. The M6 pair
around that row and the M8 pair above it carry it, and the M5 pin between the
centre and the nearest V5 array is the largest single resistance (0.6% of the
supply with every layer above M6 ideal). The uniform M6 straps still tap each
pin every 1.28 um along its length, as the lane's own grid needs. Over the
decode partition, which draws 24 mW, every other M6 pair is left free for the
top's signals.

Sign-off adds the specification's 3 mW for each 128x64 bank to the 6.2 mW
that the bank's Liberty view already gives it, so a lane draws 52.5 mW in the
analysis, of which 36.7 mW are its banks. The drop figures are therefore
estimates, and pessimistic against the specification's 3 mW a bank.

With this grid replayed on the routed top of run top-route-4, with sign-off's
resistances and the partitions' power from their own sign-off runs, the drop
came out at 0.82% on both nets, against 3.84% (VDD) with the old grid. The
routed figure is in run top-route-5.

The macro grid's halo (1.08 um) is half the row halo, so that the top's M5
straps still reach the outermost rails next to a partition. The platform gives
M8 and M9 no resistance, which stops the flow's drop analysis (PSM-0021), so
``flow/scripts/top_setrc.tcl`` adds 8.4e-3 and 8.9e-3 kohm/um to the
platform's values. ORFS reads it as ``LAYER_PARASITICS_FILE`` in every step.

The placement report estimates the static drop at the slow corner, with each
partition drawing the power of its own view at default activity. It runs PSM
as it is, and once more with M5 ideal to separate the top's grid from the
partition pins. Sign-off's figure is the one held to the 1.0% limit.

Top nets
~~~~~~~~

Most top nets are short, because the ports sit in strips beside the
partitions that they feed. The long ones are the fill, plane and command links
along the channel, the scan chains and the scan enable, which run from the
west edge to all five partitions, and ``cfg_`` and ``ts_`` nets into the top's
own logic. Global routing plans them on the upper layers, but the detailed
router may take a channel net on M2, whose wire has 46 ohm and 0.185 fF a um.
Such a wire of length L has a slew of about 0.9 rcL^2 from its far end, plus
2.2 times the driver's resistance by its load. With a ``BUFx2`` driver (about
2 kohm at SS), 100 um comes to about 160 ps, which is the 200 ps limit less the
flow's 20% ``SLEW_MARGIN``. So the repair on global routing
(``top_grt_post.tcl``) buffers every net longer than 100 um
(``DTL_MAX_WIRE_LENGTH``) as well as every net over the slew limit. In run
top-route-5, one scan net of 223 um, 138 um of it on M2, reached 291 ps.

The repair does not buffer clock nets, so the clock hook keeps its own nets
short. Its leaf split puts copies of a leaf buffer on the leaf's input net,
and a copy that lies more than twice ``DTL_CLOCK_LEAF_REACH`` from that net's
driver gets a repeater halfway. Without it, one input net ran 140 um along the
channel to the link stages and reached 216 ps of slew at a copy's input (run
top-route-7). Routing the clock nets on M6 and M7 alone kept that net under
the limit, but every leaf then climbed a via stack to each sink and broke
sign-off's clock slew limit of 60 ps at TT. On M4 to M7 the routes came out
as on every layer.

Timing constraints
~~~~~~~~~~~~~~~~~~

``dtl_top.func.sdc`` and ``dtl_top.shift.sdc`` create the clocks and the
mode's case analysis, then source ``dtl_top.common.sdc``, and then add the
scan budgets. Uncertainty, derates, the input driver, the output load and the
limits on transition and fanout are those of the partitions.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - func
     - shift
   * - ``core_clk``
     - port
     - 889 ps
     - 10000 ps
   * - ``cfg_clk``
     - GCLK of ``u_clock_divider.u_cfg_clock_gate.u_icg``
     - edges 1, 2 and 5 of ``core_clk`` (1778 ps, high for 444.5 ps)
     - ``-divide_by 1``

The divider's gate passes every second high phase of ``core_clk``, which the
edge list describes exactly. The clock gate's output has timing arcs from CLK
only, so OpenSTA traces the latency of ``cfg_clk`` through the ``core_clk``
tree and never through the enable register, and no ``-combinational`` clock
is needed as its master. A second clock on that pin would also time the
configuration registers at the ``core_clk`` period. Note that with both corners
in one session, a generated clock takes the slow corner's latency up to its
gate at the fast corner too, so judge hold between ``core_clk`` and
``cfg_clk`` with one corner loaded, as sign-off does. In the shift mode
OpenSTA passes no rising edge through a gate whose SE is held at 1, so an
OpenROAD session leaves the registers behind the clock gates untimed there,
and sign-off times them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input, output (ps)
     - Mode
   * - ``ds_*``
     - ``core_clk``
     - 320, 320
     - both
   * - ``ts_*``
     - ``core_clk``
     - 400, 400
     - both
   * - ``axi_*``
     - ``core_clk``
     - 480, 480
     - both
   * - ``cfg_phase``
     - ``core_clk``
     - -, 400
     - both
   * - ``cfg_*`` but the reset and the phase
     - ``cfg_clk``
     - 800, 800
     - both
   * - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 320, 320
     - func
   * - ``scan_enable``
     - ``core_clk``
     - 100, -
     - func
   * - ``scan_in``, ``scan_out``, ``scan_enable``
     - ``core_clk``
     - 2000, 2000
     - shift

Every budget counts from ``at_mean_arrival`` of its clock, and every ``-min``
is 0. The functional budgets are the locked ones, and they are kept in the
shift mode so that every port stays constrained. The scan budgets are the
top's own. The scan enable crosses the die from the west edge to all five
partitions, which expect it 380 ps after the clock edge at their pins, so it
keeps only 100 ps outside the die. In both sign-off modes it is held by case
analysis, so its budget counts only in the flow.

.. list-table::
   :header-rows: 1

   * - Exception
     - Reason
   * - ``set_case_analysis 0`` on ``scan_enable`` (func), 1 (shift)
     - the sign-off mode. The flow leaves it free (``SCAN_ENABLE_FREE``), so
       that it repairs hold on the shift paths too
   * - ``set_false_path -setup -from [get_ports scan_enable]``, in the flow
       only (``SCAN_ENABLE_FREE``), at every level
     - the enable switches only between shift cycles of 10 ns, and its paths
       timed at the functional period took most of the lane's setup repair at
       800 ps; flat timing's shift mode times them at setup, and their hold
       stays timed and repaired
   * - ``set_case_analysis 0`` on ``axi_araddr[3:0]``
     - the read address is 16-byte aligned, and the decode partition ties
       these bits, which would otherwise be unconstrained endpoints
   * - ``set_max_delay -ignore_clock_latency`` of one period from both resets
       to the first synchronizer stages
     - the resets are asynchronous, and only their wire needs a bound
   * - ``set_false_path -hold`` from both resets
     - the first stage samples a level at any time

The ``top-sdc`` target reads both sign-off modes on the synthesized
netlist, as sign-off does, and fails on any warning while they are read and
on anything that ``check_setup`` reports. In the shift mode it leaves out the
unconstrained-endpoint check, for the gates held open as above.

Partition views
~~~~~~~~~~~~~~~

``flow/scripts/top_abstract.tcl`` writes the views of each partition from its
routed database (``6_final.odb``) into ``build/flow/abstracts``, in one
OpenROAD session for each corner (slow, typ and fast). With several corners
loaded, ``write_timing_model`` would give the fast view the slow
clock-to-output. Each session reads the partition's own SDC with its
``set_driving_cell`` commands taken out, because the model would otherwise
count the clock port's driver into every arc. It reads the database's SPEF
when there is one and otherwise estimates the wires from the placement, sets
the source latency to 0, writes the Liberty view and the
power at default activity, and the slow session also writes the LEF view
(``write_abstract_lef -bloat_occupied_layers``). The partitions time only the
slow and fast corners, so ``flow/top.mk`` names the typical libraries for the
typical view, which sign-off uses for power.

``write_timing_model`` gives each output one clock-to-output arc, from the
latest path that reaches it, and the top times hold with the same arc. Where
an output's earliest path is much shorter, hold at the top then reads too
well: in run make-signoff-7 the decode partition's ``fill_plane_valid`` read
192 ps in the fast view, while its own register reaches the pin in 126 ps,
and flat timing found a hold miss of -9.9 ps at FF that the top's repair and
sign-off had passed (finding D3). The fast and typical sessions therefore
measure, at every output, the earliest and the latest arrival with the same
constraints but without derates, and shift the output's delay table by the
difference. ``write_timing_model`` writes nominal arcs, which the top derates
like its own cells, so a shift measured with the derates on counted them
twice. Both
paths end in the port's one driver, so the shift holds along the table's
load axis. The shifts go to ``build/flow/abstracts/PARTITION_CORNER.early``,
largest first; an output with a clocked arc and no measured pair stops the
session. The slow view keeps the latest arrival, since it decides setup, so
the top's hold at SS on partition outputs is judged by flat timing at SS.
Setup at TT and FF on those outputs reads too well in turn; it binds at SS,
where the view is the latest.

Before the clock tree the arcs are written with ideal clocks, but
``write_timing_model`` still gives the insertion delay of the unbuffered clock
nets (up to 700 ps) as ``max_clock_tree_path``. OpenSTA takes that delay off
every clock-to-output arc when the top's clocks are ideal, which made a lane's
outputs arrive 262 ps before the clock edge. The script therefore sets the
clock tree paths of a view from a database before ``4_cts`` to zero. From the
clock tree on, it times the partition with propagated clocks and keeps the
clock tree paths.
The clock pin of a placed partition still loads the top with its whole
unbuffered clock net (920 fF for a lane).

Running the flow
~~~~~~~~~~~~~~~~

You run the targets from the root of the checkout, as ``make TARGET`` when the
root ``Makefile`` includes ``flow/top.mk``, or as ``make -f flow/top.mk
TARGET``. Results, logs and reports are under
``build/flow/dtl_top``, and the views under ``build/flow/abstracts``. Each
stage runs afresh when you call its target, because ORFS tracks neither the
top's settings nor its hook scripts. A whole run from synthesis to the report
takes about five minutes, and under seven with the views.

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``abstracts``
     - views of both partitions, when their placed databases are newer
   * - ``top-synth``
     - views, then synthesis with the partitions as black boxes
   * - ``top-floorplan``
     - synthesis, then floorplan, scan swap, partitions, pins, taps and grid
   * - ``top-place``
     - floorplan, then placement with stitching, repair of slew and
       capacitance, detailed placement and the report
   * - ``top-report``
     - the report on the placed top
   * - ``top-repair``
     - ORFS's timing repair after placement, and the report on its result
   * - ``top-sdc``
     - both sign-off modes' constraints on the synthesized netlist
   * - ``top-cts``
     - the tree of the top's registers, the clock structure of the hook, setup
       and hold repair, and hold repair of the cfg_clk paths at the slow and
       then the fast corner
   * - ``top-route``
     - global routing with slew, setup and hold repair, detailed routing, fill,
       then ``top-route-repair``
   * - ``top-route-repair``
     - the repair on the routed top (see below), which writes ``5_route.odb``
       again from ``5_3_fillcell.odb``
   * - ``top-final``
     - final database, extraction, netlist, and the GDS with the partitions'
       layouts merged in
   * - ``top-abstracts``
     - the routed top's LEF and Liberty for each corner, one session a corner
   * - ``handoff``
     - GDS, LEF, Liberty for each corner, netlist, SPEF and both modes'
       constraints of every level and both revisions, under
       ``build/handoff/REVISION/LEVEL``

``make signoff`` in the root runs the whole chain from a clean checkout: both
partitions to GDS, their views, the top to GDS, the hand-off views, a whole
sign-off run of each level, and the project's own checks with their failing
cases, on the routed databases. It takes some hours and runs outside
CI.

``LANE_WORK``, ``DECODE_WORK``, ``LANE_STAGE`` and ``DECODE_STAGE`` name
other partition databases, for example an earlier stage while a partition is
still being built. The summary of a report is
``reports/asap7/dtl_top/base/3_place_top_summary.rpt``, beside the worst
paths with the scan enable free and held low, the drop per instance and the
congestion report.

Repair on the routed top
~~~~~~~~~~~~~~~~~~~~~~~~

Global routing plans each wire, and the detailed router may still take a
long net on a lower layer, so a slew or a few ps of hold can miss only after
detailed routing. ``flow/scripts/top_route_repair.tcl`` runs as a stage of
its own on the filled, routed database. It extracts the wires with OpenRCX
and the platform's rules, as sign-off does, and reads them at both corners.
If hold, slew and capacitance pass and setup keeps the flow's 40 ps margin
(``SETUP_SLACK_MARGIN``, for the share that flat timing adds on the port
paths), it keeps the database as it is. Otherwise it removes the fill, starts
an incremental global route, and repairs slew, capacitance and long nets
(``DTL_MAX_WIRE_LENGTH``), then setup to that margin and hold with 2 ps to
spare. Only the new and
resized cells are legalized, since every other cell is locked for detailed
placement. The global route then ends, which gives the changed nets new
guides. The stage drops every signal wire and routes again from the guides,
because the router re-routes every net that has a guide and does not take
the wires of a database loaded in a new session as clean (run
top-route-repair-1). It then fills, joins the supplies, writes
``5_route.odb`` and prints the figures before and after. The paths to and
from cfg_clk's registers are left out of its figures and repairs, since with
both corners loaded cfg_clk takes the wrong latency.

Three more sessions of the same script then load the typical, the slow and
the fast corner alone, extract the previous session's database, read the
committed constraints after the extracted wires as sign-off does, and repair
hold on every path, cfg_clk's among them, to 5 ps (``DTL_ROUTED_HOLD_MARGIN``)
in the same way, or keep the database when nothing misses. The sessions once
read the constraints before the wires, and they read hold on port paths up
to 10.3 ps above sign-off's figure: ``scan_in[0]`` into a cfg_clk register
at +3.8 ps at TT in run make-signoff-4 where sign-off read -0.6 ps, +12.4 and
+6.6 ps at SS and FF in run make-signoff-5 against +3.4 and +0.1 ps, and
``axi_arready`` into the decode partition at +11.3 ps at FF in run
make-signoff-6 against +1.0 ps. The margin had been raised to 10 ps to cover
that. Run top-route-17 showed the cause: a port budget takes as its
reference the register nearest the mean clock arrival, and read before the
wires the fast session chose one that arrived 17.7 ps after sign-off's, and
read that path 17.7 ps too high. Read after the wires, it read +0.3 ps where
sign-off read +0.27 ps. The margin now covers only the
change in the wires that a repair routes again. A session of one corner
cannot see setup at the others, so the margin stays small: at 15 ps the fast
session padded an axi input with a 107 ps delay cell and flat setup fell to
-93.1 ps (run top-route-16). Every session repairs with the flow's cells
only (its dont-use list). The stage keeps its own extraction rather than
sign-off's parasitics, because sign-off runs only once the flow has ended.
The typical session was added when the scan path above missed at TT in run
make-signoff-4, which no session timed then. It comes first, since a session that repairs routes every signal net
again (about fifteen minutes on this top), and the slow and fast sessions
then judge the final wires.

Placement results
~~~~~~~~~~~~~~~~~

These come from the ``top-place`` and ``top-repair`` targets on the RTL and
the placed partitions of this revision, with the clock still ideal.
Setup is at the slow corner and hold at the fast corner, before any hold
repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - placed
     - after timing repair
   * - cells after synthesis (partitions aside)
     - 1531
     - 1531
   * - top cells (without taps)
     - 2247
     - 2241
   * - of which scan flops, buffers
     - 519, 767
     - 519, 761
   * - taps and endcaps
     - 1534
     - 1534
   * - standard cell area, with taps
     - 397 um2
     - 396 um2
   * - utilization (cells, taps and partitions over the core)
     - 66.4%
     - 66.4%
   * - utilization of the top's rows
     - 3.2%
     - 3.2%
   * - setup WNS, TNS
     - -161.3 ps, -1219.2 ps
     - +0.3 ps, 0
   * - hold WNS, ideal clock
     - -1.0 ps
     - -1.0 ps
   * - static drop, VDD and VSS
     - 0.33%, 0.48%
     - 0.33%, 0.48%
   * - global route usage M2 to M7
     - 5.1%, 1.3%, 4.0%, 0.4%, 0.6%, 0.0%
     -
   * - global route overflow
     - 0
     -

The figures are the same with ``scan_enable`` free, as the flow times it, and
held low, as the func mode holds it. The top's own logic lands by its ports
(the queue, scoreboard and AXI4-Lite slave centred within 17 um of the west
edge, between 33 and 70 um up), and the link stages in the channel (centred at
176, 89 um).

After placement the worst paths run from ``ts_cmd_valid``, which arrives
400 ps into the cycle, through the queue's accept logic into the scoreboard's
``outstanding`` counters (-161.3 ps). Most of their buffers were left by
timing-driven global placement on nets that are now a few um long, and the
``top-repair`` target (ORFS's repair after placement) removes them. It also
mends the lanes' ``scan_out`` outputs, which cross the die to the west edge
(-62.2 ps). The worst paths are then those two (+0.3 ps and +1.0 ps).

.. list-table::
   :header-rows: 1

   * - Paths (func, slow corner)
     - Worst slack
     - Worst path
   * - top register to top register
     - +241.3 ps
     - ``u_reset.core_reset`` to ``u_scoreboard.outstanding``
   * - top register to partition
     - +387.2 ps
     - ``u_reset.partition_reset`` to ``u_lane3/rst``
   * - partition to top register
     - +423.8 ps
     - ``u_lane3/done_valid`` to ``u_link.done_valid``
   * - partition to port
     - -62.2 ps
     - ``u_lane3/scan_out[1]`` to ``scan_out[11]``
   * - depth/stencil inputs, outputs
     - +479.8 ps, +140.7 ps
     - ``ds_req_quad[12]``, ``ds_rsp_valid[0]``
   * - AXI4 inputs, outputs
     - +84.8 ps, +92.9 ps
     - ``axi_arready``, ``axi_arvalid``
   * - ``cfg_clk``
     - +452.1 ps
     - ``scan_in[0]`` to ``u_cfg_slave.write_address[0]``

The AXI4 and depth/stencil margins are those of the partition views, because
the top adds only a via stack to them (``axi_arready`` needs 291 ps at the
decode pin, and ``ds_rsp_valid`` leaves the lane 379 ps after the edge). The
hold miss (-1.0 ps) is on ``ds_req_wdata`` into the lanes, where the top has no
cell to add, so the lanes' own hold repair at their input pins must cover it.

.. list-table::
   :header-rows: 1

   * - Step (seconds, four threads)
     - Time
   * - partition views (six sessions)
     - 97
   * - synthesis (canonicalize, Yosys, database)
     - 21
   * - floorplan, partitions, pins, taps and power grid
     - 59
   * - global placement with stitching
     - 122
   * - repair and detailed placement
     - 42
   * - report with drop analysis and global route
     - 70
   * - timing repair
     - 17

Known limits
~~~~~~~~~~~~

The port register spread and the flat setup miss on the ``ts_cmd`` inputs of
run top-route-13 were fixed in the clock hook (runs top-route-14 and -15).
These limits remain:

* The repair stage stops in the resizer (RSZ-0074) when it repairs setup on
  the routed top, so it repairs setup only where sign-off misses it (run
  top-route-10).
* A repair session of one corner repairs hold without seeing setup at the
  other corners.
* The top times a partition's outputs through its Liberty view, which holds
  one delay for each pin pair. The fast and typical views carry each
  output's earliest arrival and the slow view its latest (Partition views),
  so hold at SS and setup at TT and FF on partition outputs read too well
  at the top, and only flat timing at SS judges that hold.
* A fix whose cones need a kind outside the spare mix must be written in
  the spare kinds by hand.
* Sign-off's drc runs the deck on a sample of 185 of the top's 925 windows.

Speed grades
------------

Every level is built once and closed at the 1,250 MHz grade's 800 ps, so
that the layout serves both grades, and each is signed off under both
grades' limits ("Perpignan-DTL specification", Speed grades). Each level's
``config.mk`` sets ``DTL_GRADE = 1250``, which the functional SDC turns into
the period and the partition link budgets, and gives ABC the period itself
(``ABC_CLOCK_PERIOD_IN_PS = 800``), since ORFS cannot read it from an SDC that
computes it. Sign-off's ``_1250`` configurations set the same variable in
their functional mode (``vars``). Only the functional mode changes; the shift
mode runs at 10 ns in both grades.

Budgets at 800 ps
~~~~~~~~~~~~~~~~~

A partition pin that the top wires straight to a top port keeps its budget in
picoseconds, since the specification's port delays do not change. A
partition link keeps the top's share of the period, so the top's part of a
hop shrinks with the clock and the partition's part is as tight as at 889 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - 889 ps grade (ps)
     - 800 ps grade (ps)
     - Partition keeps at 800 ps (ps)
   * - ``ds_*`` (lane)
     - 380 / 380
     - 380 / 380
     - 390 / 390
   * - ``axi_*`` (decode)
     - 540 / 540
     - 540 / 540
     - 230 / 230
   * - links (``fill_*``, ``done_*``, ``cmd_*``, ``rst``, ``lane_id``)
     - 450 / 600
     - 405 / 540
     - 365 / 230
   * - ``scan_*`` (func)
     - 380 / 380
     - 380 / 380
     - 390 / 390

The pairs are input / output budgets, and the partition keeps the period less
the budget and the 30 ps of setup uncertainty. The 800 ps budgets are tighter
for the partition than the 889 ps ones on every pin, so a partition closed at
800 ps also meets its 889 ps budgets. The top's part of a link falls by 45 ps
for an input and 60 ps for an output. Flat timing of release 1.2 at 800 ps
left the fill links 195 ps, the lane reports 242 ps and the command link
257 ps (run grade-timing-1), so the split stands.

What 800 ps changes
~~~~~~~~~~~~~~~~~~~

Release 1.2's layout timed at 800 ps missed only on paths that start or end
at a port with a fixed budget, or at a clock gate's enable (run
grade-timing-1). No register-to-register path, SRAM pin, link or ``cfg_clk``
path missed. Each class below has its cause and the fix at that cause.

.. list-table::
   :header-rows: 1

   * - Class (worst at 800 ps)
     - Cause
     - Fix
     - Cost
   * - ``ts_cmd_valid`` to the scoreboard counts and queue (top -46.3 ps,
       flat -71.8 ps)
     - nine cells after a 400 ps budget: the accept was decoded, added to
       each slot's count and compared before the count's register
     - RTL: the scoreboard counts each accept a cycle late from a register
       and adds it back where it reads the count, and a queue entry's write
       enable is ``ts_cmd_valid`` gated by an entry select formed from
       registers. Selecting between counts formed ahead of the accept (the
       first try) was mapped back into nine cells by synthesis, which cannot
       know that the input arrives last (-51.0 ps on the top after its clock
       tree, run grade-top-1)
     - four registers and a few gates at the top, no change at the port
   * - ``axi_arready`` to the 38 address and length registers and the
       issue pointer (decode -56.3 ps; -14.1 ps after closure at 800 ps,
       run grade-route-1)
     - the handshake enabled the next address and the pointer's increment,
       so the input passed an OR, an enable tree of fanout 38 and the
       pointer's carry logic before its registers
     - RTL: ``axi_arvalid`` falls for a cycle after each handshake, and the
       next address is loaded in that cycle from registers, so
       ``axi_arready`` reaches only the valid's register
     - one gate; an address at most every second cycle, which the reads'
       run-ahead hides
   * - ``axi_arvalid``, ``axi_rready`` outputs (decode -19.1 ps)
     - a register ANDed with the synchronized reset, then the port buffer,
       at a fixed 540 ps budget
     - closure at 800 ps
     - sizing
   * - the lane's interpolator clock gate enables (-16.4 ps, guard -51.9 ps)
     - clock gates near the root of the lane's tree, 130 ps before the
       registers, with an enable through three fanout buffers at 155 ps of
       slew
     - closure at 800 ps, which sizes the enable for the gate's earlier edge
     - sizing
   * - the guard's ``ds_req_valid`` to ``ready_q`` (guard -46.1 ps)
     - the ECO took the input from a copy behind seven hold buffers
       (about 170 ps at SS)
     - the ECO takes the nearest copy that keeps 20 ps of setup and 10 ps
       of hold through the new pin, adds no slew violation and leaves the
       design's worst setup no lower
     - none

No register slice was added at any port, since every class above closes
inside the cycle that the protocol gives it. One port's timing changes within
its protocol: ``axi_arvalid`` is low for at least a cycle after each address
handshake. Every ready rises and falls in the same cycle as in release 1.2,
the queue keeps four entries, and the depth read still returns in four
cycles.

Clock tree and views
~~~~~~~~~~~~~~~~~~~~

Two faults of release 1.2 at the top were fixed at their cause for this
grade, since each cost setup at 800 ps.

* The top's spare flops no longer hang on the clock net when the tree is
  built, where they spread the free register tree over the core and cost
  flat setup 20.2 ps (runs top-route-16 and make-signoff-8). The tree is
  built without them, and each group of spare flops then gets a buffer of its
  own (``DTL_SPARE_CLOCK_BUFFER``) beside the leaf buffer of its nearest
  register, driven from that leaf buffer's input. Hung on functional leaves
  instead, they had loaded those leaves with up to 75.6 um of wire and broken
  flat hold (run top-route-16). The two spare flops nearest the register
  block go on ``cfg_clk``. The buffers are ``BUFx4f_ASAP7_75t_SL``, added
  after the delay stages have brought every group to its target, so that the
  groups' arrivals are solved without them, and before the repair after the
  tree. One buffer pin on a leaf's input net moves that leaf's arrival by
  well under a picosecond.
* The fast and typical partition views are shifted to each output's earliest
  arrival (Partition views). The shift was measured with the derates on, so
  it counted the 10% between the early and the late derate, which the top
  then applied once more: on the decode partition's ``fill_data[5]`` at FF
  the shift was -24.9 ps, and -9.6 ps without derates. Those fill buses
  carried 596 of the top's 1,061 hold buffers (run make-signoff-8), and flat
  timing read their hold at +39.6 ps at FF. The shifts are now measured
  without derates.

Hold and power
~~~~~~~~~~~~~~

Setup repair at 800 ps upsizes and swaps to faster Vt, which shortens the
early paths as well. Every repair step of the flow repairs hold after setup,
at the fast corner, to the same margins as before (15 ps, and 20 ps more at
the partition pins), and sign-off and flat timing judge hold at FF on the
final layout. Hold does not depend on the period, so one hold result serves
both grades.

The power goals of the 1,125 MHz grade (41.0, 21.5 and 188.0 mW on the
workload at 889 ps) hold on the layout closed at 800 ps, and the 1,250 MHz
goals keep the same energy a cycle (45.5, 23.8 and 208.8 mW). Release 1.2
used 38.89, 20.73 and 178.54 mW, so the closure at 800 ps has about 2.1,
0.8 and 9.5 mW at 889 ps for faster cells and leakage. The decode partition
has the least; its SLVT share was 3.1%.

Metal-only ECO at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~

The guard's new logic sits in spare cells, whose places are fixed before the
ECO, so its paths are only as fast as the distance from the spares to the
logic that they join. The ready path from ``ds_req_valid`` passes the guard's
gates in the clusters by the depth/stencil port (clusters 12 and 13 of the
lane's 15) and ends at ``u_ds_port.ready_q``, and the lost-cycle counters
are spare flops of the same clusters. Spares are LVT cells of drive 1 or 2.
The spare mix now also holds AO22, NAND3, XNOR2 and a tie-high cell, so that
a patch that maps to those functions, or needs a constant 1, stays
metal-only.
