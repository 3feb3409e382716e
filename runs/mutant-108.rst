Mutant 108
==========

The sign-off command's mutation check lists mutant 108 of the control set as survived, in release 1.2 and
in release 2.0::

    rtl/dpp_sequencer.sv:568: 'state == BANKS' stuck at 1 as the condition of 'if (state == BANKS) begin',
    in the logic of u_sequencer.pass_taps

In the mutant, ``pass_taps`` loads ``taps_now`` on every enabled cycle, and every other register of that
block keeps its condition. ``make prove-mutant108`` now proves that the mutant and the design give the same
outputs at every port, unbounded, from reset.

Why no port sees it
-------------------

``taps_now`` is a function of ``top``, ``room`` and ``new_lines``, which load only in ``SETUP``, and of the
line-buffer slots and ``prime``, which change only at a frame take and on the last cycle of a pass. From
the last ``BANKS`` cycle to the end of ``STREAM`` none of them moves, so in ``PRELOAD`` and ``STREAM`` both
copies hold the value that ``BANKS`` took. Outside a pass the mutant's ``tap_source`` differs (right after
reset it is 0x924, every tap on serializer B), but ``inject`` is low there. The vertical filter carries
``tap_source`` through ``slot_taps`` and ``gather_taps`` to the tap registers only, and those load only with
an injected column. ``tap_source`` goes to no other unit.

The miter
---------

The sequencer alone does not do. Two sequencers with shared free inputs differ at ``tap_source`` within four
cycles of reset, with ``inject`` low (a bounded run of 40 steps), so the miter holds the sequencer and the vertical filter
together (``tests/formal/mutant108.sv``), with the top's parameters (``HTAPS`` 6, 32 credits, three product
stages). Every other input of the pair is free and shared, and every port of the pair except the internal
``tap_source`` is compared (155 bits), so equality there gives equality at the ports of ``dpp``.

``tests/formal/mutate.py`` writes the mutant from ``rtl/dpp_sequencer.sv`` at run time and stops with an
error unless the condition and the register's load are each found exactly once. After flattening,
``tests/formal/same_start.py`` pairs every flop of the mutant copy with the design's flop of the same name.
Both copies start in the same state, registers without a reset included. Pairs other than ``pass_taps``,
``tap_source``, ``slot_taps`` and ``gather_taps`` are merged, and their next states are asserted equal in
every state, so the proof covers them as well. The mutant's line buffers read what the design's read,
which holds because their accesses are asserted equal. The clock gates are turned into enables
(``formalff -declockgate``), and the run checks that no latch and only one clock are left.

Assumptions: reset on the first edge, and ``scan_en`` low, which the interface specification requires in
functional operation. ``scan_mode`` and both pipe enables are free. With ``scan_en`` free as well the miter
fails at step 5 of the base case. At RTL ``scan_en`` opens every clock gate, so the gated registers of the
sequencer, the window of a pass among them, can load outside their own cycle. We did not trace which pair
parted first. In silicon the same pin shifts the scan chains.

Results
-------

.. list-table::
   :header-rows: 1

   * - Task
     - Mutant
     - Engine
     - Depth
     - Result
     - Wall time
   * - ``prove``
     - 108, ``pass_taps``
     - smtbmc yices, k-induction
     - 8
     - PASS, successful proof by k-induction
     - 13 s
   * - ``control``
     - ``emitted`` loaded on every ``STREAM`` cycle
     - smtbmc yices
     - 20
     - FAIL at step 8 from reset (next state of ``emitted``)
     - 13 s
   * - ``reach``
     - 108
     - smtbmc yices, cover
     - 24
     - PASS: tap fields apart at step 3, a column injected at step 9
     - 13 s

::

    prove-mutant108 prove: PASS (expected PASS), smtbmc yices, depth 8, successful proof by k-induction, 13 s
    prove-mutant108 control: FAIL (expected FAIL), smtbmc yices, depth 20, failed assertion mutant108._witness_.assert_same_start_assert at  step 8, 13 s
    prove-mutant108 reach: PASS (expected PASS), smtbmc yices, depth 24, 13 s

Before the flops were merged the same miter ran for 25 minutes without passing step 2 of the base case,
and ``abc pdr`` on the two sequencers alone did not finish in 20 minutes. Both were stopped.

What is not covered: the sign-off command still counts mutant 108 as survived, since it counts only what
the testbench kills, and this proof does not change the figure of 19 of 20. ``make ci`` does not run the
proof.
