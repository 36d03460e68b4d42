Downhaul-RSW physical flow
==========================

The slice ``rsw_slice`` is hardened once and placed four times in ``downhaul_rsw``.
Its layout is built by a small Tcl flow library of OpenROAD commands, one script per
stage, driven by make. The tools that run each step are listed in ``tools/``.

Stages
------

Each stage reads the database of the stage before it and writes a database and a
DEF under ``build/rsw_slice/``. Sign-off, the floorplan check and the pictures read
the DEF. A stage is rerun when the checksums of its inputs change (its scripts, the
constraints and the result of the stage before), never for a new date alone.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Result
     - Work
   * - synthesis
     - ``tools/synth.tcl``
     - ``synth/rsw_slice.v``
     - registers kept by name, clock gates and the clock mux kept
   * - floorplan
     - ``flow/rsw_slice/floorplan.tcl``
     - ``2_floorplan``
     - scan cells, outline, coefficient banks, keep-outs, pins
   * - power grid
     - ``flow/rsw_slice/pdn.tcl``
     - ``3_pdn``
     - rails, straps and the banks' grid
   * - placement
     - ``flow/rsw_slice/place.tcl``
     - ``4_place``
     - global placement, scan chains, repair, legal placement
   * - clock tree
     - ``flow/rsw_slice/clock.tcl``
     - ``5_clock``
     - tree, port budgets behind the tree, setup and hold repair
   * - routing
     - ``flow/rsw_slice/route.tcl``
     - ``6_route``
     - global route, repair, fill, detailed route
   * - finish
     - ``flow/rsw_slice/finish.tcl``
     - ``7_finish``
     - extraction, reports, abstract
   * - views
     - ``flow/rsw_slice/views.tcl``
     - ``rsw_slice_slow.lib``, ``_typ``, ``_fast``
     - a functional and a shift timing model per corner, each in a session of its own, merged into one Liberty
   * - ECO
     - ``flow/rsw_slice/eco.tcl``
     - ``8_eco``
     - one repair round on the sign-off parasitics

``flow/rsw_slice/setup.tcl`` holds the slice's settings by stage, and ``flow/lib/``
the procedures that every block shares (views of the kit, stage handling, checks and
scan). The make targets are ``rsw_slice-synth``, ``-floorplan``, ``-pdn``, ``-place``,
``-clock``, ``-route``, ``-finish`` and ``-views`` for the stages, ``rsw_slice-equiv`` for the
equivalence proof of the placed netlist, ``rsw_slice-check-floorplan``,
``rsw_slice-early`` for the early sign-off run on the placed DEF, and
``rsw_slice-ci``, which runs the last four in turn.

Every layout stage stops the flow when a query in the constraints matches nothing,
when ``check_setup`` lists an unconstrained endpoint, a port without a delay (other
than the asynchronous reset) or an unclocked register, when a macro is not fixed,
leaves the core, overlaps another or has a row under it, and when a supply pin is not
on a supply net or a supply net fails ``check_power_grid``.

Slice floorplan
---------------

The outline is sized from the synthesized netlist at 53% utilization, counted as cell
and macro area over core area. The flip-flops are counted as the scan cells that
replace them right after the outline is made, so the figure holds for the scan
netlist. For the RTL of this run:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized cells (without the two banks)
     - 19,313, of which 4,190 flip-flops
   * - Their area
     - 351,405 um2
   * - Flip-flops as scan cells
     - +60,943 um2, so 412,348 um2
   * - Coefficient banks, 2 x 784.48 x 64.36 um
     - 100,978 um2
   * - Core area, 513,326 / 0.53
     - 968,540 um2
   * - Core at 1.5:1
     - 213 rows (805.14 um) by 2,506 sites (1,202.88 um)
   * - Utilization, aspect
     - 53.00%, 1.494
   * - Die
     - core plus 7.68 um on each side and 7.56 um at top and bottom

The row count is the one whose outline comes nearest 1.5:1 when the width is set by
the area, so utilization is met to one site column and the aspect to within half a
row. The plan's estimate (1,315 x 875 um) counted 6,300 flip-flops, and the RTL has
4,190.

Coefficient bank 0 (the first bank by instance name) lies along the north edge of
the core in R0, its pins facing south, and bank 1 along the south edge in MX, its
pins facing north. Both are centred on the core, over the filter that lies between
them, and fixed. Rows are cut 10 um around each bank, which keeps cells out of the
channel that leads to the bank pins.

The pool link (``pool_*``) has its pins on the east edge within 60 um of
mid-height, kept together. Every other port (fetch, pointers, configuration, clocks,
reset and scan) is on the west edge. Pins are on Metal3 and signals are routed on
Metal2 to Metal5.

Tracks on Metal1 to Metal5 are laid at 0.48 um in x and 0.42 um in y, the cells' own
grid, in place of the platform's tracks. Global routing reduces the capacity of
Metal2 by 0.65, Metal3 by 0.5 and Metal4 and Metal5 by 0.15.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Joined to
   * - Metal1
     - rails on every row, 0.44 um
     - TopMetal1 through via stacks
   * - Metal5
     - straps over each bank, 2 um wide at a 16 um pitch, VDD first at 4 um
     - the banks' Metal4 pins and TopMetal1
   * - TopMetal1
     - straps 2.2 um wide, pairs at a 50.16 um pitch; the slice's supply pins
     - the top's TopMetal2 straps

The banks' Metal4 pins run upright, with ``VDD!`` in the lower 38.8 um of the bank
and ``VDDARRAY!`` in the upper 18.9 um (the other way round in MX). At a 16 um pitch
from 4 um, a VDD strap crosses each of them in either orientation, and VSS straps
cross ``VSS!``, which runs the full height. ``VDD!`` and ``VDDARRAY!`` are both
joined to VDD.

