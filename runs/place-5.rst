Placement 5: transmit grants from flops
=======================================

This placement is of commit 08c2af7, followed by the scan stage of the next
commit, in the working build folder. The RTL change removes the worst paths of
placement 4, which started at the replay controller's active flag and ran
through the arbiter's flit kind, the packer's grants and the 512-bit beat
multiplexer into the replay SRAM write data.

.. image:: place-5.png
   :width: 480

Cause and fix
-------------

The first-beat grant crossed three units before it reached its 256 loads: the
replay flag (``pending | active``), the arbiter's flit kind and the packer's
slot multiplexer. Synthesis keeps the hierarchy, so this was six levels and
388 ps before the grant's fan-out, and the wire from the beat multiplexer to the
replay SRAM pins added about 350 ps.

Registering the flit kind a cycle before the flit boundary was tried on paper
and rejected, because eligibility sampled a cycle early turns a flit into an
idle flit when its channel empties on the last grant, and the line rate then
falls below 100%. The decision stays at the boundary, and every input to it is
now a flop:

* The replay controller registers ``replay_active`` from its next state.
* The arbiter registers the protocol that wins a tie (``prefer_io``) and the
  channel that takes the even pairs (``prefer_mem``) in place of its run flags.
* The packer decodes the first-beat grants from these flops and the channel
  valid and credit flops, in three to four levels, next to the beat multiplexer.
  An assertion at every flit start checks that its decode agrees with the
  arbiter's.

An SBY miter of the old and new arbiter, packer and replay control found no
difference (24 cycles of bounded checking and an unbounded proof); the miter
itself was run outside the repository and is not kept. The bench passes every
run (bench-2).

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 4
     - Placement 5
   * - worst setup slack at SS, estimated wires, ideal clocks
     - -130.4 ps
     - +23.3 ps
   * - total negative slack
     - -3,133 ps
     - 0
   * - global route overflow, 5 iterations, clock not yet buffered
     - 133
     - 16
   * - cells after synthesis
     - 45,888
     - 46,238
   * - cells placed, taps included
     - 52,133
     - 52,077
   * - SLVT share
     - 2.8%
     - 2.8%
   * - design area (cells and macros)
     - 24,667 um2
     - 24,650 um2

The worst endpoints now start at the CXL.io ingress head flag and end in the T1
beat register, 10 to 12 levels::

   u_tx.u_io_ingress.head_valid_reg/QN   u_tx.u_packer.t1_beat[272]_reg/D   +23.3 ps   10 levels
   u_tx.u_io_ingress.head_valid_reg/QN   u_tx.u_packer.t1_beat[163]_reg/D   +38.3 ps   12 levels

The same RTL placed at +60.5 ps in a separate build before the arbiter's clear
at a restart and the link control's restart hold were added, so the placement's
own variation is about 40 ps on these paths. The margin is thin for the clock
tree and routing, and the paths stay on the watch list.
