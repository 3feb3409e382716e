Release 1.0 at 4e8f2d5
======================

Release 1.0 is commit 4e8f2d5. ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of it rebuilt every
stage to the GDS, the ECO round and the hand-off views at 8 threads, ran the sign-off command at 8 cores with
the release bars, and then the project's checks on the same final files, in 51 min 48 s. The run was not
recorded, so its ``record`` check compared its figures with ``runs/signoff.csv`` from :doc:`signoff-4`.
The layout came out the same as in that run, and so did every recorded figure.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  slack        45 of 45 items passed, 476 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_source_pixels_per_clock=1.8805 synth_cells=47662 die_area_um2=56599 core_area_um2=55548
     cell_area_um2=9930.5 wire_length_um=7.4553e+05 power_mw=79.899 period_ns=0.868 setup_slack_ns=0.012303
     hold_slack_ns=0.003405 timed_endpoints=64713 exceptions=7 excepted_endpoints=12 max_delays_ns=17.604
   SIGNOFF PASS dpp: 30 passed; not applicable: frozen, antenna, levels, faults
   make signoff: no check failed; the sign-off verdict above says whether the block is signed off

Sustained workload
------------------

Bench run ``test=workload`` (2:1 on both axes, 720-pixel bands, ``out_ready`` low one cycle in eight at
random), in the sign-off command's bench of this run. Its activity is the one the power figure uses.

.. code-block:: text

   throughput: 69120 source pixels in 36756 cycles
   FIGURE source_pixels_per_clock 1.8805
   workload: 13 bank swaps inside frames, at cycles 4687 7622 10565 13498 16448 19394 22329 28955 31897 34841 37780 40715 43654
   workload: swap into the second frame at cycle 25262 left out
   workload: lowest rate 1.90 source pixels per clock over any 360-clock window spanning a bank swap, 13 swaps
   workload: lowest window from cycle 10241 spans the swap at cycle 10565, 684 source pixels

Flat timing
-----------

``make flat-timing`` on the final netlist with this run's SS and FF parasitics, one corner a session. The
endpoint sets are the fan-out of the pipe-enable registers and of the 400 coefficient registers, found by
query from the RTL's names.

.. code-block:: text

   flat_timing.tcl: pipe enable: 5 registers matching u_out\.pipe_en(_copy\[[0-9]+\])?\$.* reach 1069 endpoints
   flat_timing.tcl: coefficient broadcast: 400 registers matching u_[vh]filter\.coef\[.* reach 1203 endpoints
   Endpoints              Corner  Count  Setup (ps)  Hold (ps)
   pipe enable            SS       1069       140.8      113.5
   coefficient broadcast  SS       1203        17.4       63.8
   pipe enable            FF       1069       462.6       52.3
   coefficient broadcast  FF       1203       288.4       27.5

Hand-off views
--------------

The views rebuilt by the run equal the committed ones in ``views/`` (``rebuilt``, 4 of 4), and
``make handoff-check`` read them back within 15 ps at every stream port at SS, TT and FF, the same
differences as in :doc:`handoff-views` (largest 13.0 ps at SS).
