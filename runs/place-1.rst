Placement 1: SRAMs against the north edge
=========================================

The first placement of the full netlist (45,888 cells after synthesis, 18 SRAMs
and the PCS) stopped in detailed placement.

::

   [INFO DPL-0034] Detailed placement failed on the following 1025 instances:
   [INFO DPL-0035]  u_rx.u_io_queue.g_bank\[0\].u_sram.u_regfile_6490
   [INFO DPL-0035]  u_rx.u_io_queue.port_data\[127\]_reg
   [ERROR DPL-0036] Detailed placement failed.

Cause
-----

The replay and queue SRAMs sat flush with the north edge of the core, and the
1,293 channel ports are on that edge. Their port buffers, the receive port
registers and the tie cells of the queue SRAMs' write-mask pins were placed by
global placement above and beside the SRAMs, where no rows are. The nearest rows
lay more than 84 um (311 rows) away, beyond the legalizer's reach of 100 rows.

Fix
---

A band of rows 10.8 um high (40 rows) now runs along the north edge above both
SRAM groups (``NORTH_BAND`` in the flow). The port buffers and port registers
sit in it, and the channel wires cross the SRAMs on M5 to M7, which the SRAMs do
not obstruct. Utilization is unchanged, because the band is part of the core.

Not checked
-----------

No timing or congestion figures exist for this run, since it ended before the
database was written.
