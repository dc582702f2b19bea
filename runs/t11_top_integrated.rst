T11: the top with the closure changes together
================================================

Run T11 builds the top from synthesis to global route on the flow that
holds the planned trunk and one tree target of run C1, the bank write
entries in the band of run T10 and the test_mode repair, with the
partition's clock-tree views of run P12 (``make global-route-bitonto_rrb
ABSTRACT_SOURCE=9_cts``, in a build folder of its own). It stops after
global route, as overflow remains. The partition views of P12 came from a
netlist whose ingress had lost its clock gates (see run P13), so the die
was 565.056 x 258.66 um, wider than the 552.96 x 255.96 um of T4.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - T6
     - T10
     - T11
   * - Global route overflow, total (M2 / M4 / M6)
     - 802 (310 / 313 / 143)
     - 9,768 (3,019 / 3,576 / 2,803)
     - 8,091 (2,253 / 3,131 / 2,434)
   * - Setup at SS, worst / total, at global route
     - -1,152.6 / -986,292 ps
     - -1,163.6 / -383,726 ps
     - -938.3 / -121,955 ps
   * - Hold at SS at global route
     - -38.1 ps
     - -90.3 ps
     - -43.3 ps
   * - Hold buffers after the tree, func / shift
     - 24,444 / 100
     - 22,292 / 83
     - 18,244 / 1,604
   * - Delay buffers of the tree levelling
     - delay chains of the old balancing
     - not run
     - 753 (targets 544.5 ps, groups 537.1 to 595.8 ps)

The overflow sits in the band at the column boundaries, as in T10. The
horizontal layers there carry the broadcasts, the read-return chains and
the entries' own wiring, and M7 is the top layer that the limits allow.

Worst paths at global route
---------------------------

The worst core_clk endpoint is a scan input::

   scan_lockup0/Q (DLLx3_ASAP7_75t_SL)          82.6  1192.0
   u_pool_bus/u_column3/pr_slot[1]_reg/SI      844.1  2036.1
   slack (VIOLATED)                                    -938.3

The top's lockup latch between its cfg_clk and core_clk chain segments
drives the next chain flop across the die over an unbuffered wire. The
next paths are the register bus into ports 2 and 3 from the west end
(``csr_wdata`` -533.3 ps), the core chains' ``scan_out`` pins in ``func``
(-341.1 ps), ``egr_ready`` into the partitions (-295.6 ps), and in cfg_clk
the AXI4-Lite read data from ``u_clock_root/axi_core_rst_n_reg`` (-146.2
ps). The receive chains' ``scan_out[4N+4]`` miss the whole receive period
by 53 to 236 ps. None of these was repaired or routed in detail.

T12: the same top on P15's views
---------------------------------

Run T12 repeats T11 on the clock-tree views of run P15, whose netlist keeps
the ingress unit's gates. The die is then 552.96 x 255.96 um (141,536 um2),
within the goal. At global route the overflow is 6,951 (M2 1,790, M4
2,939, M6 1,935), the setup before repair -1,414.7 ps and the total -91,065 ps, hold
-57.2 ps, with 17,047 and 1,682 hold buffers after the tree and 757 delay
buffers in the levelling. The worst paths were not read, and the run was
not repaired or routed in detail.

Open
----

The top does not route. Its band needs fewer horizontal wires per column
boundary than the broadcasts, the returns and the entries take together,
which calls for a change of the pool's structure that this run does not
make. The lockup latch placement, the shift hold buffers on scan inputs
and outputs and the register bus budget are each open with the figures
above.
