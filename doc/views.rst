==============
Hand-off views
==============

Chip integration takes the block (``ofec_decoder``) and its engine
(``ofec_engine``) as the files below. ``make views`` writes them from the
routed databases that sign-off judges, the engine's release and the top's
final stage, into ``build/views`` (``VIEWS_DIR``). The OpenROAD sessions keep
their logs in ``build/views-work``. The whole set takes about 15 minutes on
two threads (``VIEWS_CORES``).

Views
=====

A corner or mode of "all" means that the file does not depend on it.

.. list-table::
   :header-rows: 1
   :widths: 26 38 16 20

   * - view
     - file in the views folder
     - corner
     - mode
   * - block layout, engines merged
     - ``ofec_decoder.gds``
     - all
     - all
   * - engine layout
     - ``ofec_engine.gds``
     - all
     - all
   * - block abstract
     - ``ofec_decoder.lef``
     - all
     - all
   * - engine abstract
     - ``ofec_engine.lef``
     - all
     - all
   * - block timing view
     - ``ofec_decoder_SS.lib``, ``ofec_decoder_TT.lib``,
       ``ofec_decoder_FF.lib``
     - SS, TT, FF
     - func
   * - engine timing view
     - ``ofec_engine_SS.lib``, ``ofec_engine_TT.lib``,
       ``ofec_engine_FF.lib``
     - SS, TT, FF
     - func
   * - block final netlist
     - ``ofec_decoder.v``
     - all
     - all
   * - engine final netlist
     - ``ofec_engine.v``
     - all
     - all
   * - block parasitics
     - ``ofec_decoder_SS.spef``, ``ofec_decoder_TT.spef``,
       ``ofec_decoder_FF.spef``
     - SS, TT, FF (one extraction)
     - all
   * - engine parasitics
     - ``ofec_engine_SS.spef``, ``ofec_engine_TT.spef``,
       ``ofec_engine_FF.spef``
     - SS, TT, FF (one extraction)
     - all
   * - block constraints
     - ``ofec_decoder_func.sdc``, ``ofec_decoder_bist.sdc``,
       ``ofec_decoder_scan_shift.sdc``, ``ofec_decoder_scan_capture.sdc``
     - SS, TT, FF
     - one file a mode
   * - engine constraints
     - ``ofec_engine_func.sdc``, ``ofec_engine_bist.sdc``,
       ``ofec_engine_scan_shift.sdc``, ``ofec_engine_scan_capture.sdc``
     - SS, TT, FF
     - one file a mode
   * - block DEF
     - ``ofec_decoder.def``
     - all
     - all
   * - engine DEF
     - ``ofec_engine.def``
     - all
     - all

The corners are those of the kit's libraries: SS at 0.63 V and 100 C, TT at
0.70 V and 25 C, and FF at 0.77 V and 0 C.

How each view is made
=====================

The GDS, netlist and DEF files are the flow's final stage of each level, as
written. The block GDS already holds the engine's layout in its engine cell,
which is placed six times. The kit's ``fakeram_256x64`` banks have no layout, so they
stay empty cells in both GDS files.

Each LEF comes from ``write_abstract_lef`` on the routed database, with each
occupied layer obstructed as one rectangle over the level. The block's LEF
therefore obstructs M1 to M9 and has its M9 supply straps as pins, which
matches the Placement section of the Integration notes.

Each Liberty file is written by ``write_timing_model`` in an OpenROAD
session of its own, because with several corners loaded the fast view would
get the slow delays. The session reads the routed database and its SPEF,
propagates the clocks with zero source latency and reads the func
constraints with ``OFEC_PORT_DRIVERS=0``. The port drivers are left out
because the model would count the clock port's driver into every arc.
``write_timing_model`` leaves the constraints' 5% derates out, so its delay
arcs are those of the underated paths, and a reader derates them as it does
any cell. A reader does not derate a setup or hold check, so each input's
checks are then raised by the slack that the derates take from that input's
paths, read in the same session with and without them
(``flow/common/view_derate.tcl``). On the engine of run ``eco-e16c`` this
moves the checks by up to 32.7 ps at SS, 24.1 ps at TT and 19.3 ps at FF,
and on the block of run ``eco-t14v`` by up to 46.2 ps at SS, 34.7 ps at TT
and 28.3 ps at FF (hold of ``dm_llr[16]``).
Each delay arc holds one value an edge, that of the latest path, and a
reader's hold check uses it for the earliest path too: on the engine's
``win_out_valid`` at SS the falling arc reads about 526 ps at 10 fF, and the
earliest falling path 508 ps, both without derates. The block's flat timing
(``make flat-timing``) times those paths through the engines' netlists and
stands in for the views there. The engine's views come from
the abstract step's own script, so they are written at 30 ps input slew and
carry a max_transition of 60 ps on every data input. The block's views take
their checks at an ideal input edge and carry no max_transition. They time
the six engines by the engine views that the block was built and signed off
with (``ENGINE_VIEWS``), not by the files in this folder.

The ASAP7 kit has one RC set, and the flow extracts each level once. The
three SPEF files of a level are therefore the same extraction, copied byte
for byte under each corner's name for tools that want one file a corner.
The corners differ only in the cells.

The committed constraints source a helper of the sign-off tool, which sets
each port budget against the mean clock arrival at the port registers. Each
hand-off SDC is the committed file read in OpenROAD on the routed database
with its parasitics at SS, TT and FF and with that mode selected, then
written back by ``write_sdc``. Every input and output delay then carries a
``-reference_pin`` at the register nearest the mean arrival at all three
corners, the clocks are propagated, and case analysis, exceptions, loads,
port drivers (``BUFx4_ASAP7_75t_R``) and derates are as sign-off reads them.
The files name pins of the final netlist and belong with it and its SPEF.
The block's func and bist files are the same, since the block's
constraints set the same case values in both modes. The two modes differ
only inside the engines.

Checks
======

``make views`` ends with two checks. The first fails when a view is missing
or empty, or when a line of an SDC names ``/opt``, ``/work`` or ``/var`` or
sources a script. The second fails when the engine cell of the block GDS
does not hold exactly the shapes of the engine GDS. An empty engine cell is
what the flow writes when it is given no engine GDS.

``make views-break`` shows both checks failing. The first is run three
times on a folder of links to the views, once with a Liberty file removed,
once with a DEF emptied and once with a ``source`` line added to an SDC. The
second is run with the engine cell emptied. The target fails unless each of
these runs fails with its own message.
