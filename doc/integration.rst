Downhaul-RSW integration notes
==============================

Downhaul-RSW (``downhaul_rsw``) is a hard block of 2,218.08 x 3,447.36 um in IHP
SG13G2, on one supply pair (VDD, VSS) at a nominal 1.2 V. It takes the four
front-end bands (L1/E1, L2, L5/E5a, E6) on its west edge, keeps 100.1 us of each in
ring buffers, and sends one resampled stream to each of the four correlator pools
from its east edge. It contains eight two-port 512x32 ring banks
(``RM_IHPSG13_2P_512x32_c2_bm_bist``, two per band) in a west column, the bank
arbiter, the crossbar, the configuration bridge and the register-ring node in a
middle column, and four copies (``u_slice0`` to ``u_slice3``, north to south) of
the hardened slice ``rsw_slice`` on the east. Each slice is 1,218.24 x 820.26 um and
holds six stream contexts and two single-port 64x64 coefficient banks
(``RM_IHPSG13_1P_64x64_c2_bm_bist``). The outlines are derived in the Downhaul-RSW
plan, Outlines at RTL freeze, and the abstract gives the same size.

We hand off both levels. The chip needs the top's views to place and time the
block. The slice's views are included because the top's views and flat timing are
built on them.

Hand-off views
--------------

``make handoff`` copies the finished files of each level into
``build/handoff/<level>/`` under the level's name and writes a ``SHA256SUMS``
manifest beside them. It first makes whatever is out of date through the targets
below. The views described here are those of the layouts in ``build/`` at the time
of writing. The README gives the sign-off status of each level.

.. list-table::
   :header-rows: 1
   :widths: 26 8 46 20

   * - File
     - Level
     - Contents
     - Made by
   * - ``downhaul_rsw.gds``
     - top
     - the whole layout, with the slices, ring banks and the kit's cells merged in
     - ``downhaul_rsw-gds``
   * - ``downhaul_rsw.lef``
     - top
     - abstract, signal pins on Metal3 and Metal4, supply pins on TopMetal2, every
       layer from Metal1 to TopMetal2 blocked over the outline
     - ``downhaul_rsw-views``
   * - ``downhaul_rsw_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - top
     - timing model of one corner each, functional mode
     - ``downhaul_rsw-views``
   * - ``downhaul_rsw.v``
     - top
     - routed netlist, with the slices as four instances of ``rsw_slice``
     - ``downhaul_rsw-finish``
   * - ``downhaul_rsw.spef``
     - top
     - parasitics of the top's own nets
     - ``downhaul_rsw-finish``
   * - ``downhaul_rsw.func.sdc``, ``downhaul_rsw.shift.sdc``
     - top
     - constraints of the functional and the shift mode
     - ``constraints/``
   * - ``rsw_slice.gds``
     - slice
     - the slice's layout with its coefficient banks and cells
     - ``rsw_slice-gds``
   * - ``rsw_slice.lef``
     - slice
     - abstract, signal pins on Metal3, supply pins on TopMetal1
     - ``rsw_slice-finish``
   * - ``rsw_slice_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - slice
     - timing model of one corner each, functional mode
     - ``rsw_slice-views``
   * - ``rsw_slice.v``, ``rsw_slice.spef``
     - slice
     - routed netlist and parasitics of one copy
     - ``rsw_slice-finish``
   * - ``rsw_slice.func.sdc``, ``rsw_slice.shift.sdc``
     - slice
     - constraints of both modes
     - ``constraints/``

The corners are those of the kit's views: slow (1.08 V, 125 C), typical (1.20 V,
25 C) and fast (1.32 V, -40 C, with the SRAM views at -55 C). Each timing model is
written in a session that loads only its own corner, because with several corners
loaded the fast model takes the slow clock-to-output and hides hold misses. The
models are written from the functional constraints without their
``set_driving_cell`` lines, so that no driving cell is counted into the arcs, and
the top's models see the slices through the slice model of the same corner.
Neither model covers shift mode. Exceptions given with ``-to`` or ``-through`` are
not carried into a model.

One SPEF serves every corner, because the kit's extraction rules hold a single model
(Downhaul-RSW physical flow, Views). To time the block flat, read
``downhaul_rsw.v`` with ``rsw_slice.v``, the top's SPEF at the top and the slice's
SPEF once for each of ``u_slice0`` to ``u_slice3``. The Downhaul-RSW skew schedule was
measured that way.

Pins
----

Pin positions are taken from the top's abstract. Positions along the west and east
edges are y values, and those along the north and south edges are x values.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Position (um)
   * - west
     - Metal3
     - ``adc_l1``, ``adc_l2``, ``adc_l5``, ``adc_e6``, each at its band's bank channel
     - 2,993 to 2,999, 2,136 to 2,142, 1,292 to 1,298, 448 to 454
   * - west
     - Metal3
     - ``clk_adc``, ``rst_adc_n``
     - 1,743.4, 1,735.9
   * - east
     - Metal3
     - ``pool0_*`` to ``pool3_*``, each group beside its slice
     - 2,955 to 2,973, 2,095 to 2,113, 1,234 to 1,253, 374 to 393
   * - north
     - Metal4
     - ``reg_ring_in_*``, ``reg_ring_out_*``, ``clk_ring``, ``rst_ring_n``
     - 847 to 884
   * - south
     - Metal4
     - ``clk_core``, ``rst_core_n``, ``scan_clk``, ``scan_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 706 to 955