The slice may drop 1.5% (18 mV) of the supply. Each point of a rail is at most 25 um
from a VDD strap. On the routed slice, at 16.5 mW at the slow corner with the inputs
toggling in a tenth of the cycles (an estimate), the finish stage reads a worst drop
of 1.1 mV on VDD and 1.2 mV on VSS (0.10% and 0.11%).

Port budgets
------------

Budgets count from the mean clock arrival at the slice's registers
(``at_mean_arrival``). The top's budgets at its own ports count from the mean arrival
at the top's registers, which the top balances to the slices' registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
     - Derivation
   * - ``pool_*`` out, ``pool_ready`` in
     - 5.8 ns
     - 5.8 ns
     - the top's 5.53 ns at its east-edge ports plus 0.27 ns for the top's route from
       the slice pin to the port (at most one channel width) and its port buffer
   * - ``fetch_word_*``, ``band_wptr_*``, ``cfg_*`` in, ``fetch_req_credit``
     - 5.0 ns
     - 
     - the top's register and a route of up to 1.4 mm take 5.0 ns. The slice
       captures in an input register near the pin, in the 3.25 ns left after
       uncertainty
   * - ``fetch_req_*`` out, ``cfg_rdata``
     - 
     - 5.0 ns
     - the slice launches from a register and has 3.25 ns to the pin. The top
       captures in a register after the long route
   * - ``scan_in``, ``scan_out`` (functional mode)
     - 5.0 ns
     - 5.0 ns
     - as the west-edge interfaces
   * - every port (shift mode)
     - 20.0 ns
     - 20.0 ns
     - half of the ``scan_clk`` period, as at the top

The pool link leaves 8.5106 - 0.2553 - 5.8 = 2.46 ns for the output register's
clock-to-output and the route to the east edge, and about 2.3 ns from ``pool_ready``
to the FIFO read side after setup. Every input has a hold budget of 0 ns. The reset
``rst_core_n`` is asynchronous. Its delay is bounded at 5 ns and it has no hold check.

Scan
----

Every flip-flop is replaced by its scan twin (``sg13g2_sdfrbpq_1`` for
``sg13g2_dfrbpq_1``, and so on) once the outline is made, before the grid. The scan
enable is wired at once. Until the chains are stitched each scan input reads its own
cell's output, which keeps every data pin timed. After the first global placement the
cells are parted into two horizontal bands of equal count, one chain each. A chain
runs east through the outer half of its band in 40 um columns and back west through
the inner half, so it starts and ends beside its ports on the west edge. A chain that
would end on a synchronizer's first stage swaps its last two cells. The slice has one
functional clock, so its chains need no lockup latch. ``scan_en`` gets a buffer tree
from ``repair_design -case_ports``, since the functional constraints hold it at 0.

``scripts/check_floorplan.tcl`` reads the placed DEF and the flow's settings and
fails unless the synthesized netlist fills 53% (within 0.25 points) of a 1.5:1 core
(within 0.01), placement adds at most 6 points, the banks stand in their edge,
orientation and centre, no row or cell enters a bank's keep-out, every pin is on its
edge and layer, the signal layers end at Metal5 at most, both chains run from
``scan_in`` to ``scan_out`` through every scan cell exactly once with lengths within
one cell and no chain ending on a synchronizer's first stage, and every scan enable
comes from ``scan_en`` through buffers.

Clock tree
----------

The tree is built with at most eight sinks to a cluster, since the kit's fanout limit
of 8 binds the tree's leaves too, and with its skew bounded at 0.3 ns. Behind the
tree the constraints are read again, so that the port delays count from the mean
arrival at the registers, before setup and hold are repaired. Hold is repaired with
a 0.1 ns margin, which the bank inputs need at the slow corner.

The coefficient banks' clock pins are left off the clock net while the tree is
built. Each is then driven by a buffer beside its bank, fed from the tree net whose
arrival lands nearest 0.3 ns ahead of the mean register arrival; up to ten
candidate nets are tried on estimated wires and the best is kept. The routed
offsets are -0.275 and -0.271 ns (runs table, ``rsw_slice_clock``).

The layout tool's own extraction is not handed to its timer, so the route and finish
stages write the SPEF and read it back. With the extracted wires the bank data pins
still missed hold slightly, so the route stage repairs hold once more after detailed
routing and reroutes only the nets it touched.

Views
-----

The abstract (``rsw_slice.lef``) is written by the finish stage, and the GDS is
merged by KLayout (``flow/lib/gds_merge.py``). One SPEF serves every corner, because
the kit's extraction rules hold a single model; sign-off extracts its own corners.

The timing models are written from the extracted layout in one session for each
corner and mode, six in all (``make rsw_slice-views``). With several corners loaded,
every view would get the slow corner's clock-to-output. The functional session
reads the functional constraints and gives the ``clk_core`` arcs, and the shift
session reads the shift constraints and gives the ``scan_clk`` arcs (``scan_in``
setup and hold, ``scan_out`` and the data outputs, ``rst_core_n`` and the data
inputs, and the ``scan_clk`` insertion). Both sessions drop the driving cells, since
the model would otherwise count the port's driving cell into every arc at the top.
``flow/lib/merge_views.py`` then merges the two into one Liberty for each corner.
It keeps the functional view's pins, adds the shift view's timing groups and its
``clock`` attribute on ``scan_clk``, renames the shift view's table templates, and
fails if an arc is lost or a group is found in the shift view alone.

The merged arcs carry no mode condition, so the top holds the other mode's clock
low at the slice pins: ``scan_clk`` in the functional constraints and ``clk_core``
in the shift constraints. The timer then warns of the held clock pins, lists them as
unclocked, and lists the slice pins that have checks on them as open endpoints, even
where the running clock times them. The flow's constraint check accepts exactly
these, the held pins by name (``held_clock_pins``) and an open endpoint at a slice
pin only where a timed path reaches it. Sign-off's own constraint check passes the
top as it stands.

The coefficient bank's views come from the kit's SRAM library. The flow platform's
copy of its Liberty gives ``A_DOUT`` a capacitance limit of 6.4e-14 in a library of
picofarads, a limit that no load meets, and is otherwise the same.

