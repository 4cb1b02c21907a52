First placement of the full netlist
===================================

The synthesized netlist of the complete RTL (39,670 cells, 6,863 registers,
four hypotheses) was taken through the floorplan, scan replacement, global
placement, resizing and detailed placement on 8 threads, with the plan's first
die of 2,510 x 2,050 um. Global placement was reached in about 40 seconds.
The rows are in ``runs/layout.csv`` and the placed layout is
``runs/layout_placed.png``. Slack is the worst of the slow and fast corners,
on estimated wires. The early sign-off run on the global placement passed its
exceptions, constrained, sdc and tap checks.

Scan chain balance
------------------

The first placement stitched one chain for each clock domain's share of the
registers. The clk_core domain took six chains of 948 flops, clk_sym one of
705 and clk_cfg one of 465, so the clk_cfg chain was 46% short of the mean of
857 and the balance target of 25% was missed. No split of eight chains that
keeps every domain apart comes within 25% of the mean at these domain sizes.

The stitcher now tries each set of small domains as guests of the largest
one. It takes the fewest guests that bring every chain within 25% of the mean
length. Here clk_cfg joins the end of the last clk_core chain behind a lockup
latch (sky130_fd_sc_hd__dlxtn_1, enabled by the clk_core branch), and clk_core
then spreads over seven chains.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Chains
     - Before
     - After
   * - clk_core
     - 6 x 948
     - 6 x 879, 1 x 875 with clk_cfg
   * - clk_sym
     - 1 x 705
     - 1 x 705
   * - clk_cfg
     - 1 x 465
     - behind a lockup latch
   * - Furthest from the mean
     - 46%
     - 18%

The floorplan check on the placed DEF then reports::

  check_floorplan: scan chain balance: ok (705 to 879 flops, 18% from the mean, target 25%)
  check_floorplan: scan chains one domain each, or joined by a lockup latch: ok (chain 7: 2 domains)
  check_floorplan: no chain ends on a synchronizer's first stage: ok

The nine registers of the clock and reset sequencer (``u_clocks``) are not
replaced, because they drive the domains' asynchronous resets and the gate
enables and must run on in shift mode.

What failed or went unchecked
-----------------------------

- Utilization is 45.8% after global placement, over the target of 45%. The
  floorplan generator's estimate for this netlist is 46.0%, and a die 50 um
  higher (2,510 x 2,100 um) would meet the target. The die is left at the
  plan's size until the RTL is frozen.
- The clock tree stage ran with the stock settings for reference only. It was
  not given the trunk's distribution net as its root, and reached a latency of
  4.45 to 4.61 ns against the specification's limit of 3.0 ns, so its slack is
  not a result.
- Routing, DRC and IR drop were not reached.
