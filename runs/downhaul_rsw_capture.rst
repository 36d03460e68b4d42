Capture mode on release 1.1's top
=================================

Releases 1.0 and 1.1 timed functional and shift modes only. Release 1.2 adds capture
mode (Downhaul-RSW plan, Test modes) and, before choosing any fix, timed it on
release 1.1's routed top (``build/downhaul_rsw_eco1/8_eco``) at every corner, in two
ways:

* sign-off's timing checks with the capture constraints and the slice's views of all
  three modes (``signoff run ... --only timing`` on a copy of the ECO 1 configuration
  with the capture mode added), and
* the own flat diagnosis, ``make check-capture-paths-downhaul_rsw
  TOP_CHECK_BUILD=build/downhaul_rsw_eco1 TOP_CHECK_STAGE=8_eco``, which reads every
  slice copy from its own netlist and parasitics, takes the worst hold and setup path
  to each of the 67,688 endpoints, and sorts them by class.

The slice
---------

The slice keeps release 1.0's layout (commit 91232c8). Its first sign-off with the
capture mode left ``scan_en`` free, as the top's does. Timing passed, with +0.022 ns
of capture hold at the fast corner on ``scan_en`` into ``u_cfg.cfg_rdata[3]``, but
``electrical`` failed:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

The released slice drives two ``SCE`` pins straight from its ``scan_en`` port. A
buffer would change the slice's layout, which release 1.2 keeps, and while the slice
is open the top's ``levels`` check leaves every top open. The slice's port is driven
by the top's tree, not by the tester, so its capture mode now holds ``scan_en`` at
0, as the capture edge sees it. Its capture view is still written with ``scan_en``
free, so the change is timed at the top into every slice pin. The recorded run
(``make signoff-rsw_slice``) then said SIGNOFF PASS in all three modes:

.. list-table:: Slice sign-off in ns
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - +0.486
     - +1.699
     - +0.386
     - +0.218
     - +0.114
   * - shift
     - +13.044
     - +16.539
     - +0.386
     - +0.214
     - +0.110
   * - capture
     - +13.044
     - +16.539
     - +0.386
     - +0.214
     - +0.110

Sign-off of the top
-------------------

Only the fast corner misses, on one path:

.. code-block:: text

   fail hold/capture/fast_1p32V_m40C: -0.015822 ns (at least 0), scan_en to u_slice3/scan_en;
        1 of 7833 endpoints miss, by 0.01582 ns in all

.. list-table:: Sign-off slack on release 1.1 in ns
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - +0.498
     - +1.824
     - +0.319
     - +0.216
     - +0.113
   * - shift
     - +10.755
     - +15.572
     - +0.319
     - +0.216
     - +0.130
   * - capture
     - +9.481
     - +15.058
     - +0.175
     - +0.054
     - **-0.016**

Paths by class
--------------

Worst hold slack at the fast corner in the flat diagnosis, with the slow corner
beside it. A crossing is a path between registers that run on different functional
clocks, although in capture mode both run on ``scan_clk``. A scan hop ends on a
lockup latch or a scan input.

.. list-table:: Flat capture hold on release 1.1 in ns
   :header-rows: 1

   * - Class
     - Endpoints
     - Fast
     - Slow
     - Worst path at fast
   * - ``clk_adc`` into ``clk_core``
     - 52
     - +0.262
     - +0.805
     - ``u_packer_l2.filled`` to its synchronizer's first stage
   * - ``clk_ring`` into ``clk_core``
     - 57
     - +0.269
     - +0.810
     - ``u_bridge.held_address[12]`` to ``u_bridge.cfg_valid[3]``
   * - ``clk_core`` into ``clk_ring``
     - 8
     - +0.428
     - +1.087
     - ``u_bridge.acknowledge`` to its synchronizer
   * - scan hops between domains
     - 4
     - +19.957
     - +20.086
     - into the lockup latches, open while ``scan_clk`` is low
   * - ring banks, port A inputs
     - 344
     - +0.144
     - +0.313
     - ``u_packer_l5.write_pointer[3]`` to ``u_bank_l5_0`` ``A_ADDR[2]``
   * - ring banks, port B inputs
     - 88
     - +0.252
     - +0.731
     - a request queue entry to a bank's port B
   * - ring banks, DOUT to capture registers
     - 256
     - +2.069
     - +5.736
     - ``u_bank_l5_0`` ``B_DOUT[6]``
   * - top into a slice
     - 7,308
     - +0.248
     - +0.776
     - ``u_pointer_route1.band_wptr_live[1]`` into ``u_slice1``
   * - a slice into the top
     - 16
     - +0.410
     - +0.875
     - ``u_slice1`` ``cfg_rdata[28]``
   * - inside a slice
     - 27,120
     - +0.128
     - +0.385
     - ``g_context[0]`` to ``g_context[3]`` request words
   * - within one top domain
     - 4,003
     - +0.131
     - +0.386
     - ``u_packer_e6.filled`` into its lockup latch
   * - ``scan_en`` from the port
     - 19,422
     - **+0.019**
     - +0.164
     - ``scan_en`` to ``u_slice3`` ``u_cfg.cfg_rdata[3]`` ``SCE``
   * - resets (removal)
     - 8,724
     - +0.352
     - +0.922
     - ``rst_core_n`` to ``u_slice3``'s reset synchronizer
   * - other ports
     - 286
     - +0.133
     - +0.516
     - ``u_ring_node.out_data[2]`` to ``reg_ring_out_data``