Top floorplan
-------------

The die of ``downhaul_rsw`` follows from the slice's outline as laid out, which the
floorplan reads from the slice abstract. The core is the west column of ring banks,
the middle column and the slice stack, with a strip of rows east of the slices for the
pool link's port buffers. Its width and height are rounded up to whole sites
(0.48 um) and rows (3.78 um), and the die adds about 20 um all round.

.. list-table::
   :header-rows: 1

   * - Part
     - Width (um)
     - Height (um)
   * - Margin, die to core
     - 20.16 each side
     - 22.68 each side
   * - Ring banks (``RM_IHPSG13_2P_512x32_c2_bm_bist``)
     - 685.49
     -
   * - Middle column
     - 250
     -
   * - Slices, four stacked with three 40 um channels
     - 1,218.24
     - 4 x 820.26 + 3 x 40 = 3,401.04
   * - Strip for the pool port buffers
     - 24
     -
   * - Core, rounded to sites and rows
     - 2,177.76
     - 3,402.00
   * - Die
     - 2,218.08
     - 3,447.36

Each band pair sits beside its slice, centred on it, bank 0 above its channel (R0) and
bank 1 below (MX), so that both rows of bank pins face the channel. The channel is
70 um rounded up to 19 rows (71.82 um). The rows keep 10 um from the macros sideways
and 4 um above and below, so the channel keeps 16 rows for the packer, the port A
registers and the DOUT capture registers. No cell is placed in the channels between
slices (a placement blockage), which carry only wires. The register-ring node, its clock
mux and its reset synchronizer are held to the northernmost 250 um of the middle
column by a placement region.

The grid is Metal1 rails, Metal5 straps across the banks' Metal4 supply pins, TopMetal1
straps in VDD and VSS pairs every 50.4 um and TopMetal2 straps every 50.4 um across the
whole die, which are the top's supply pins. The slices' TopMetal1 abstract blocks the
top's TopMetal1 straps over them, and one pair is placed in the port buffer strip,
which no other strap reaches. The TopMetal2 straps join the slices' TopMetal1 pins
where they cross.

Top clock tree
--------------

Before the tree is built, each clock gate is moved to the centre of the registers it
drives, since a gate left far from its registers made its branch 0.8 ns deeper than
the rest. Each functional clock then gets one tree from its mux. The ``clk_core`` tree reaches the
top's registers behind ``u_core_clock_mux`` and the four slices' clock pins straight
from the port. The tree builder ignores latencies set on pins, so the ring banks'
``B_CLK`` and ``A_CLK`` pins are taken off their nets before the tree is built. Each
of the two groups then gets a branch of its own: a ``sg13g2_buf_16`` beside its clock
mux and a ``sg13g2_buf_8`` in each band's channel that drives the pins of both banks.
A band that comes early gets ``sg13g2_buf_2`` delay buffers in front of its channel
buffer, and a branch that cannot come early enough delays the register tree at its
root instead, behind the mux and behind every copy of it that the tree builder made.
That happened on ``clk_adc``, whose registers now sit at about 2.07 ns
with ``A_CLK`` 0.5 ns before them.

