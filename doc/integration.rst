Perpignan-DTL integration guide
===============================

Perpignan-DTL (``dtl_top``) is the depth tile loader of one shader core, a
hard block of 369.792 x 246.51 um in ASAP7. You connect it to the tile
scheduler, the depth/stencil unit, an AXI4 read fabric and an AXI4-Lite
configuration master. It holds four copies of the lane partition
(``dtl_lane``) and one decode partition (``dtl_decode``), and you receive the
views of all three levels. Its behaviour is given in "Perpignan-DTL
specification", and every port and register in "Perpignan-DTL interface".

Clocks
------

The block has one clock input, ``core_clk``, with a period of 889 ps in the
functional mode, or 800 ps for parts of the 1,250 MHz speed grade. Both
grades are the same silicon and the same views, and the ports behave alike,
cycle for cycle. The grades differ only in the period and in the constraints
that you time the block with (see Hand-off views). The port budgets stay the
same in picoseconds in both grades, so at 800 ps your side keeps 89 ps less
of each cycle on every path to and from the block. Its own tree takes the clock from the port to every
register, with a mean insertion delay of about 455 ps at the slow corner
against a limit of 600 ps ("Perpignan-DTL specification", Clocks). Port
budgets count from that mean arrival, so you clock the registers that face
the block at about the same time. Any difference between the two arrivals is
taken from the budgets.

The AXI4-Lite slave runs on ``cfg_clk``, which the block makes from
``core_clk`` with a clock gate. It rises at every second rising edge of
``core_clk``, so its period is 1778 ps (1600 ps in the faster grade). ``cfg_clk`` does not leave the block.
Instead, the output ``cfg_phase`` is high in the ``core_clk`` cycle that ends
with a ``cfg_clk`` edge. You run the AXI4-Lite master on ``core_clk`` and let
it sample and drive the ``cfg_`` ports only at the end of a cycle in which
``cfg_phase`` is high. The two clocks are related and timed together, and no
path between them has a synchronizer.

While the core reset is applied, the gate passes every edge and ``cfg_phase``
stays high. After the reset ends, the phase starts afresh, so your master must
realign to ``cfg_phase`` before its first access.

In the scan shift mode ``scan_enable`` is high, holds the gate open so that
``cfg_clk`` follows ``core_clk`` edge for edge, and the shift clock has a
period of 10 ns. The block has twelve chains on ``scan_in[11:0]`` and
``scan_out[11:0]`` ("Perpignan-DTL specification", Modes and scan). In the
functional mode ``scan_enable`` must be low.

Resets
------

Both resets are active low and asynchronous at the ports. Inside, each passes
a two-stage synchronizer on ``core_clk`` and one more register, so it takes
effect at a clock edge. Their wires are bounded to one ``core_clk`` period,
and they have no hold check.

.. list-table::
   :header-rows: 1

   * - Reset
     - Applied alone, it resets
     - Tiles in flight
   * - ``core_rst_n``
     - everything, the configuration registers and the AXI4-Lite slave
       included
     - lost, every slot becomes empty and the tile memory is undefined
   * - ``cfg_rst_n``
     - CTRL and the AXI4-Lite slave
     - loading continues, and STATUS, ERROR and TILES keep their values

Reset the block in this order:

1. Start ``core_clk``, and keep it running while either reset is low.
2. Assert ``core_rst_n`` for at least four ``core_clk`` cycles. Reset your
   AXI4 read fabric with it, because outstanding reads cannot be cancelled,
   your depth/stencil unit, because reads accepted from the cycle in which
   the reset is sampled get no response, and your AXI4-Lite master, because
   a transfer in progress is lost.
   You need not assert ``cfg_rst_n`` as well, since the core reset covers the
   configuration.
3. Release ``core_rst_n``. Release is not given to the cycle, so wait for
   each ready output to rise before you offer a transfer, and realign the
   AXI4-Lite master to ``cfg_phase``.

Assert ``cfg_rst_n`` alone to return the configuration to its reset values
without disturbing loads in progress. The AXI4-Lite master must be reset
whenever either reset is asserted, because a transfer in progress on ``cfg_``
is lost. The cycles in which each output falls
quiet are listed in "Perpignan-DTL specification", Resets.