Worst setup slack is +9.869 ns at the slow corner, on ``scan_en`` into the test
enable of a clock gate in ``u_slice1``, so after the tester's 20 ns the ``scan_en``
tree has about 10 ns in hand.

Insertion
---------

Late ``scan_clk`` arrival in capture mode, in ns (minimum, mean and maximum):

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Fast
     - Slow
   * - ``clk_core`` registers
     - 1,870
     - 1.228 / 1.272 / 1.320
     - 2.788 / 2.897 / 3.015
   * - ``clk_adc`` registers
     - 259
     - 0.857 / 0.895 / 0.926
     - 1.952 / 2.042 / 2.121
   * - ``clk_ring`` registers
     - 129
     - 0.909 / 0.912 / 0.915
     - 2.044 / 2.053 / 2.064
   * - ring banks ``A_CLK``
     - 8
     - 0.697 / 0.700 / 0.701
     - 1.594 / 1.596 / 1.598
   * - ring banks ``B_CLK``
     - 8
     - 1.113 / 1.145 / 1.157
     - 2.457 / 2.534 / 2.561
   * - slice ``scan_clk`` pins, ``u_slice0`` to ``u_slice3``
     - 4
     - 0.640, 0.640, 0.652, 0.650
     - 1.383, 1.379, 1.399, 1.398
   * - registers inside ``u_slice0`` to ``u_slice3``
     - 4 x 4,190
     - 1.227 to 1.303, means 1.261 to 1.273
     - 2.703 to 2.881, means 2.792 to 2.813

Cause
-----

The domains are not balanced against each other in scan mode. Release 1.0 balanced
the slices' ``scan_clk`` pins against the top's ``clk_core`` registers, which now
agree within 10 ps of mean arrival, but the ``clk_adc`` and ``clk_ring`` registers
see ``scan_clk`` about 0.37 ns earlier at the fast corner (0.85 ns at slow). Every
crossing into ``clk_core`` therefore launches ahead of its capture. Their data paths
are long enough: the worst holds by 0.262 ns. Insertion is not the cause of any miss.

The miss is a short data path. ``scan_en`` reaches ``u_slice3``'s pin through two
inverters of the top's tree (0.047 ns at fast), and inside the slice the port net
drives two scan flip-flops' ``SCE`` pins directly. A first slice sign-off whose
capture mode left ``scan_en`` free reported that port too (``port_buffers: 1 ports
meet logic with no buffer or pad between: scan_en``). Those flip-flops see
``scan_clk`` 0.12 ns after the mean register arrival, from which the tester's
``scan_en`` budget counts. The slice view asks 0.494 ns of hold after the clock at
its pin, and the path misses that by 0.016 ns. The other slices' pins are fed through three to five more stages
and hold by 0.69 to 1.27 ns. Flat timing reads the same path at +0.019 ns, and the
layout stage's own extraction at +0.013 ns: the slice view is the more pessimistic.

Hold cells on the crossings would fix nothing that misses, and delay on a mux's
``scan_clk`` input would move a domain to mend a data path. The fix chosen is a
delay cell on ``u_slice3``'s ``scan_en`` feed (``runs/downhaul_rsw_eco2``).