Supplies and power grid
-----------------------

The block has one supply domain. The SRAMs' ``VDD!`` and ``VDDARRAY!`` pins are
joined to VDD inside it, and ``VSS!`` to VSS. The chip connects to the top's
TopMetal2 straps, which are its supply pins in the abstract. They run horizontally
across the core, 5.0 um wide, and the straps of each net repeat every 50.4 um, so
VDD and VSS alternate 25.2 um apart. Nothing of the chip may be routed over the block
on any other layer, since the abstract blocks Metal1 to TopMetal2 over the whole
outline.

Inside the block the layers are used as follows (Downhaul-RSW plan, Power grid):

* Metal1 rails on the rows of both levels, joined to TopMetal1 through via stacks.
* Metal5 straps over the ring and coefficient banks, across their Metal4 supply pins.
* TopMetal1 straps over the west and middle columns at the top, and over each slice,
  where they are the slice's supply pins.
* TopMetal2 straps over the whole die, which join the slices' TopMetal1 straps.

Static IR drop is limited to 3% of 1.2 V (36 mV) per rail for the block, shared as
1.5% (18 mV) for each level. The top's drop is counted from its TopMetal2 straps down
to the slice pins. The layout's own estimate, taken with every TopMetal2 strap as a
source, is 1.84 mV on VDD and 1.53 mV on VSS at the top
(``build/downhaul_rsw/logs/7_finish.log``), but sign-off has not measured it. Any
drop in the chip's grid ahead of the straps is outside the block's budget, and a
chip that feeds the straps from fewer points than that estimate assumes must allow
for the higher drop.

