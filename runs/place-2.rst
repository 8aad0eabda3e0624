Placement 2: north port band
============================

The second placement used the 10.8 um north port band (see placement 1) and
legalized. It was made with ``make place`` at 6 threads from the RTL of the
commit that added the band.

Results
-------

Placement 3 found that no register was clocked in this run, so its slack
covers only port and SRAM paths.


.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 1
     - Placement 2
   * - legal placement
     - no (1,025 cells)
     - yes
   * - worst setup slack at SS, estimated wires, ideal clocks
     - not reached
     - +134 ps
   * - total negative slack
     - not reached
     - 0
   * - global route overflow (0.25 adjustment, not kept)
     - not reached
     - 0
   * - standard cells (taps excluded)
     - not reached
     - 49,024
   * - SLVT share
     - not reached
     - 3.0%
   * - utilization (cells, taps and macros over the core)
     - 56%
     - 57%
   * - placement runtime
     - not reached
     - 333 s

The worst endpoints are the queue SRAMs' read enables, driven from the receive
ports' ready inputs (400 ps input budget), with 164 ps of slack::

   io_rx_ready   u_rx.u_io_queue.g_bank[1].u_sram.u_regfile/ren_in   163.8 ps   8 levels

The most used layer in the estimate is M2 at 32%, then M3 at 30%.

Not checked
-----------

Clocks are ideal, since no tree is built yet. The SRAMs have a typical timing
view only, so every figure that rests on them is an estimate. Hold is not
reported at this stage. The layout picture shows cells, macros and the power
grid without routing.