Each slice's registers lie behind its clock pin by the insertion delay in the slice's
slow timing view (``max_clock_tree_path`` of ``clk_core``, read at the pin's slew).
Delay buffers in front of each slice's clock pin bring that sum to the mean arrival of
the top's ``clk_core`` registers, within 40 ps on the placement.

The routed branch wires are faster than the placement estimate, so the routing stage
extracts, adds delay buffers to early bands again, repairs slew and hold on the
extracted parasitics, and repairs hold once more with the shift-mode constraints in
place of the functional ones. In shift mode every domain runs on ``scan_clk`` through
its own tree, and the ``clk_ring`` tree (about 0.94 ns) launches into the ``clk_core``
tree (about 3.0 ns) at the chain hops and the bridge.

The functional constraints hold ``scan_clk`` low, so the tree builder leaves it on the
port buffer's net. Left so, one buffer drove a 3.3 mm net to the four slices'
``scan_clk`` pins, and in shift mode ``u_slice3``'s registers ran 0.5 ns ahead of
``u_slice0``'s, which flat timing showed as a hold miss of -0.255 ns at the fast
corner on the pool outputs. After the clock stage's repair, which would rebuild
buffers on nets that are constant in functional mode, the slices' pins get a tree of
their own: repeaters every 400 um from the port buffer, a ``sg13g2_buf_16`` root
midway between the pins, one per pair of slices, and a ``sg13g2_buf_8`` beside each
pin. The same port buffer's net also reached the scan inputs of the three clock
muxes, up to 3.3 mm away, with no buffer. Its wire delay read 0.64 ns in the flow's
estimate and 0.93 ns at sign-off's fast corner, so the top's registers were clocked
later at sign-off than the repair saw, and shift-mode hold from the slices'
``fetch_req_*`` outputs into the request queues read +0.016 ns at sign-off where the
flow had +0.265 ns. Each of those loads now gets its own chain of repeaters every
400 um from the port buffer (17 ``sg13g2_buf_16`` in all), and the same hold reads
+0.130 ns at sign-off (``runs/downhaul_rsw_signoff``). The routing stage then
balances the slices' tree on the extracted wires against the mean
arrival of the top's ``scan_clk`` registers, with delay buffers in front of the root
when the slices come early, or beside each of the top's clock muxes when they come
late. ``7_finish.scan_schedule.txt`` gives the result. A slice's registers lie behind
its ``scan_clk`` pin by the ``scan_clk`` insertion of the slice's slow view, read at
the pin's slew as for ``clk_core``. The top's shift-mode timing times the paths into
the slices' ``scan_in`` pins and out of their ``scan_out`` pins through the same
views, and flat timing (``make check-flat-timing-downhaul_rsw``) reports the worst
path through those pins beside its own figures.

Slice boundary
--------------

A slice output with two or more loads gets a ``sg13g2_buf_8`` 26 um west of the
slice's edge before the repair. The slice abstract gives gate areas for only 151 of
its 233 pins and the router cannot see the wire inside the slice, so a
``sg13g2_antennanp`` goes beside each slice input and beside each gate that a slice
output drives, before the detailed route. The slice's input pins stand 0.84 um apart,
closer than a row's height, so the diodes of one row's inputs go side by side
outwards from a point 12 um outside the slice. Placement keeps those strips free
with placement blockages, and the route stage removes the blockages and fixes the
diodes there. Without the strips, legalizing spread the diodes up to 150 um along
the edge of ``u_slice0``, and sign-off's antenna check found one input at a ratio of
206.45 against 200 (``runs/downhaul_rsw_signoff``). The route stage fails if an input's
diode lies over 30 um from its pin; on the signed-off layout the farthest is 20.7 um.
The merged GDS holds the slice's own copies of the kit's cells,
which ``flow/downhaul_rsw/gds_unify.py`` folds into the kit's cells of the same name.

Top views
---------

The top's timing views are written as the slice's are: one corner and mode a
session, from each mode's constraints without driving cells, and merged into one
Liberty per corner by ``flow/lib/merge_views.py``. They see the slices through the
slice's view of the same corner, and the abstract comes from the slow functional
session (``make downhaul_rsw-views``). ``scripts/view_figures.py`` prints the
abstract's pin spans and each clock pin's insertion from the views. ``make handoff``
gathers both levels' files, writes the skew schedule again from the clock checks of
the layouts handed off, and lists every file in ``MANIFEST.tsv`` with its SHA256
sum, its source, and the make target and log that made it, under the commit of the
checkout. The integration notes describe the files.

Functional ECO (release 1.1)
----------------------------

Release 1.1 adds the ``BAND_WPTR`` registers (Downhaul-RSW interface, Band write
pointers) to the routed top of release 1.0 without touching what was signed off. The
RTL, testbench and scripts of release 1.0 stay as they are, so ``make`` still
rebuilds its database. The change itself lives in ``eco/``:

* ``eco/downhaul_rsw_eco1.patch`` changes the RTL and the testbench. ``make
  downhaul_rsw_eco1-src`` applies it to a copy in the build folder, which the ECO's
  sign-off configuration simulates and ``make downhaul_rsw_eco1-synth`` synthesizes
  as the reference of its equivalence check.
* ``eco/rsw_eco1_read.sv`` is the logic that the change adds to the read path, as a
  block of its own. Release 1.0 reads 0 at 0x0004 to 0x0007, so the new fields are
  ORed into the released D inputs of ``cfg_rdata`` bits [10:0], [16] and [17], and
  the two low bits of ``ID`` are turned from version 0x01 into 0x02. It is
  synthesized alone (``make downhaul_rsw_eco1-read``, 58 gates).

``flow/downhaul_rsw/eco1.tcl`` is the ECO stage (``make downhaul_rsw_eco1-eco``). It
reads release 1.0's routed database and extraction, finds the registers that the
logic reads by their RTL names, and stitches the gates in ahead of the thirteen
``cfg_rdata`` flops. Each register output is taken from the copy of its buffer tree
whose driver lies nearest the top registers, through a tap buffer beside that
driver, so that a start net gains only a short stub and every long wire belongs to
the ECO. Once the gates are connected, every start cell and net is held with
``dont_touch``, and every start cell is locked for legalization, so that placement
and repair can work only on what the ECO adds.

The new cells start at the weighted mean of the pins they connect. The pins of the
released and new D nets weigh ten times, so that the gates that merge a bit sit
beside its flop. A first run without the weights put the bit-17 merge gates 700 um
from the flop, and sign-off read +0.243 ns on that path. Repair then buffers the new
nets and repairs their setup to a margin of 1.2 ns, because the estimates in the ECO
session read the new paths about 0.4 ns better than sign-off; without a margin the
repair only sized the new gates down. Routing is incremental: the wires of every net
that reaches a new cell are removed, global routing runs on them, fill goes back in
and the detailed router finishes. Antennas are checked on the routed wires and the
stage fails on any. Repairing them on the global routes instead put jumpers on 90
nets and had the router lay that many more start nets again. The stage also fails if
any start cell was removed, moved or resized, and lists what it added in
``reports/8_eco.changes.txt``.

The stage writes ``8_eco.odb``, its DEF, netlist and extraction. ``make
downhaul_rsw_eco1-gds`` and ``downhaul_rsw_eco1-views`` give its GDS and its views,
as for the top, with the slices' views of release 1.0. Sign-off judges it with
``signoff/downhaul_rsw_eco1.toml``: the top's locked limits, a ``[frozen]`` table
whose start is release 1.0's routed DEF, and goals on what the change may add,
remove, move and route again. ``runs/downhaul_rsw_eco1`` records the runs.

Capture-mode ECO (release 1.2)
------------------------------

Release 1.2 times the capture cycle of full scan, which releases 1.0 and 1.1 left
untimed, and closes it on the routed top of release 1.1 without touching what was
signed off. There is no RTL change, and the slice keeps release 1.0's layout.

We ran capture mode on release 1.1's routed top at every corner before choosing a
fix (``runs/downhaul_rsw_capture``). The domains are not balanced against each other
in scan mode. Release 1.0 balanced the slices' ``scan_clk`` pins against the top's
``clk_core`` registers (Top clock tree), so at the fast corner those and the slices'
registers see ``scan_clk`` at about 1.27 ns, but the ``clk_adc`` and ``clk_ring``
registers see it at 0.90 and 0.91 ns. The crossings into ``clk_core`` therefore
launch about 0.37 ns before they capture. Their data paths are longer than that: the
worst, a band's filled flag into its synchronizer, holds by 0.262 ns, and the
bridge's held address by 0.269 ns. The ring banks' ports, the top-to-slice paths
and the ports pass as well. The one miss is the change of ``scan_en`` into
``u_slice3``. The top's ``scan_en`` tree reaches that slice's pin through two
inverters, and inside the slice the port drives two scan flip-flops' ``SCE`` pins
directly, behind the slice's own ``scan_clk`` insertion. The slice view's hold check
at the pin then binds at the fast corner (-0.016 ns in sign-off).

The options are not equal. Delay on a mux's ``scan_clk`` input would move a whole
domain in shift and capture, and the lockup latches' margins with it, to mend one
data path. Hold cells on the crossings would add delay to paths that functional
mode bounds by ``set_max_delay``, and none of them misses. A delay cell on the
``scan_en`` feed of the slice that misses touches no clock and no functional path,
since ``scan_en`` is held at 0 in functional mode and at 1 in shift mode. We chose
that.

``flow/downhaul_rsw/eco2.tcl`` is the stage (``make downhaul_rsw_eco2-eco``). It
reads release 1.1's routed database and extraction with the slice's views of all
three modes, times capture mode, and puts one ``sg13g2_dlygate4sd3_1`` in front of
each slice ``scan_en`` pin whose capture hold slack is under 0.1 ns. The margin
covers the difference between the stage's extraction and sign-off's, which read
+0.013 and -0.016 ns on the same pin. Each cell is placed beside the slice pin that
it drives and legalized into free sites with every start cell locked. The antenna
diode that the route stage put beside the pin moves onto the new net with it. Routing is incremental, as for ECO 1, and the stage fails on any
antenna violation or on any start cell removed, moved or resized. It writes
``9_eco.odb``, its DEF, netlist and extraction, and reports capture and functional
slack. A second mode in one session only replaces the first, so shift timing after
the change is read from sign-off alone. ECO 1's stage has the same limit, and its
shift reports are copies of the functional ones.

Sign-off judges it with ``signoff/downhaul_rsw_eco2.toml``: the top's limits with
``scan_clk`` and the tester's budgets binding in capture mode, the modes ``func``,
``shift`` and ``capture``, a ``[frozen]`` table whose start is release 1.1's routed
DEF and keeps the clock tree, and goals derived from the diagnosis: one cell for
the one slice pin under the margin, none removed or moved, and at most four nets
laid again, twice the two nets that the cell splits, as for ECO 1. Its equivalence reference is
release 1.1's patched RTL as synthesized. The own checks (insertion and skew, the
skew schedule, hold-buffer share, flat timing of all three modes, the scan shift and
capture simulations) run on its layout.

