Closure of stepping A
=====================

Runs toward sign-off at both levels from the second pass (``07_second_pass``).

Top DRC with the pipe's report named
------------------------------------

The second pass counted 9,216 ``metal1_pin_Offgrid`` markers in the top's GDS,
all inside the kit's SRAM layouts within the merged pipe. That run's
configuration did not yet name the pipe's sign-off report, so the decks read
the pipe's GDS whole, SRAM cells included. The top's GDS holds 277 cells; the
58 SRAM cells in it keep the kit's own names (``RM_IHPSG13_1P_512x64_c2_bm_bist``,
``RM_IHPSG13_1P_256x32_c2_bm_bist`` and their ``RM_IHPSG13_1P_*`` subcells), so
the merge renames nothing.

With ``report = "build/signoff_pipe/report.json"`` under the pipe's
``[[macro]]``, ``signoff run signoff/pawpaw_scl.toml --only drc`` on the same
GDS files (pipe GDS sha256 ``de01f807...``, the file that the pipe's run judged)
printed::

    PASS  drc          3 of 3 items passed, 1678 s
            note: black boxes, not checked inside: scl_pipe (passed in build/signoff_pipe/report.json)
            note: density was not checked

The decks took 28 minutes instead of 139. The ``tool:`` row is removed, and with
it the project's grid check that stood in for it.