Ports and pins
--------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Place
   * - ``ds_*`` (1088)
     - north
     - M7
     - above the lane pin of the same bit
   * - ``axi_*`` (175)
     - south
     - M7
     - below the decode partition's pin of the same name
   * - ``cfg_*``, ``ts_*``, ``core_clk``, resets, ``cfg_phase``, ``scan_*``
       (167)
     - west
     - M4
     - from 2 um up to the top of the decode partition, by interface

On the west edge the interfaces follow each other from south to north:
AXI4-Lite write, AXI4-Lite read, tile scheduler, clock, resets and phase,
scan ("Perpignan-DTL physical plan", Pins). The block routes its signals on
M1 to M7 and its supplies on M8 and M9, and its LEF view obstructs every one
of those layers over the whole outline, so you route nothing across it.

In the 1,250 MHz release (2.0), ``axi_arvalid`` is low for at least one
cycle after every address handshake, so the block issues a read address at
most every second cycle. This keeps ``axi_arready`` to one register inside
the block at 800 ps. The reads run ahead of the data, so the read port's rate
is unchanged, and a fabric that takes one address a cycle sees only the
gaps. Every other port behaves as in release 1.2.

A port budget is the time that the block leaves outside its pin, counted from
the mean clock arrival at its registers. For an input it is the latest
arrival after the clock edge, and for an output the time that your logic and
its setup may take after the pin. Every hold budget is 0: your inputs must
hold until that clock edge, and the block's outputs change no earlier than it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
     - Mode
   * - ``ds_*``
     - ``core_clk``
     - 320
     - 320
     - both
   * - ``ts_*``
     - ``core_clk``
     - 400
     - 400
     - both
   * - ``axi_*``
     - ``core_clk``
     - 480
     - 480
     - both
   * - ``cfg_phase``
     - ``core_clk``
     - -
     - 400
     - both
   * - ``cfg_*`` but the reset and the phase
     - ``cfg_clk``
     - 800
     - 800
     - both
   * - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 320
     - 320
     - func
   * - ``scan_enable``
     - ``core_clk``
     - 100
     - -
     - func
   * - ``scan_in``, ``scan_out``, ``scan_enable``
     - ``core_clk``
     - 2000
     - 2000
     - shift

The block was signed off with every input driven by a
``BUFx2_ASAP7_75t_R`` and a load of 4 fF on every output, with a maximum
transition of 200 ps and a maximum fanout of 24. Drive its inputs at least as
strongly and load its outputs no more, or time the ports again with your own
drivers and loads. The read address is 16-byte aligned, and
``axi_araddr[3:0]`` are tied low.

The partitions' own budgets, for a hierarchical sign-off of your own, are
derived in "Perpignan-DTL physical plan", Budgets.

Power
-----

The supply pins ``VDD`` and ``VSS`` are vertical M9 straps across the whole
height of the block, 1.6 um wide at a pitch of 5.4 um for each net. Connect
your grid to every strap. Below them the block's own grid steps down through
M8, M7 and M6 to the partitions' M5 supply pins ("Perpignan-DTL physical
plan", Power grid under Top level, which also gives the current that each
partition draws).

The specification allows a static drop of 2% of the supply between the M9
pins and any cell. The top's grid has half of it, from the M9 pins to the
partition pins and the top's own cells, and each partition's grid has the
other half. Your grid's drop up to the M9 straps comes on top of this.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - Static drop at sign-off
   * - ``dtl_top``
     - 1%
     - 0.61% on VDD and on VSS
   * - ``dtl_lane``
     - 1%
     - 0.42%
   * - ``dtl_decode``
     - 1%
     - 0.35%

The drops are those of run make-signoff-8 (release 1.2), at the power that
sign-off measures on the workload of the top-level bench at TT, in which each
SRAM counts with its Liberty power on the workload plus the specification's
fixed share (3 mW for each 128x64 bank, 6 mW for each 256x128 SRAM).
On that workload the block draws 178.54 mW: 38.89 mW in each lane,
20.73 mW in the decode partition and 2.27 mW in the top's own cells. Each
SRAM's clock pins are gated by its access enables, so an idle bank draws
only its leakage and the specification's fixed share. The guard revision
draws 178.55 mW.