Revision B (release 2.0)
------------------------

Revision B lays both levels out again with the release flow's stages and settings,
and adds the steps that the plan derives (Downhaul-RSW plan, Revision B). Its
scripts are in ``flow/rsw_slice_revb/`` and ``flow/downhaul_rsw_revb/``, their
shared procedures in ``flow/revb/``, and its make rules in ``flow/revb.mk``. Each
setup sources the release setup and sets what differs. The builds are
``build/rsw_slice_revb/`` and ``build/downhaul_rsw_revb/``, and the scripts of
releases 1.0 to 1.2 are not changed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - What differs from the release flow
   * - floorplan
     - ``2_floorplan``
     - every signal pin copied from the released layout's DEF (``flow/revb/pins.tcl``);
       at the top, longer rows east of the slices outside their pool pin windows
   * - power grid
     - ``3_pdn``
     - none
   * - placement
     - ``4_place``
     - the slice buffers every input port and keeps the nets to the buffers; tie
       cells shared again; spare groups placed FIRM; the stage fails on a tie over 8
       pins or 40 um, on more than 410 tie cells of the top's logic and on a logic
       cell without a whole spare group within reach. At the top, no strips are kept
       for slice-input diodes, and the ``scan_clk`` net stays whole for the clock
       stage.
   * - clock tree, routing
     - ``5_clock``, ``6_route``
     - as released, with spares and shared ties kept; at the top, antennas repaired
       from the slice abstract's figures, with no diode at every slice input
   * - hold in each mode
     - ``6_shift``, ``6_capture``, ``6_func``
     - one session a mode on the routed design (``modes.tcl``): extraction, hold
       repair in that mode alone (in func also setup and design rules), incremental
       route of what changed
   * - finish
     - ``7_finish``
     - extraction, reports, abstract; fails on tie, spare or port-buffer faults
   * - reports of each mode
     - ``reports/7_finish.MODE.*``
     - one session a mode (``reports.tcl``); fails on a negative worst slack
   * - views
     - ``rsw_slice_CORNER.lib``, ``downhaul_rsw_CORNER.lib``
     - one session for each mode and corner, merged over the three modes

Hold margins in the mode stages are 0.1 ns in func, as in the release flow, and
0.05 ns in shift. Capture takes 0.05 ns in the slice and 0.1 ns at the top, where
release 1.2's sign-off read 0.03 ns less on the ``scan_en`` feeds than the flow's
own extraction (Capture-mode ECO).

The order shift, capture, func lets the last stage repair functional setup after
the test modes' hold cells are in. A hold cell of a test mode lies on a scan or
``scan_en`` path or on a path that capture mode times on ``scan_clk``, and the
reports of each mode, read afterwards in sessions of their own, show whether a
later stage undid an earlier one. In the recorded runs none did.

Revision B1 (release 2.1)
-------------------------

Revision B1 is a metal-only change of revision B's routed layouts (Downhaul-RSW
plan, Revision B1). Each level has one scripted ECO stage, built by ``make
rsw_slice_revb1-finish`` and ``make downhaul_rsw_revb1-finish``, the slice first and
the top on the revision B1 slice's views. The stage runs four steps, and its last
writes the level's ``7_finish`` files, so that revision B's report, view and check
scripts read revision B1 unchanged.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Step
     - Script
     - Work
   * - edit
     - ``flow/LEVEL_revb1/edit.tcl``
     - reads revision B's routed database and extraction, records the slack at the
       changed registers and the dont_touch marks, finds the logic nets from
       register names, takes spares by group, rewires them and moves the loads,
       removes the changed nets' wires and writes ``eco/edit.def`` with the list of
       changed nets
   * - route
     - ``flow/revb1/route.tcl``
     - reads the edited DEF, turns every other net into special wiring with its
       exact shapes, routes the changed nets on Metal1 to Metal3 and fails on any
       violation the router leaves
   * - splice
     - ``flow/revb1/splice_def.py``
     - puts the routed nets' wiring into the edited DEF, after checking that each
       connects the same pins in both
   * - finish
     - ``flow/LEVEL_revb1/finish.tcl``
     - reads the spliced DEF, sets the dont_touch marks again, checks antennas,
       extracts, reports and writes the abstract (slice)

