042 Cycle figures with one lane
===============================

The specification gave the one-lane update and landing as about 2,900 and
9,200 cycles, from the transform core's unit test and an estimate (runs record
001), and the interface specification's cycle figures did not say that they
hold for two lanes only. We ran the bench on the RTL of commit 6ab538d with
``LANES = 1`` set as the parameter's default in a scratch copy of
``rtl/zap_engine.sv``, in Verilator, runs ``workload``, ``windows``,
``collide`` and ``tables``. The bench's schedule checks are written for two
lanes, so they fail and print the measured figures::

    FIGURE update_cycles 2997
    FIGURE land_cycles 9378
    FIGURE lookup_cycles 3
    landing: actuator 0 header taken 5582 cycles after the last PES of its window
    BENCH FAIL [875038.2 ns] UPD_CYCLES0 reads 2997, the schedule gives 1585

.. list-table::
   :header-rows: 1

   * - Figure
     - Two lanes (as built)
     - One lane
   * - Update (UPD_CYCLES)
     - 1,585
     - 2,997
   * - Frame header of a window alone, edges after the last PES
     - 4,170
     - 5,582
   * - Both actuators landed, cycles after the window end
     - about 6,600 (6,554 in the workload run)
     - 9,378

The specification (section Units) now gives the one-lane figures and says
that every other cycle count is that of two lanes. The INVa wait of about 570
cycles and the PES wait of about 300 cycles at the index wrap with one lane
follow from the one-lane schedule and were not measured by this run.
