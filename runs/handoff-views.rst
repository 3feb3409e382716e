Hand-off views: committed abstract and models, read back as a chip would
=========================================================================

The abstract and the three timing models are now committed in ``views/`` (``dpp.lef``, ``dpp_SS.lib``,
``dpp_TT.lib``, ``dpp_FF.lib``). ``make handoff`` writes them into ``build/handoff`` with a first comment line
that names the targets, ``make views`` copies them into ``views/``, and the sign-off configuration lists them
under ``[[rebuilt]]``, so a run fails when the committed views no longer match the layout. The GDS, netlist,
SPEF and constraints stay in ``build/handoff`` only. Every figure below comes from the final layout of the
recorded sign-off run at 41da94c (:doc:`signoff-3`) and that run's parasitics.

Rebuild
-------

``make handoff`` was run twice on the same final layout, and the second set of views was byte for byte
equal to the first (LEF, the three models and the SDC). The rebuilt check alone then passed on the copies
in ``views/``:

.. code-block:: text

   $ signoff run signoff/dpp.toml --only rebuilt -j 4 --out build/signoff-rebuilt-2
   PASS  rebuilt      4 of 4 items passed, 2 s

The views are still written from constraints without any ``set_driving_cell``, so no input arc carries the
slow library's buffer, and each corner is written in a session of its own.

Read-back
---------

``make handoff-check`` reads the committed views in fresh sessions. The abstract is placed in an empty
floorplan of ``dpp_top`` (``tests/cases/handoff``), a die 10 um wider than the macro on each side, after
the technology LEF and the kit's cell and SRAM LEFs:

.. code-block:: text

   abstract_check.tcl: dpp is 190.404 x 303.480 um
   abstract_check.tcl: signal pins west 294, east 68, south 20, north 0, inside 0
   abstract_check.tcl: supplies VDD, VSS on M9, whole-block obstructions on M1, M2, M3, M4, M5, M6, M7, M8

At each corner the model is then loaded on ``dpp_top`` and compared, port by port, with the final netlist
on the sign-off run's parasitics of the same corner. Both sides read ``tests/cases/handoff/ports.sdc``: the
868 ps clock, propagated, the 5% derates, functional case analysis, 5 fF loads and every stream port
delay at 0 from the clock edge at ``clk``. With no uncertainty each slack then gives the port's setup or
hold time or its clock-to-output time.

The first trial used an ideal clock, as a chip does before its tree. The models carry the macro's clock
insertion as clock tree path arcs (291 to 351 ps at SS for a sharp clock edge), and with an ideal clock the timer moves the
macro's clock edge back by that much. For ``tile_valid`` the hold slack came out at +137.1 ps from the
model against -215.9 ps in the netlist. With the clock propagated the inputs agreed, but the
clock-to-output times were still about 5% apart (``status_data[14]`` by 32.6 ps at SS), because the
models hold the block's derates in their setup and hold times and not in their output arcs. The chip's own
derates must therefore also cover the macro's arcs, as ``ports.sdc`` now does.

.. list-table:: Largest difference at any stream port, model less netlist, at SS
   :header-rows: 1

   * - Read-back
     - Largest difference (ps)
   * - Ideal clock in the top, macro arcs not derated
     - above 350 (``tile_valid`` hold)
   * - Propagated clock, macro arcs not derated
     - 32.6 (``status_data[14]``, clock to output)
   * - Propagated clock, macro arcs derated by 5%
     - 10.9 (``tile_data[192]``, input setup)
   * - The same, with the netlist on the flow's own extraction
     - 0.6

Result
------

Every stream port is timed on both sides (362 ports at each corner) and lies within the check's bound of
15 ps. The table gives the netlist's figure for the worst port of each stream and, for each corner, the
model's worst less the netlist's worst, with the largest difference at a single port in parentheses. A
positive difference in a setup, hold or longest clock-to-output time, or a negative one in the shortest,
means that the model is the more pessimistic.