At the top, ``flow/revb1/find_nets.py`` first finds the nets of the identity's read
decode in revision B's routed netlist, by their function over the bridge's
registers, and proves each over all their values.

The router lays every net it routes in whole, so a net that gains or loses a load
loses all its old wires. A net may change only if its wires lie on Metal1 to Metal3,
the edit step reads a value from a buffered copy of a register's output where the
output's own net reaches Metal4, and a spare is taken only if its tie nets lie on
Metal1 to Metal3 too. The one exception is bit 0 of Q at the slice's stage 4,
whose loads must move, and the edit step names it when its Metal4 wire goes. The
held nets are never read back as special nets: only the changed nets' entries of
the routing session's DEF are used.

Each step takes seconds (both levels and their views build in about 80 s). In the
recorded runs the slice routed 6.3 mm of wire for its 36 nets and the top 0.66 mm
for its 9, and the router's repair passes cleared the 7 and 9 violations of its
first pass.

Revision C (release 3.0)
------------------------

Revision C is the 7.5 ns grade of revision B1 (Downhaul-RSW plan, Revision C). Both
levels are laid out again from revision C's RTL, which ``make
downhaul_rsw_revc-src`` builds by applying ``eco/revc.patch`` to a copy of the
source after ECO 1's and revision B1's patches. The stage scripts are in
``flow/rsw_slice_revc/`` and ``flow/downhaul_rsw_revc/``, the procedures that both
levels share in ``flow/revc/``, and the make rules in ``flow/revc.mk``. Each
``setup.tcl`` sources revision B's setup of its level and then sets what differs.
A stage that does not change is a link to revision B's script. A script finds its
setup beside the path it was started from, so a linked script reads revision C's
settings. The builds are ``build/rsw_slice_revc/`` and ``build/downhaul_rsw_revc/``.

The slice is built first. The top synthesizes against the revision C slice's slow
view and reads its views in every stage (``SLICE_VIEWS``). The table gives what each
stage changes against revision B. A stage marked linked runs revision B's script.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Stage
     - Slice
     - Top
   * - synthesis
     - revision C's RTL and ``constraints/rsw_slice_revc.func.sdc``
     - revision C's RTL and ``constraints/downhaul_rsw_revc.func.sdc``, with the
       revision C slice's view
   * - floorplan
     - the die of release 2.1's routed slice, with no sizing for utilization
     - linked, with the pins of release 2.1's routed top
   * - power grid
     - linked
     - linked
   * - placement
     - ``sg13g2_buf_4`` port buffers on the request and pool outputs
     - linked
   * - clock tree
     - slot clock gates moved to their registers, a buffer at each gate of a shared
       enable net
     - hold repair with the pool output chains held out
   * - routing
     - late spare groups, a database at global route
     - each ring bank's ``B_CLK`` offset set at global route and again on the
       extracted wires, a 0.8 ns transition limit in the repairs, diodes beside
       the slice inputs with distant drivers, late spare groups, a database at
       global route, hold repair with the pool output chains held out
   * - hold in each mode
     - linked
     - in func, a 0.8 ns transition limit, a setup repair that aims 0.35 ns above
       zero and diodes for new drivers. In every mode, hold repair with the pool
       output chains held out and an antenna repair after it
   * - finish, reports, views
     - linked
     - linked

The functional constraints are revision C's at both levels, and the shift and
capture modes keep revision B's files. The hold margins of each mode are revision
B's. The layouts that were signed off were built by the flow of commit 50c9bc5
(slice) and of commit 4f50de9 (top), and the figures that the fixes below gave are
in the plan (Downhaul-RSW plan, Revision C, Closure) and in ``runs/revc_closure``,
``runs/rsw_slice_revc`` and ``runs/downhaul_rsw_revc``.

Kept outline
~~~~~~~~~~~~

Revision C is a drop-in for release 2.1, so the slice keeps release 2.1's die. The
floorplan reads the die area from ``build/rsw_slice_revb1/7_finish.def`` and keeps
the core margins of every release, where revision B sized the core for 53% of the
synthesized cells. The second output register added cells, and the script prints
the utilization that results. The pins are copied as in revision B, from the
floorplan of release 1.2's slice. The top's outline follows from the slice's, so it
is release 2.1's as well, and its pins and pin order are copied from release 2.1's
routed DEF.

``make rsw_slice_revc-check-floorplan`` runs the floorplan check with the kept DEF.
The die must then equal the kept one, and utilization is reported instead of held
to 53%. ``make test-check-floorplan-kept`` gives the check the top's die as the kept
outline and sees it fail with ``die differs from the kept outline``.

Slot clock gates and port buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placer left the window slots' clock gates far from their registers, and the
tree then put them near its root, 0.7 ns ahead of the registers, where their
enables lose that time. Before the tree is built, the slice's clock stage moves each
``sg13g2_slgcp_1`` to the centre of the registers that it drives. An enable net that
drives more than one gate then gets an ``sg13g2_buf_2`` beside each gate, and the
cells are legalized again. The stage prints both counts.

The request and pool outputs leave the slice onto the top's long routes. At 7.5 ns
a single-drive port buffer there costs about 0.3 ns, so the placement stage
replaces the driver of every ``fetch_req_*`` and ``pool_*`` port by an
``sg13g2_buf_4`` (``strong_outputs`` and ``output_port_buffer`` in the setup).

