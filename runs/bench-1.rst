Benches, coverage and mutants
=============================

Both benches pass every run through sign-off on the RTL (lane 10 items, engine
14 items; the engine's ten runs take 13 s in Verilator). Coverage passes at
both levels. Mutants pass at both levels (26 of 30 and 14 of 20 needed); the
survivors of the run of commit ``dfb764d`` on a clean checkout were:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - What was done
   * - ``u_input.count_upper_next`` bit 8 stuck in the step path (engine)
     - No case went past 1,920 records in a batch. The limits case now runs a
       batch to the default BATCH_LIMIT of 65,535 with the last three records
       covering pixels; the mutant then fails the limits run (beat 9761,
       ``07fc`` for ``fffc``).
   * - ``g_slice[1].u_lane.gen_s3[2].s3_product[65]`` stuck at 0 (engine)
     - Open. A high bit of one carry-save product row of lane 1; no engine case
       reaches it, and no test has been added yet.
   * - reset of ``s4_edge_valid`` stuck, and ``s4_edge_valid`` stuck at 1
       (lane and engine)
     - Not testable at the ports: ``s4_edge_valid`` only enables the clock
       gates of the stage-5 row registers, whose contents are used only
       under ``s5_valid``.
   * - reset of ``u_merge.bank_read_enable`` stuck (engine)
     - Not testable at the ports: a read enable left high after reset reads
       the bank into a register that nothing uses until the next drain.
   * - ``test_mode`` stuck at 0 in a reset bypass (engine, after the bypass
       became library cells)
     - No run set ``test_mode``. The ``reset_core`` run now resets both
       domains in test mode; a copy of the RTL whose bypass never selects the
       raw reset fails it (``tri_ready`` stays low).
   * - clock gate ``test_en`` inverted (lane)
     - Shows only in shift mode, where the scan shift simulation covers the
       gates; in functional mode it opens one gate that is already qualified.
