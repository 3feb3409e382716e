Trial of release 1.2's RTL at 0.723 ns
======================================

Before any RTL change for release 2.0 we synthesized and placed release 1.2's RTL (``2f00342``) with the
constraints at 0.723 ns, on release 1.2's floorplan (188.5 x 300.2 um), with the scan flops swapped in,
the clock gates of the RTL, 5% OCV and 26 ps of setup uncertainty. The run is ``make grt`` and ``make
global-route`` at ``517bb0d``, then ``make path-classes`` on the placement, which groups the failing
endpoints in ``func`` (``scan_en`` and ``scan_mode`` held at 0) by start and end register.

Synthesis gave 50,209 cells, 14,988 of them flops, with 9.8% SLVT. The placed design missed by 44.1 ps at
SS in 35 endpoints (TNS -414 ps), and by 106.8 ps in 53 endpoints (TNS -789 ps) on a global route of the
same placement, before any setup repair. The flow's own timing report of the placement reads -123.9 ps,
because in its mode ``scan_mode`` is free and timed from the clock edge through the reset bypass, a path
that exists in no sign-off mode.

Path classes
------------

.. code-block:: text

   placement
   Worst (ps)  Ends Depth  Start -> end
        -44.1     5    12  u_out.pipe_en_copy -> u_blend.skip_x
        -43.8     1    11  u_sync.second_stage -> u_tile_in.in_frame
        -36.0     2     7  u_config.held_from_table -> u_config.queue
        -24.0     6    23  u_hfilter.g_channel.g_product.u_mul.product -> u_hfilter.pair
        -13.6     1    19  u_sync.second_stage -> u_config.queue_tail
        -13.2     1    19  u_sync.second_stage -> u_config.queue_head
         -9.9     3    21  u_vfilter.g_channel.g_product.u_mul.product -> u_vfilter.pair
         -9.3     4    11  u_out.pipe_en_copy -> u_blend.skip_y
         -8.4     5    15  u_hfilter.coef -> u_hfilter.g_channel.g_product.u_mul.low_product
         -6.0     2    16  u_blend.head -> u_blend.g_channel.u_mul.low_product
   35 failing endpoints in 14 classes

   global route of the placement
        -106.8     1    11  u_sync.second_stage -> u_tile_in.in_frame
         -54.7    14     7  u_rotbuf.g_bank.read_macro -> u_rotbuf.g_bank.word
         -27.0     2    12  u_out.pipe_en_copy -> u_blend.skip_x
         -24.6     6    23  u_hfilter.g_channel.g_product.u_mul.product -> u_hfilter.pair
         -22.8     1    10  u_transpose.pixel_ready -> u_transpose.pixel_ready
         -16.6     4    11  u_transpose.pixel_ready -> u_transpose.write_column_select
         -15.5     4    11  u_transpose.pixel_ready -> u_transpose.write_row_select
         -13.3     9    15  u_hfilter.coef -> u_hfilter.g_channel.g_product.u_mul.low_product
         -11.4     3    24  u_vfilter.g_channel.g_product.u_mul.product -> u_vfilter.pair
   53 failing endpoints in 14 classes

Reading the worst paths:

- Pipe enable. ``pipe_en_copy[3]`` serves both the layer FIFO and the blend, and reaches the blend's frame
  counters through four levels of buffers (300 ps) before 400 ps of their own logic.
- Reset. ``rst_sync_n`` reaches the tile port through eight buffers (280 ps), and then an ``AO21x1`` drives a
  long wire (156 ps) to the rest of ``in_frame``'s logic. The logic is short, and the placer split it.
- Read select. Two flops of ``read_macro`` pick one of three 256-bit macro words, 512 mux inputs in all.
- Status queue. Ten bits of coefficient read data come from the filters across the bank columns into a
  mux and the queue, with three buffers on the wire (215 ps).
- The adders, the multipliers' first stage and the coefficient broadcast miss by 25 ps or less.

Through the tree and repair
---------------------------

The same placement, taken on through the clock tree and the flow's repair after it and at global route,
met timing: +8.3 ps after the tree, +7.3 ps at global route with TNS 0, and hold +0.5 ps against the
flow's margin. It then had 58,103 cells (10.0% SLVT) and filled 56.4% of release 1.2's core. Global route
left 13 gcell edges over capacity, at the pin faces of the two bank columns, where the congestion map has
always been densest:

.. code-block:: text

   Total          6380643       1336449           20.95%             1 /  2 / 13
   [INFO GRT-9011] Tightest area (102.6, 152.8) (104.9, 155.0) um: 109% of what detailed routing can fill

Outcome
-------

The plan's guess of -117 ps for the pair adder and -112 ps for the coefficient broadcast, taken from
release 1.2's sign-off slacks at 0.868 ns, did not hold: those paths had been sized for the longer period,
and the repair recovers most of the difference. The RTL changes only at the three classes that miss by
more than 5% of the period or rest on one register with far more loads than its neighbours (pipe enable,
read select, transposer ready), as ``doc/spec.rst`` (Pipeline stages at 0.723 ns) lists. The reset class
is left to the repair. The status-queue class sits at the 5% line before repair and is left too.