Guard revision
--------------

The block ships in two revisions, which differ only in the lane. In the base
revision ``ds_req_ready`` is high in every cycle out of reset. In the guard
revision a lane drops ``ds_req_ready`` for one cycle after its loader has lost
four bank cycles in a row to depth/stencil writes, so that the loader is never
starved for longer. Ready is high again in the next cycle, and low at most
once in any five consecutive cycles. The exact rule is given in
"Perpignan-DTL specification", Guard revision, and what the port shows in
"Perpignan-DTL interface", Guard revision.

A depth/stencil unit that takes ``ready`` as always high works with the base
revision and loses requests with the guard revision. Your unit must keep a
request that is not accepted and offer it again. The latency of a read counts
from its acceptance, as before.

Everything else is the same in both revisions: outline, pins, budgets,
clocks, resets and supply pins. The guard revision uses the routed top of the
base revision with the guard lane's views and layout in all four places, and
its hand-off is written only once the guard lane's outline and pins are found
equal to the base lane's.

Hand-off views
--------------

``make handoff`` writes one folder for each revision (``base``, ``guard``),
each with a folder for each level and a ``manifest.txt`` that lists every file
with its size and SHA-256. The guard revision's decode partition is the base
one, and its folder also holds the ECO's scripts and patches (``eco/``).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout; the top's holds the partitions' layouts
   * - ``LEVEL.lef``
     - outline, pins and obstructions
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing model and power, one corner each
   * - ``LEVEL.v``
     - netlist of the routed level, without taps and fill; the top's
       instantiates the partitions
   * - ``LEVEL.spef``
     - extracted wires of the routed level
   * - ``LEVEL_func.sdc``, ``LEVEL_func_1250.sdc``, ``LEVEL_shift.sdc``
     - constraints of the sign-off modes: functional at 889 ps, functional
       at 800 ps for the 1,250 MHz grade, and scan shift
   * - ``constraints/``
     - the source constraints, for reference

.. list-table::
   :header-rows: 1

   * - Corner
     - Process, supply, temperature
     - Used for
   * - slow
     - SS, 0.63 V, 100 C
     - setup
   * - typ
     - TT, 0.70 V, 25 C
     - power
   * - fast
     - FF, 0.77 V, 0 C
     - hold

The constraints are written from the routed database with the clocks
propagated, and every value in them is resolved (times in ps, loads in fF).
Each budget counts from the clock pin of one register
(``-reference_pin``) whose arrival lies nearest the mean at every corner, so
read the constraints with the netlist and SPEF of the same level. Each file
was read back in a session without the source constraints, and gave the same
constraints and the same timing. The source constraints need a helper of the
sign-off kit and cannot be read outside it.

The kit has one set of extraction rules, so each level has one SPEF, which
you use at every corner, as sign-off does.

The Liberty views are timing models of the routed levels with their extracted
wires and propagated clocks, and the top's views take the partitions from
their own views. A model has no paths inside the block. The top's views carry
no timing arcs for the AXI4-Lite ports (every ``cfg_`` port but
``cfg_phase`` and ``cfg_rst_n``) or for ``scan_in[0]``, because the registers
behind them are clocked by the internal ``cfg_clk``. Time those ports with the
top's netlist, SPEF and constraints.

These figures are estimates:

* The SRAMs (``fakeregfile_128x64`` in the lanes, ``fakeram_256x128`` in the
  decode partition) have only a typical Liberty view in this kit. Every corner
  uses it, derated by 10% each way instead of the 5% on cells and nets.
* The SRAMs have empty layouts in this kit, so the GDS holds their cells
  without shapes.
* The static drop counts each 128x64 bank at its Liberty power plus the
  specification's 3 mW.
* The power in the Liberty views is at default activity.

Open items
----------

None. Release 1.2 (run make-signoff-8) passes the release run of sign-off
at every level of both revisions, with nothing on the open-item list, and
the project's own checks pass on its databases. Note
that sign-off's DRC runs the kit's deck on a sample of each level's windows
(185 of the top's 925), as every release run has.
