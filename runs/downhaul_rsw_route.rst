Top clock tree, routing and extraction
======================================

This run took the top ``downhaul_rsw`` from its placement to a routed, extracted
database and a merged GDS, with the slice views that the slice flow wrote from its
routed database (outline 1,218.24 x 820.26 um, die of the top 2,218.08 x 3,447.36 um).
An earlier trial of the same stages had routed clean but left the clock schedule, the
hold after extraction, the slice antennas and the supply drop open. Figures at the
slice boundary rest on the slice's timing views.

Cause and fix
-------------

The tree builder took the ring banks' ``B_CLK`` and ``A_CLK`` pins as ordinary sinks
and balanced them with the registers, because it ignores latencies set on pins. The
flat check put ``B_CLK`` 0.50 ns after the mean register arrival instead of 0.40 ns
before it. The clock stage now takes the bank clock pins off their nets before the
tree is built and gives each scheduled group a branch of its own from its clock mux:
a root buffer beside the mux and one buffer in each band's channel that drives both
banks. Early bands get delay buffers in front of their channel buffer. Where a branch
cannot come early enough, the register tree is delayed at its root instead. Each
slice's clock pin then gets buffers until its registers, the pin arrival plus the
insertion delay of the slice's slow timing view, meet the mean of the top's
``clk_core`` registers.

Three further faults showed on the way:

- The long branch wires came out up to 0.23 ns faster once routed than the placement
  estimate had them. The routing stage therefore extracts, tunes the branches again,
  repairs slew (with margins for sign-off's maximum RC) and hold on the extracted
  parasitics, and routes the changes incrementally.
- With a newer slice placement, the registers behind ``u_crossbar.g_capture[1]``'s
  clock gate arrived at 3.50 ns against a mean of 2.66 ns, because the gate had been
  placed 600 um from them. Clock gates are now moved to the centre of their registers
  before the tree is built. The tree builder also copied the ``clk_adc`` mux
  (``clone_1_u_adc_clock_mux_u_cell``), so that the delay at the tree's root reached
  only half of the packer registers (1.12 and 1.95 ns). The root delay now goes in
  behind every copy of the mux.
- The GDS merge built the slice's 1P macro from the 2P macro's leaf cells of the same
  names, and the first fold of renamed cells dropped most instances inside the slice.
  Sign-off's LVS said ``1 macros differ from their own GDS files: rsw_slice`` and DRC
  found 2,700 Metal2 markers inside the slices. The slice's cell is now copied again
  from its own GDS after the merge, and only copies drawn exactly like a kit cell are
  folded. The 1P macro must keep its own name, or the decks check inside it and find
  8,192 ``metal1_pin_Offgrid`` markers in its drawing. The slice cell then holds
  287,041 instances, as its GDS does, and an XOR of five 60 um windows is empty.

A first sign-off of the timing groups failed hold in shift mode only:

.. code-block:: text

   fail hold/shift/slow_1p08V_125C: -0.84182 ns (at least 0), u_bridge.held_wdata[2]$_DFF_P_/Q
        to u_bridge.cfg_wdata[2]$_DFF_P_/D; 80 of 4967 endpoints miss, by 37.32 ns in all
   fail output_hold/shift/slow_1p08V_125C: -0.11372 ns (at least 0), u_ring_node.out_data[7]$_DFF_PP0_/Q
        to reg_ring_out_data[7]; 8 of 11 endpoints miss
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk

In shift mode every domain runs on ``scan_clk``, and the ``clk_ring`` tree (0.94 ns)
launches into the ``clk_core`` tree at the chain hops and the bridge. The routing
stage now also replaces its constraints with the shift mode's and repairs hold there,
and ``scan_clk``, which ``buffer_ports`` skips under case analysis, gets its port
buffer by hand. The same run needed an ``[[allow]]`` entry for the four lockup latches
and ``[[crossing]]`` entries for the bridge and the pointer synchronizers.

Other changes: 61 slice outputs that drive two or more loads get a ``sg13g2_buf_8``
beside the pin (``fetch_req_valid`` had driven eight loads with a slew of 1.15 ns),
and 951 ``sg13g2_antennanp`` diodes sit beside the slice inputs and beside the gates
that slice outputs drive.

Results
-------

Slow corner unless stated. Flat figures come from the clock-tree check with the
slices read from their own netlists and parasitics.

============================================== ======================= ======================
Figure                                         Trial                   This run
============================================== ======================= ======================
``clk_core`` registers, flat (ns)              2.399 to 3.236          2.331 to 2.577
Skew through the hierarchy (limit 0.8 ns)      0.84 ns                 0.247 ns
Insertion through the hierarchy (limit 5.1 ns) 3.24 ns                 2.58 ns
``B_CLK`` offset (planned -0.40 ns)            +0.50 ns                -0.384 to -0.341 ns
``A_CLK`` offset (planned -0.50 ns)            -0.22 ns                -0.470 to -0.457 ns
Slice ``A_CLK`` offset (planned -0.30 ns)      -0.39 ns                -0.275 to -0.271 ns
Setup WNS, functional                          +0.56 ns (tree)         +0.65 ns (extracted)
Hold, extracted                                -0.37 ns (``B_ADDR``)   +0.13 ns functional,
                                                                       +0.12 ns shift
Worst hold at a ring bank input                                        +0.173 ns (fast)
Hold buffers                                                           955 cells, 3.89% of
                                                                       cell area
Router violations, antenna violations          0, 0                    0, 0
Static drop, VDD and VSS (estimate)            not run                 0.21%, 0.18%
============================================== ======================= ======================

Scheduled pin groups against the mean register arrival that the clock-tree check
takes for them: the top's own ``clk_core`` registers (2.401 ns) for ``B_CLK``, the
packer registers (2.132 ns) for ``A_CLK``, and each slice's registers for its
coefficient banks. The planned latency is that mean plus the planned offset.

=============================================== ======= ========== ======================= ===========
Group                                           Pins    Planned    Routed (mean)           Worst
                                                        (ns)       (ns)                    difference
=============================================== ======= ========== ======================= ===========
``u_bank_*.u_sram/B_CLK``                       8       2.001      2.017 to 2.059 (2.043)  +0.059 ns
``u_bank_*.u_sram/A_CLK``                       8       1.632      1.662 to 1.675 (1.669)  +0.043 ns
Slice coefficient banks' ``A_CLK``              8       2.156      2.145 to 2.238 (2.183)  +0.029 ns
=============================================== ======= ========== ======================= ===========

Not checked
-----------

- The supply drop above is the flow's own estimate, with inputs toggling in a tenth
  of the cycles and each slice drawing the 19 mW that its finish reported. Sign-off
  measures it on the testbench's workload.
- The insertion delay is lower than the plan's 4.0 ns for the top's registers,
  because the slice's own insertion came out at about 1.57 ns. Only the balance is
  held.
- ``A_CLK`` lands about 0.04 ns late in every band, which delay buffers cannot pull
  in. It stays within the 150 ps of the schedule.