The same layout estimate gives 19.1 mW for the top's own cells and ring banks, and
19.0 mW for each slice, at the slow corner with the inputs toggling in a tenth of the
cycles (``reports/7_finish.power.txt`` of each level's build). Sign-off has not
measured power either.

Clock and reset hookup
----------------------

The block has four clock ports, and no clock is divided or generated inside it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
     - Setup uncertainty
   * - ``clk_core``
     - 8.5106 ns (117.5 MHz)
     - slices, arbiter, crossbar, ring reads, registers, pool links
     - 0.2553 ns
   * - ``clk_adc``
     - 24.4379 ns (40.92 MHz)
     - band packers and ring writes, asynchronous to the others
     - 0.7331 ns
   * - ``clk_ring``
     - 40 ns (25 MHz)
     - register-ring node, asynchronous to the others
     - 1.2 ns
   * - ``scan_clk``
     - 40 ns (25 MHz)
     - every flop in shift mode
     - 1.2 ns

Periods and uncertainties are those of ``constraints/downhaul_rsw.func.sdc`` and
``.shift.sdc``. Hold uncertainty is 0.05 ns on every clock. The crossings between the
three functional clocks are synchronized inside the block and bounded by one
``clk_core`` period, so the chip needs no phase relation among them.

In functional mode ``scan_mode`` and ``scan_en`` must be held at 0 and ``scan_clk``
low, since the functional constraints time the block only under those values. In
shift mode ``scan_mode`` and ``scan_en`` are 1 and ``clk_core``, ``clk_adc`` and
``clk_ring`` must be held low, so that every clock mux passes ``scan_clk``.

Each reset is active low, asserts asynchronously and is released through a
two-flop synchronizer in every domain that it reaches. The minimum lengths below
count cycles of the slowest clock that the reset reaches, so those clocks must run
while the reset is held (Downhaul-RSW interface, Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - A reset of this domain alone
   * - ``rst_core_n``
     - 240 ns
     - clears the slices, arbiter, crossbar, pointer synchronizers, registers and the
       core half of the bridge. The pool links offer nothing (``poolN_valid`` is 0),
       and the ring node answers 0x02 to accesses to this block while the reset lasts
       and for four ``clk_ring`` cycles after it. The band writers keep running, and
       each band is live again within a few cycles after release
   * - ``rst_adc_n``
     - 100 ns
     - clears the four packers, their write pointers and filled flags, and
       ``adc_*`` is ignored. Every band goes down, its running contexts stop with
       status bit 2 and ``BAND_STATUS`` bits [11:8] are set. Each band is live again
       at its first write pointer after release
   * - ``rst_ring_n``
     - 240 ns
     - clears the ring node and the ring half of the bridge. The ring output is 0, a
       frame in passage is dropped, and an access in flight is ended without being
       replayed

Each reset may be asserted and released on its own while the other domains run. The
detail of each case is in the Downhaul-RSW plan, Resets. In scan mode the reset
synchronizers are bypassed, and the tester drives the resets like any other input.

Scan
~~~~

The block has ten scan chains, ``scan_in[n]`` to ``scan_out[n]``, shifted by
``scan_clk`` with ``scan_en`` at 1. Chains 0 and 1 hold the top's own flops, with a
lockup latch wherever a chain changes functional clock domain. Slice n holds chains
2n+2 and 2n+3. The project's scan shift check counted 1,127 cells on each of chains 0
and 1 and 2,095 on each of chains 2 to 9 (``make own-checks``,
``build/checks/downhaul_rsw/scan_lengths.f``). The longest chain therefore takes 2,095
shift cycles, 83.8 us per load at 25 MHz. In the layout the chains are stitched, and
each ``scan_out`` is driven from the last cell of its chain in functional mode too.
Both modes hold ``scan_en`` by case analysis, so the block's constraints do not time
its change between shift and capture.

Skew schedule
-------------

Every clock is expected as a plain clock at its port, with no offset from the chip.
The block schedules its own offsets inside, on the SRAM clock pins (the ring banks'
``B_CLK`` on ``clk_core`` and ``A_CLK`` on ``clk_adc``, and the coefficient banks'
``A_CLK`` in each slice). They need nothing from the integrator. The planned offsets
are given in the Downhaul-RSW plan, Clocking, and the planned and routed latencies in
the Downhaul-RSW skew schedule.

Every port budget counts from the mean clock arrival at the top's registers of the
port's clock, so the chip must clock the registers at the other end of each link
as if they lay on the block's own tree. The top's timing models give each clock pin
its insertion delay from the port to the registers as a clock-tree path, with the
slices read through their own models, so that the chip's tree builder can balance
the block against its neighbours. At the smallest input slew of the tables they
read as follows in the top's timing views.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow, min to max (ns)
     - Typical, min to max (ns)
     - Fast, min to max (ns)
   * - ``clk_core``
     - 2.594 to 3.184
     - 1.667 to 2.030
     - 1.151 to 1.375
   * - ``clk_adc``
     - 0.953 to 1.495
     - 0.604 to 0.950
     - 0.404 to 0.645
   * - ``clk_ring``
     - 0.919 to 0.948
     - 0.582 to 0.601
     - 0.383 to 0.401

The register arrivals measured on the flat layout, and the mean that the budgets
count from, are in the Downhaul-RSW skew schedule, Reference arrivals.

Port timing budgets
-------------------

The budgets below are those of ``constraints/downhaul_rsw.func.sdc`` and
``constraints/downhaul_rsw.shift.sdc``. Each delay is the part of the cycle that
lies outside the block, counted from the mean register arrival of its clock. The
chip must fit its own launch or capture and its route into that part.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input delay max, min (ns)
     - Output delay max, min (ns)
   * - ``adc_l1``, ``adc_l2``, ``adc_l5``, ``adc_e6``
     - func
     - ``clk_adc``
     - 11.0, 0.0
     -
   * - ``poolN_ready``
     - func
     - ``clk_core``
     - 5.53, 0.0
     -
   * - ``poolN_valid``, ``_ctx``, ``_epoch``, ``_i``, ``_q``
     - func
     - ``clk_core``
     -
     - 5.53, 0.0
   * - ``reg_ring_in_data``, ``reg_ring_in_frame``
     - func
     - ``clk_ring``
     - 16.0, 0.0
     -
   * - ``reg_ring_out_data``, ``reg_ring_out_frame``
     - func
     - ``clk_ring``
     -
     - 16.0, 0.0
   * - ``scan_in``, ``scan_out``
     - func
     - ``clk_core``
     - 2.0, 0.0
     - 2.0, 0.0
   * - every input but the clocks, ``scan_mode`` and ``scan_en``
     - shift
     - ``scan_clk``
     - 20.0, 0.0
     -
   * - every output
     - shift
     - ``scan_clk``
     -
     - 20.0, 0.0

The resets carry no input delay. Each is bounded from its port by one period of its
own clock without clock latency (8.5106 ns for ``rst_core_n``, 24.4379 ns for
``rst_adc_n`` and 40.0 ns for ``rst_ring_n``) and has no hold check.

All inputs are driven by ``sg13g2_buf_4`` and all outputs load 20 fF in both modes,
with a 5% derate on cell and net delays. A minimum delay of 0 ns means that an input
must not change before the block's registers have taken the edge, and that the block
holds each output until they have.

The constraints take the reference of each budget from ``at_mean_arrival``, a
procedure that they load with the sign-off command's SDC helper, so a chip timing run
that reads them needs that helper too.
The slice's own budgets are derived in the Downhaul-RSW physical flow, Port budgets.

Register ring
-------------

The block is one node of the chip's daisy-chained register ring, at node address
0x52. It forwards every byte and frame bit from ``reg_ring_in_*`` to
``reg_ring_out_*`` one ``clk_ring`` cycle later, and changes only bytes 14 to 18 of a
frame addressed to it. The frame, its command and status codes, and the timing of
an access are given in the Downhaul-RSW interface, Register ring.

Register addresses count 32-bit registers. Bits [15:12] select the unit, 0 for the
top's registers and 1 to 4 for slices 0 to 3. The top's ``ID`` register at 0x0000
reads 0x52535701, which makes a simple first access on a new chip. The whole map is
in the Downhaul-RSW interface, Registers.
