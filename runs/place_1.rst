Placement 1: fences around the pass-through stages
===================================================

The first placement fenced the 66 first-stage registers of the raw
pass-through into a 40 by 114 um region at the west end of the macro-free
band, and the 66 second-stage registers into one at the east end, with
``odb::dbRegion`` regions of type EXCLUSIVE. The plan wants the first stage at
the west pins and the second at the east pins.

What happened
-------------

Global placement that skips the pins (stage 3_1) converged on the main
region and then diverged on the two fences, whose overflow never left 1.03:

.. code-block:: text

      420 |   0.1047 |  2.891193e+06 |   +0.18% |  2.98e-08 |
      420 |   1.0290 |  2.891193e+06 |   +0.18% |  3.69e-03 |  (raw_west)
      420 |   1.0290 |  2.891193e+06 |   +0.18% |  3.23e-03 |  (raw_east)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting
   in an invalid step length (Inf or NaN).

Fix
---

The fences are gone. After global placement, ``flow/prepare_repair.tcl``
follows each ``raw_in`` pin through its port buffer to the first register and
each ``raw_out`` pin back to the second, and puts the port buffer at the core
edge and the register 20 um inside it, level with the pin; detailed placement
then legalizes both. Moving the register without its port buffer, as a first
version did, left the buffer where global placement had put it, in the middle
of the die, and ``raw_out[65]`` took 5.8 ns from its register to the pin;
with the buffer moved too the raw paths leave 5.2 ns (``raw_out``) and 6.0 ns
(``raw_in``) of slack (``place_5.rst``). On every later placement ``scripts/check_floorplan.tcl``
found all 132 registers within 100 um of their edge.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - pass-through registers at their edge
   * - with fences
     - 3_1, diverged
     - not placed
   * - placed beside the pins
     - 3_5
     - 132 of 132
