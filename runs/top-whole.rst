Top, first whole sign-off to its end
====================================

The final top of run top-final (layout of commit ``0582f62``) went through a
whole ``signoff run signoff/cov_engine.toml -j 8`` at commit ``02883c2``, with
the die-area goals of the locked limits in place. It ran to its end in
41 min 31 s with a peak of 17.8 GB (``build/so_engine_whole``)::

    SIGNOFF OPEN cov_engine (not signed off): 29 passed; open: record;
      not applicable: frozen, antenna, rebuilt, faults
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 288 of the die's 1440 windows; --seed draws others
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed

Every check that the earlier run had not reached (drc, mutants, levels and
goals) passed. The only open item is ``record``, which stood in
``signoff/pending`` because the top had no row in ``runs/signoff.csv``. Power
was still taken over the whole workload run, with each lane at its ``random``
case's 13.25 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, func, SS / TT / FF
     - +7.3 / +123.4 / +186.6 ps
   * - hold, func, SS / TT / FF
     - +33.7 / +21.1 / +12.0 ps
   * - setup, shift, SS
     - +607.3 ps
   * - die area (goal at most 141,500 um2)
     - 141,291 um2 (473.148 x 298.62 um as sign-off measures it)
   * - IR drop
     - 1.15% (8.03 mV)
   * - power at TT
     - 241.3 mW
   * - mutants
     - 100% of the main draw, 90% of the control draw; survivors 102
       (``s4_edge_valid`` reset in lane 4) and 111 (``bank_read_enable``
       reset in merge 6)
   * - lines, branches
     - 99.3%, 99.0%

The setup margin of this layout was then analysed in run top-margin, which
moved the scan pins and the clock port; the next whole run is the one of
``make signoff``.
