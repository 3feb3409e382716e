Integration notes
=================

The ``dpp`` macro is one display pipe. A display processor places four of them, two for each half of the
panel, and clocks each at four times its half-panel pixel clock. This page is for the engineer who places the
macro in the chip.

Views
-----

``make handoff`` builds the views from a clean checkout. The abstract and the timing models are also
committed in ``views/``: ``make views`` copies them there from ``build/handoff``, and the sign-off run fails
when the committed copies differ from the ones just built. The other views are not committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``build/handoff/dpp.gds``
   * - Abstract
     - ``views/dpp.lef``
   * - Timing models at SS, TT and FF
     - ``views/dpp_SS.lib``, ``dpp_TT.lib``, ``dpp_FF.lib``
   * - Netlist
     - ``build/handoff/dpp.v``
   * - Parasitics
     - ``build/handoff/dpp_SS.spef``, ``dpp_TT.spef``, ``dpp_FF.spef`` (one extraction: the kit has one set of
       extraction rules)
   * - Constraints
     - ``build/handoff/dpp.sdc``

Each timing model is written in a session of its own corner, from constraints without a driving cell, so
that the fast model carries the fast clock-to-output. The SRAM macros inside have typical timing views only,
so every figure that passes through them is an estimate.

The models hold the block's 5% derates in their setup and hold times but not in their clock-to-output
arcs, so the chip must derate the macro's arcs like those of its own cells. Without that the outputs read
about 5% early at the longest and 5% late at the shortest. The macro's clock insertion delay (about 290 to
350 ps at SS) is in the models as clock tree path arcs. Time the macro with a propagated clock: with an
ideal clock the timer moves the macro's clock edge back by the insertion delay.

``make handoff-check`` reads the committed views back in a small top (``tests/cases/handoff``), places the
abstract and checks its pin edges, layers, supplies and obstructions, and compares each model with the
final netlist on the sign-off parasitics, port by port (``runs/handoff-views.rst``). The models were
written from the layout flow's extraction and differ from the sign-off extraction by up to 11 ps at a port.
At the tile inputs they read hold up to 8.5 ps better at SS and 6 ps better at FF, so a chip that closes on
the models should keep that margin at these ports.

Pins and edges
--------------

The tile and status streams are on the west edge, the base and output streams on the east edge, and the
clock, reset and scan pins on the south edge, with ``clk`` at its middle. Signal pins are on M4 to M7. The
supplies ``VDD`` and ``VSS`` are M9 straps over the whole macro, and the chip's grid must reach them from
above. M8 and M9 inside the macro carry power only, so the chip may route signals over it only on layers
above M9.

Clock and reset
---------------

``clk`` drives one tree inside the macro. Port timing in the Liberty models counts from the ``clk`` pin. The
chip must give ``rst_n`` a clean low level of at least two clock cycles; it may fall at any time and must
rise outside the window that the models give for it. ``scan_mode`` and ``scan_en`` must be tied or driven to 0
in functional operation.

Budgets
-------

The macro was closed with these external delays, each counted from the mean clock arrival at the port
registers and applying to both directions of a stream. The chip's own paths to and from the macro must fit
in what is left of the 868 ps period.

.. list-table::
   :header-rows: 1

   * - Interface
     - External delay
   * - Tile input and its ready
     - 350 ps
   * - Status output and its ready
     - 305 ps
   * - Base input and its ready
     - 435 ps
   * - Output and its ready
     - 390 ps

Every input was timed with a ``BUFx4_ASAP7_75t_R`` driver and every output with 5 fF of load. Every input
but ``clk`` meets one buffer or inverter of its own inside the macro, so each input pin is one small load.

The macro's own paths meet hold with 5 ps or more at FF in its sign-off, and the layout flow aims at 8 ps on
its own extraction. A chip that times the macro flat, with its netlist and parasitics, may read a few ps less
than that; one that times it from the Liberty models sees only the port arcs.

Power
-----

The static drop inside the macro is held to 2% of the supply on each rail, with each 256x256 SRAM taken at
3.5 mW and each 256x128 at 2 mW. The chip's drop adds to it, so the chip's own budget must leave room for it.

Test
----

Full scan has eight chains, ``scan_in[i]`` to ``scan_out[i]``, of equal length within one flop, shifted at
200 MHz with ``scan_en`` and ``scan_mode`` at 1. The SRAM macros are not on the chains and their chip enables
are off in test mode.