Global-route database and path classes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routing stage of each level saves a database at global route (``6_global``),
after the repair on the global routes and the incremental route of what it changed,
and before antennas, fill and the detailed route. The parasitics of the global
routes are written with it by ``estimate_parasitics -global_routing -spef_file``,
one file for each corner loaded (``6_global_slow.spef`` and ``6_global_fast.spef``).

``flow/revc/path_classes.tcl`` reports each path class of
``flow/revc/path_classes.csv`` at a stage: the worst setup at slow and the worst
hold at slow and at fast, with the setup path's ends, and every endpoint group under
5% of the period. Objects are matched by regular expression on their flat names, and
a class that matches nothing stops the report (``make test-revc-path-classes``). The
report reads the stage's SPEF, one for each corner where the stage wrote two, and
estimates from placement where it has none. ``make rsw_slice_revc-paths`` and
``downhaul_rsw_revc-paths`` report at placement and after the tree, and
``-routed-paths`` at global route and after the finish. ``make revc-closure`` runs both routed reports
and ``flow/revc/closure_table.py``, which writes the classes at global route and
after routing beside the trial's, with each ring bank's pair, to
``build/revc_closure.rst``.

Bank offsets
~~~~~~~~~~~~

Each ring bank's ``B_CLK`` offset moves slack between its DOUT capture and its
address and enable inputs, and their sum does not depend on it (Downhaul-RSW plan,
Revision C, The bank pair). The offsets are therefore set at global route, bank by
bank, in the top's routing stage:

* After the first setup repair on the global routes, each bank's pair is written to
  ``reports/6_global.bank_pairs_before.csv``, and its offset is planned at
  o_now + (S_dout - (S_addr - 0.3)) / 2, from the mean register arrival. Sign-off
  read the routed grant paths 0.26 to 0.36 ns slower than the flow's extraction
  (1.3 to 1.7 mm routes at 1.12 times the capacitance) and DOUT's short route about
  as the flow did, so the address slack is taken 0.3 ns lower
  (``address_pessimism``).
* A band's two banks share the channel buffer. The channel follows the earlier bank,
  by taking out the delay buffers in front of the channel buffer or putting
  ``sg13g2_buf_2`` delay buffers in, and the later bank gets delay buffers at its
  own pin. A buffer stays only where it brings the pin nearer its offset, since one
  of 0.1 to 0.33 ns would otherwise turn a bank that is a little early into one that
  is late.
* A channel with no delay left to take out cannot come earlier, and its banks'
  offsets are then raised to its arrival.
* The planned offsets are written to ``reports/6_global.bank_offsets.csv`` (bank,
  balance, offset). Setup and hold are repaired again, and the pairs after the
  repair go to ``reports/6_global.bank_pairs.csv``.

After the detailed route the stage extracts, and revision B's branch tuning runs on
the extracted wires for ``A_CLK`` alone. Each bank is then brought to its planned
offset again in the same way. The own checks (``make own-checks-revc``) build the
skew schedule from revision B's with one row for each bank, taken from the CSV by
``scripts/bank_schedule.py``, and the clock check holds each routed ``B_CLK`` pin
within 150 ps of its own offset.

Pool output hold
~~~~~~~~~~~~~~~~

In sessions with both corners loaded, the top's hold repair put delay buffers on
every pool output net, stage after stage, and turned 82 of the 88 pool port buffers
into delay cells. Without them each saved stage read about +0.2 ns of hold at the
fast corner, and they cost up to 0.5 ns of the outputs' setup at slow. The top's
``repair_hold`` now wraps every hold repair, in the clock, routing and mode stages.
It follows each pool output port back to its slice pin through the buffers and
delay cells on the way, marks those nets and cells ``dont_touch`` for the repair and
releases them after. Sign-off judges the pool outputs' hold at each corner. The
ready inputs keep their repair at the top's port, and the slice's hold repair is
revision B's.

Grant path slew and routed setup margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off times setup at slow with the extraction's maximum RC, 1.12 times the
nominal capacitance. In an earlier layout a grant path into ``u_bank_l2_1``'s
``B_ADDR`` read +0.16 ns in the flow and -0.10 ns at sign-off. Its last gate, a
``nand4_1``, drove the 1.3 mm route with a 2 ns slew (1.6 ns of delay), and the
repair left it, since the flow read its slew under the kit's limit. Two changes
follow at the top:

* The repairs at global route and on the routed design ask for 0.8 ns of
  transition at most (``repair_max_slew``, set with ``set_max_transition`` on the
  design before ``repair_design``), so that such a gate gets a buffer.
* The functional mode stage repairs setup on the routed design to 0.35 ns above
  zero (``routed_setup_margin``). With 0.2 ns another grant path read +0.23 ns in
  the flow and -0.03 ns at sign-off. The earlier repairs keep no margin.

Slice input diodes
~~~~~~~~~~~~~~~~~~

Sign-off's antenna check credits a driver's diffusion only from the layer where
the route joins it, while the flow's check credits it from the start. On an earlier
layout three nets into ``u_slice0``'s ``fetch_word`` pins broke the cumulative rule
at sign-off (up to 438 against 200), where the flow found none. The top's routing
stage therefore puts a ``sg13g2_antennanp`` beside every slice input whose driver
stands more than 100 um away (``diode_reach``), outside the slice in the pin's row,
1 um from its edge. They go in at global route, after the hold repair, so that the
detailed route joins each to its pin below Metal4. A diode added to a routed net
was joined over Metal5 and left the rule broken on Metal4. The functional mode
stage adds one where a repair has given a net a new, distant driver. Every mode
stage then repairs antennas before the detailed route, since the setup repair with
its margin rebuffers long nets into the slices' inputs, whose new routes broke the
rule at sign-off (up to 4.4 times the ratio at ``u_slice0/fetch_word_tag[7]``)
with no repair after them. Clock pins and nets that already have a diode are left
out.

