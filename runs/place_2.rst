Placement 2: repair stalls on nets of thousands of pins
========================================================

The second placement stopped making progress inside timing-driven global
placement (stage 3_3). Its first virtual repair printed one line and nothing
after it for 22 minutes:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 277, overflow: 0.631, keep resizer changes at: 1
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |     85254

Diagnosis
---------

Stack samples of the running process showed several hundred nested frames of
``sta::ReduceToPiElmore::reduceElmoreDfs`` under
``rsz::RepairDesign::repairNet`` and
``est::EstimateParasitics::estimateWireParasiticSteiner``: the repair was
buffering a net of thousands of pins and re-estimating its whole Steiner
tree after every buffer. The synthesized netlist has such nets: ``adc_rst_n``
with 2,441 pins, ``core_rst_n`` with 1,690, and ``scan_en`` with 11,246 after
scan replacement. Splitting them before placement did not help at first,
because the flow's global placement script removes every buffer before a
timing-driven run and so brings the nets back.

Fixes
-----

- ``flow/scan_replace.tcl`` runs ``repair_design -pre_placement`` before the
  flops are swapped, which splits the reset nets by gain in 26 seconds. Run
  after the swap, once the timer had been cleared and the SDC read again, it
  crashed with signal 11 in ``performEarlySizingRound``, so it comes first.
- ``scan_en`` is constant in both modes and the repair skips it, so the flow
  builds its tree from the placement (``scan.rst``).
- ``flow/keep_buffers.tcl`` skips the flow's ``remove_buffers`` for the
  timing-driven stage only. Marking the buffers ``dont_touch`` instead made
  the repair fail (``RSZ-3006 Failed to insert buffer before loads``).
- For ``place_3.rst`` timing-driven placement was off while the cause was
  found; ``place_4.rst`` turned it on again.

.. list-table::
   :header-rows: 1

   * - run
     - largest signal net (pins)
     - global placement
   * - before
     - 11,246
     - stalled, stopped after 22 minutes
   * - split before placement, buffers removed by the flow
     - 2,441
     - stalled again
   * - split and kept, timing-driven
     - 54
     - 45 minutes (``place_4.rst``)