.. list-table:: Port timing of the models against the netlist (ps)
   :header-rows: 1
   :widths: 10 24 11 13 11 13 11 13

   * - Stream
     - Figure
     - SS netlist
     - SS model
     - TT netlist
     - TT model
     - FF netlist
     - FF model
   * - tile
     - input setup
     - 27.2
     - +3.1 (10.9)
     - 8.9
     - +2.1 (10.2)
     - 1.9
     - +1.6 (8.0)
   * - tile
     - input hold
     - 290.5
     - +1.2 (10.6)
     - 213.8
     - +0.7 (9.7)
     - 175.6
     - +0.2 (8.5)
   * - tile
     - clock to output, longest
     - 644.4
     - +5.7 (5.7)
     - 471.1
     - +2.4 (2.4)
     - 371.4
     - +0.2 (0.2)
   * - tile
     - clock to output, shortest
     - 554.4
     - +4.1 (4.1)
     - 411.1
     - +1.6 (1.6)
     - 326.4
     - +0.1 (0.1)
   * - status
     - input setup
     - 22.1
     - +4.3 (4.3)
     - 2.0
     - +3.8 (3.8)
     - -3.5
     - +3.3 (3.3)
   * - status
     - input hold
     - 245.6
     - -3.5 (3.5)
     - 191.9
     - -3.2 (3.2)
     - 162.8
     - -3.1 (3.1)
   * - status
     - clock to output, longest
     - 625.7
     - +2.0 (6.0)
     - 446.2
     - +0.4 (5.7)
     - 344.8
     - -0.5 (5.5)
   * - status
     - clock to output, shortest
     - 447.0
     - -4.1 (5.8)
     - 327.6
     - -4.5 (5.6)
     - 258.5
     - -4.6 (5.2)
   * - base
     - input setup
     - -65.2
     - +6.4 (6.9)
     - -58.7
     - +5.3 (6.0)
     - -57.4
     - +4.3 (5.0)
   * - base
     - input hold
     - 282.5
     - -4.3 (6.5)
     - 215.4
     - -4.0 (5.6)
     - 175.6
     - -3.6 (5.1)
   * - base
     - clock to output, longest
     - 552.9
     - -5.5 (5.5)
     - 397.2
     - -5.0 (5.0)
     - 308.1
     - -4.5 (4.5)
   * - base
     - clock to output, shortest
     - 466.8
     - -5.0 (5.0)
     - 340.1
     - -4.9 (4.9)
     - 267.1
     - -4.5 (4.5)
   * - out
     - input setup
     - -22.6
     - +7.8 (7.8)
     - -32.1
     - +6.3 (6.3)
     - -38.8
     - +5.0 (5.0)
   * - out
     - input hold
     - 242.1
     - -5.3 (5.3)
     - 188.9
     - -4.8 (4.8)
     - 160.9
     - -4.5 (4.5)
   * - out
     - clock to output, longest
     - 588.6
     - -2.6 (4.2)
     - 418.1
     - -3.0 (4.0)
     - 322.5
     - -3.1 (4.1)
   * - out
     - clock to output, shortest
     - 424.4
     - -4.1 (4.2)
     - 308.9
     - -4.2 (4.2)
     - 242.1
     - -3.9 (3.9)

The models are written from the flow's own extraction, and on that extraction they match the netlist within
0.6 ps at every port and corner, so what remains is the difference between the two extractions. It runs
both ways. At single ports the models read hold up to 8.5 ps better than the netlist at the tile inputs at
SS (6.0 ps at FF) and up to 5.8 ps better at the status outputs, and setup up to 10.9 ps better at the
tile inputs. A chip that closes on the models should keep that much margin at these ports.

The check failed as it should on two bad inputs: with ``HANDOFF_VIEWS`` naming a folder without views,
every session stopped on the missing file (``no file '.../dpp.lef'``, then each model), and on a copy of the
abstract with ``tile_valid`` moved to the east edge it reported
``fault: tile_valid is on the east edge, not the west``. Both ended in ``handoff-check: FAIL``.

Not compared
------------

- ``rst_n`` (its recovery and removal arcs), the scan ports and shift mode, and the clock's pulse width.
- The clock tree path arcs themselves, the pin capacitances and the slew and capacitance limits of the
  models.
- The abstract against the GDS (pin shapes, sizes, obstructions), and antenna data, which the abstract
  does not carry.
- The hand-off netlist, SPEF and SDC, which no chip-level run has read yet.
- Routing at the chip level to the pins and supply straps. Only the placement of the macro was tried.

Final layout
------------

In the recorded sign-off run at a9eef5f (:doc:`signoff-4`) the rebuilt views equalled the committed ones
(``PASS  rebuilt      4 of 4 items passed``), and ``make handoff-check`` read them back against that run's
parasitics:

.. code-block:: text

   abstract_check.tcl: dpp is 188.514 x 300.240 um
   abstract_check.tcl: signal pins west 294, east 68, south 20, north 0, inside 0
   abstract_check.tcl: supplies VDD, VSS on M9, whole-block obstructions on M1, M2, M3, M4, M5, M6, M7, M8
   Corner Stream  Figure                     Ports    Model  Netlist Difference Largest at a port
   SS     tile    input setup                  259     37.3     33.1        4.1              11.3
   SS     tile    input hold                   259    291.4    288.6        2.9               9.5
   SS     status  input setup                    1     74.7     61.7       13.0              13.0
   SS     status  input hold                     1    217.9    230.7      -12.7              12.7
   SS     base    input setup                   33    -19.6    -25.5        5.9               8.0
   SS     out     clock to output, longest      33    590.8    593.2       -2.4               4.1
   TT     status  input setup                    1     26.7     15.8       10.9              10.9
   FF     tile    input hold                   259    172.5    172.1        0.4               6.0
   FF     status  input hold                     1    150.1    158.3       -8.1               8.1
   handoff_compare.py: PASS, every stream port within 15 ps at SS, TT, FF

The largest difference at any port is now 13.0 ps at SS (``status_ready`` setup), 10.9 ps at TT and 8.1 ps
at FF, inside the 15 ps of the check. At the tile inputs' hold a single port differs by up to 9.5 ps at SS
and 6.0 ps at FF, so a chip that closes on the models should keep that margin there.