Late spare groups
~~~~~~~~~~~~~~~~~

Repair after placement adds buffers where the placed spare groups may not reach,
such as beside a slice pin. ``cover_late_spare_reach`` (``flow/revc/spares.tcl``)
runs after each such repair and before the cells are legalized for routing: at
global route at both levels, after the slice's hold repair on the extracted wires,
and after the top's shift-mode hold repair. It puts a whole group beside each logic
cell that has none within the reach (200 um in the slice, 250 um at the top),
numbered after the groups already placed, and fixes it with the others. The spare
check of the own checks reads the routed layouts as before.

Make targets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Work
   * - ``rsw_slice_revc-synth``, ``-place``, ``-clock``, ``-route``, ``-finish``
     - the slice's stages, with the modes' stages before the finish
   * - ``rsw_slice_revc-reports``, ``-gds``, ``-views``
     - reports of each mode, the merged GDS, the abstract and the timing views of
       each corner
   * - ``rsw_slice_revc-equiv``
     - equivalence of the placed netlist with revision C's RTL
   * - ``rsw_slice_revc-check-floorplan``
     - the floorplan check with the kept outline
   * - ``rsw_slice_revc-early``
     - early sign-off on the placed DEF
   * - ``rsw_slice_revc-paths``, ``-routed-paths``
     - path classes at placement and after the tree, and at global route and after
       the finish
   * - ``rsw_slice_revc-picture``, ``-final-picture``
     - pictures of the placed and the finished slice
   * - ``downhaul_rsw_revc-synth`` to ``-views``, ``-early``, ``-paths``,
       ``-routed-paths``, ``-picture``
     - the same for the top, on revision C's slice views
   * - ``downhaul_rsw_revc-final-picture``
     - the finished top's picture, copied to ``runs/downhaul_rsw_revc_final.png``
   * - ``signoff-rsw_slice_revc``, ``signoff-downhaul_rsw_revc``
     - sign-off of one level, judged against ``runs/signoff.csv``
   * - ``record-rsw_slice_revc``, ``record-downhaul_rsw_revc``
     - the same, with the level's figures written as the new record
   * - ``own-checks-revc``
     - the project's own checks on both routed levels, with revision C's functional
       constraints and each bank's offset from global route, in ``build/checks/revc``
   * - ``skew-schedule-revc``
     - ``doc/skew_schedule_revc.rst`` from the last ``own-checks-revc``
   * - ``revc-closure``
     - the closure tables, ``build/revc_closure.rst``
   * - ``revc-unit-pictures``
     - the finished layouts' cells coloured by unit, with the spare groups ringed
       (``runs/rsw_slice_revc_units.png``, ``runs/downhaul_rsw_revc_units.png``)
   * - ``revc-trial``
     - the trial below

Release 3.0's ``make signoff`` judged revision C's two levels and ran
``own-checks-revc`` (Revision C1 below has the current targets). The sign-off configurations are
``signoff/rsw_slice_revc.toml`` and ``signoff/downhaul_rsw_revc.toml``, whose frozen
starts are release 2.1's routed layouts.

The trial
~~~~~~~~~

Before the RTL change, both levels were synthesized, placed and given their trees at
7.5 ns with revision B1's RTL, through links to revision B's stage scripts and a
``setup.tcl`` that named the new constraints (``make revc-trial``, recorded in
``runs/revc_trial``). The top read release 2.1's slice views. The trial stopped
after the clock tree, and ``flow/revc/path_table.py`` wrote its table beside the
same classes on release 2.1's routed layouts. Its failing and near classes led to
the fixes above (Downhaul-RSW plan, Revision C, The trial).

Revision C1
-----------

Revision C1's top is laid out from RTL with revision C's stage scripts, which
``flow/downhaul_rsw_revc1`` links. Its ``setup.tcl`` reads revision C's, names
``constraints/downhaul_rsw_revc1.func.sdc`` for synthesis, the stages and the
functional mode, and replaces ``clock_mux_copies``. The slice is revision C's
build, and the top reads its views (Downhaul-RSW plan, Revision C1).

Clock mux copies
~~~~~~~~~~~~~~~~

The bank branches' tuning and the scan clock's tuning put their root delays in
front of each clock mux and every copy that the tree builder made of it. Revision
C's procedure took a copy to be a mux of the same master on the same input net. On
revision C1's netlist the tree builder's copy of the ``clk_core`` mux was an
``sg13g2_mux2_1`` on a leaf buffer of its own, so the root delay went in behind
the ``sg13g2_mux2_2`` alone:

================================== ========================== ==========================
Routed top, flow's extraction      Copy missed                Copy found
================================== ========================== ==========================
Top clk_core registers             2.469 to 3.038 ns          2.546 to 2.823 ns
Through the hierarchy, skew        0.568 ns                   0.277 ns
Worst setup, func                  -0.08 ns (``pool2_ready``) +0.10 ns (``pool0_ready``)
Worst hold, func                   +0.12 ns                   +0.13 ns
================================== ========================== ==========================

The copy is now found by the nets that its inputs and select come from, through
buffers and inverters. Revision C's procedure stays as it is for release 3.0,
whose copy had the mux's master.

Make targets
~~~~~~~~~~~~

``downhaul_rsw_revc1-synth`` to ``-views``, ``-early``, ``-paths``,
``-routed-paths``, ``-picture`` and ``-final-picture`` do for revision C1's top what
the ``downhaul_rsw_revc`` targets do, and ``signoff-downhaul_rsw_revc1``,
``record-downhaul_rsw_revc1`` and ``own-checks-revc1`` (in ``build/checks/revc1``)
judge it. ``make signoff`` judges ``rsw_slice_revc`` and ``downhaul_rsw_revc1`` and
runs ``own-checks-revc1``. ``make signoff-releases`` judges releases 1.0 to 3.0,
with release 3.0's top on the same slice, and ``make handoff`` writes release 3.1
(``HANDOFF_RELEASE=3.0`` and ``2.1`` write the earlier ones).
