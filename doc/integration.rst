Integration notes
=================

The coverage engine is handed to chip integration as one hard block,
``cov_engine``, with the coverage lane ``cov_lane`` hardened inside it eight
times. This note says what the views are, where they come from, and what the
surrounding chip must provide. Figures that rest on the SRAM and register file
models, which have only a typical timing view, are estimates.

Views
-----

``make handoff`` gathers every view of both levels in ``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Source
   * - ``cov_engine.gds``, ``cov_lane.gds``
     - the final layouts; the lane's GDS is merged into the top's
   * - ``cov_engine.lef``, ``cov_lane.lef``
     - abstracts of the final layouts
   * - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models of the final layouts with their extraction, each corner
       written in its own session, from constraints without the clocks'
       driving cell
   * - ``<level>.v``, ``<level>.spef``
     - final netlists and the flow's extraction
   * - ``<level>.sdc``
     - the constraints, one file per level; ``SIGNOFF_MODE`` (``func`` or
       ``shift``) chooses the mode
   * - ``cov_engine.pins``
     - pin order, written by ``scripts/pin_order.tcl``: one line per pin,
       name and edge, in order from the west

Pins and the cluster
--------------------

Both streams sit on the south edge in the cluster's bit order, LSB first from
the west: ``tri_data[0]`` to ``tri_data[511]``, ``tri_valid``, ``tri_ready``,
then ``cov_data[0]`` to ``cov_data[255]``, ``cov_valid`` and ``cov_ready``.
The cluster abuts the south edge. Its budgets at our ports are 0.356 ns of
input delay and 0.400 ns of output delay at 889 ps, counted from the mean
clock arrival at the port registers, with a BUFx2 driver and 4 fF of load.
``tri_ready`` and ``cov_valid`` come straight from registers. APB, clocks,
resets and test ports are on the north edge; APB has 5 ns each way on a 10 ns
``pclk``.

Clocks and resets
-----------------

``clk`` (889 ps) and ``pclk`` (10 ns) are asynchronous to each other. Every
crossing inside the block is a handshake through two-flop synchronizers, and
both resets are synchronized inside. Each reset must be held low for at least
4 ``pclk`` and 8 ``clk`` periods. In shift mode both clocks run at 10 ns with
``scan_en`` and ``test_mode`` at 1. The 21 scan chains are 0 to 15 through
the lanes (two each), 16 to 19 the top's core logic and 20 the APB logic on
``pclk``.

Power
-----

Supplies are VDD and VSS on an M8/M9 mesh; the lanes bring theirs out on M5
and the memories on M4, joined to the mesh by macro grids. The static IR limit
is 2.5% per rail, shared as 1.0% inside a lane and 1.5% at the top. The top
counts 4.0 mW for each batch SRAM and 1.5 mW for each bank on top of their
Liberty power, and each lane with its own power under the workload.
