=========================================
Top rtl and equiv with engine 0's scan pins
=========================================

Synthesis ties ``u_engine_0/scan_in[0..15]`` to 0, and the layout threads
them into the chains from the bottom strip. The top's rtl and equiv checks
therefore saw 16 macro inputs that differ from the RTL and stood as
``tool:`` rows since ``route-t4``. A first trial listed the pins among the
``ports`` of ``[[inserted]]``, which sign-off refused (``matches no port of
the final netlist``).

The ``hold`` key of ``[[inserted]]`` takes INSTANCE/PIN as well as ports
(``signoff help logic``). Holding ``u_engine_0/scan_in*`` at 0 there, next
to ``scan_en = 0``, is sound because the engine's own equiv, run with
``scan_en`` held at 0, proves that its scan inputs reach nothing in that
state.

``signoff run signoff/ofec_decoder.toml --only rtl,equiv`` on ``route-t5``
(engine ``e11``) then gave::

    PASS  equiv        6 of 6 items passed, 37 s
            note: compared only with scan_en = 0, u_engine_0/scan_in* = 0
    PASS  rtl          6 of 6 items passed, 42 s
            note: compared only with scan_en = 0, u_engine_0/scan_in* = 0, test_mode = 0

Both ``tool:`` rows are removed from ``signoff/pending``. The scan outputs
stay uncompared, as before, and the scan shift runs still cover the chains.
