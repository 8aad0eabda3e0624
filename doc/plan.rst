Palitana-LL design plan
=======================

Palitana-LL (top module ``cxl_ll``) is the CXL 256-byte-flit link layer and
ARB/MUX of the x8 port of an accelerator port controller, built flat in ASAP7 at
1.0 GHz. It sits between the SerDes team's PCS hard macro ``u_pcs``, which is
placed inside the block on its south edge, and the controller's transaction
layers, which sit to the north. The block holds about 50,000 standard cells,
eight replay SRAMs, ten receive queue SRAMs and the PCS.

This plan is the specification of the implementation. What is seen at the ports
and registers is given in the interface specification, and this plan does not
repeat it. Figures marked as estimates rest on the SRAMs' typical-only timing
view, on an assumed clock insertion delay, or on cell counts before the first
synthesis. Once the run named beside such a figure exists, you should take its
result instead.

Data flow
---------

On transmit, you present messages on the three channel ports on the north edge.
Each message waits in its channel's ingress buffer until the ARB/MUX has chosen
the protocol of the next flit and the packer grants it a slot. The beat builder
assembles four 512-bit beats per flit and writes every beat of a payload flit to
the replay buffer. CRC-64 and FEC are then computed over the beats, and the
output register hands them to the PCS. On receive, the beats from the PCS are
corrected, checked and numbered. Their messages are written speculatively into
per-channel queues and committed once the flit's CRC and sequence number are
found good. Link control ties the two paths together with sequence numbers,
acks, naks, replays and credits.

.. code-block:: text

   transmit  channel ports -> ingress buffers -> ARB/MUX and packer (T0)
             -> beat builder (T1) -> replay SRAMs, written as T1 loads
             -> transmit select (T2), new beat or replayed beat
             -> CRC (T3) -> FEC (T4) -> output register (T5) -> PCS (T6)

   receive   PCS (R0) -> falling-edge capture -> input register (R1)
             -> syndromes (R2) -> error evaluation (R3) -> delay line
             -> correction, CRC and speculative queue writes (R4 to R7)
             -> commit or rollback (R8) -> queues -> egress -> channel ports

The link clock follows from the lane rate. Eight lanes at 64 GT/s carry
512 Gb/s, which is one 512-bit beat per 1.0 ns. A flit is four beats, so one
flit every four cycles is 256 bytes per 4 ns, or 64 GB/s each way.

Transmit pipeline
-----------------

The ARB/MUX chooses the protocol of each new flit at the flit boundary by
weighted round robin, as the interface specification gives. The packer then
grants messages in slot order, one beat ahead of the beat builder and at most one
message of each channel per cycle. A message is granted only while
``lc_credit_nonzero`` shows a remote credit for its channel. When no payload flit
can start, the path builds an idle flit, so a beat leaves in every cycle while
``lc_send_enable`` is 1.

.. list-table:: Transmit stages
   :header-rows: 1
   :widths: 8 62 30

   * - Stage
     - What happens
     - Registers
   * - T0
     - The message for the last message slot of the flit is granted.
     - ingress buffers
   * - T1
     - The beat builder holds the beat, with the control slot on the last beat.
       A new payload beat is written to the replay buffer by the same clock edge
       that loads this register, from the same data. In a replay cycle that edge
       issues the replay read instead, so each cycle makes at most one SRAM
       access, and the replay beat reaches T2 at the edge where a new beat
       would.
     - beat register, 512 bits
   * - T2
     - Transmit select takes the new beat or the replay beat read during T1. The
       header (flit type, ack command and number, init seen) and the three freed
       counts are merged.
     - 512 bits
   * - T3
     - The CRC state is updated over one CRC input beat per cycle.
     - 512 bits, 112-bit carry, 64-bit CRC state
   * - T4
     - FEC parity is accumulated. On the last beat the CRC bytes are folded into
       the parity, and the CRC and the six check bytes are inserted.
     - 512 bits, 48-bit parity state
   * - T5
     - Output register, placed against the transmit half of the PCS face.
     - 514 bits
   * - T6
     - The PCS samples the last beat.
     -

From the grant at T0 to the PCS sampling at T6 is exactly the 6 cycles that the
requirements allow, so no stage is spare. The header and the freed counts are
rebuilt at T2 for replayed flits as well, because they must be current when the
flit is sent.

The CRC is computed on a stream that starts with 14 zero bytes, so CRC input beat
``k`` is flit bytes ``64k - 14`` to ``64k + 49``. Each update therefore takes the
last 14 bytes of the previous beat from the carry register and the first 50 of
the current one, and the last update ends with byte 241. One 576-input matrix
(64 state bits and 512 data bits) serves all four beats.

The FEC check bytes follow from the two sums of each codeword, ``C(1)`` and
``C(alpha)``. Byte ``64b + i`` of the flit belongs to codeword ``(b + i) mod 3``,
so each beat splits into three byte classes by ``i mod 3`` (22, 21 and 21 bytes).
Each class sum is computed with fixed weights and is routed to the codeword that
it belongs to in that beat. The running ``C(alpha)`` of each codeword takes a
Horner step by the class size, so the same tree serves every beat.

A payload flit with sequence number ``s`` is stored at slot ``s mod 128``. The
slot's bit 6 selects the bank, and its row is ``(s mod 64) * 4 + beat``. A replay
request from link control starts at the next flit boundary and reads the stored
beats in order through T1 and T2.

Receive pipeline
----------------

The PCS changes its receive outputs at any time from 0 ps to 350 ps after its
``link_clk`` pin rises. The block therefore captures ``rx_beat``, ``rx_valid``
and ``rx_first`` on the falling edge of the link clock, in 514 negative-edge
flip-flops against the receive half of the PCS face, and registers them again on
the rising edge (R1).

.. list-table:: Receive stages
   :header-rows: 1
   :widths: 10 60 30

   * - Stage
     - What happens
     - Registers
   * - R0
     - The PCS presents the last beat. It is captured on the falling edge.
     - 514 falling-edge flip-flops
   * - R1
     - Input register. The beat position is tracked from ``rx_first``, and a flit
       that is cut short is marked bad.
     - 514 bits
   * - R2
     - The syndromes ``S0`` and ``S1`` of the three codewords, accumulated beat by
       beat, are complete.
     - 48 bits
   * - R3
     - Error value and position of each codeword from log tables, and the
       uncorrectable flag. The header and the control slot are read from the
       delay line.
     - position, value and flag per codeword
   * - R4 to R7
     - Beat ``b`` leaves the delay line at R4 + ``b`` and is corrected. The CRC
       state is updated over it, and the messages that end in it are written
       speculatively into their queues, one write per queue per cycle.
     - CRC state and carry, queue write inputs
   * - R8
     - The CRC and the sequence number are compared. A good flit commits its
       entries, a bad or dropped one rolls the write pointers back. The flit is
       reported to link control.
     - flit report

The first message of a flit reaches a queue's write port at R4, the messages
that end in the last beat reach it at R7, and the flit commits at R8, which
meets the limit of 8 cycles. Beat ``b`` is in R1 at cycle R1 - 3 + ``b`` and
leaves the delay line at R4 + ``b``, so every beat spends 6 cycles in the delay
line after R1. With R1 that is 7 x 512 = 3,584 flip-flops, the largest register
file in the block.

Receive capture margins
~~~~~~~~~~~~~~~~~~~~~~~

Times below are measured from the rising edge of the PCS ``link_clk`` pin. ``L``
is the clock insertion delay from that pin to the capturing flip-flop, which the
clock tree was expected to make about 200 ps at SS and 120 ps at FF (an estimate,
from six buffer levels of about 30 ps at SS); the built tree is deeper, 322 to
387 ps at SS in release 1.1. The data on the pins is valid from 350 ps after one rising
edge to 0 ps after the next, that is from 350 ps to 1000 ps, and the falling edge
reaches the flip-flops at ``H`` + ``L``, where ``H`` is the time that
``link_clk`` stays high. The functional constraints time ``H`` from 450 to
550 ps (a duty cycle of 45 to 55%) by 50 ps more uncertainty, setup and hold, on
every path from one edge of ``link_clk`` to the other. The figures use 20 ps
(latest) and 5 ps (earliest) of wire from the pins, 25 ps of setup, 70 ps of
clock-to-output at SS, the uncertainties of 30 ps (setup) and 8 ps (hold), and
the 5% derate on ``L``.

.. list-table:: Receive capture
   :header-rows: 1
   :widths: 28 10 40 22

   * - Check
     - Corner
     - Slack
     - Estimate
   * - setup at the falling edge, ``H`` = 450
     - SS
     - 450 + 0.95 L - 350 - 20 - 25 - 30 = 25 + 0.95 L
     - 215 ps (L = 200)
   * - hold at the falling edge, ``H`` = 550
     - FF
     - 1000 + 5 - 550 - 1.05 L - 8 = 447 - 1.05 L
     - 321 ps (L = 120)
   * - hold at the falling edge, ``H`` = 550
     - SS
     - 447 - 1.05 L
     - 237 ps (L = 200)
   * - falling edge to R1, ``H`` = 550
     - SS
     - 450 - 0.1 L - 70 - 10 - 25 - 30
     - 295 ps
   * - hold, if captured on the rising edge instead
     - FF
     - 0 + 5 - 1.05 L - 8 = -3 - 1.05 L
     - -129 ps (L = 120)

A rising-edge capture would fail hold by the whole insertion delay, because the
data may change at 0 ps. The falling edge puts the capture near the middle of the
650 ps window. Together with the transmit side below, the registers at the PCS
face work over the timed duty-cycle range for any insertion delay from 0 ps to
425 ps: hold at the falling edge with ``H`` = 550 gives ``L`` below
447 / 1.05 = 425.7 ps, and the layout metrics hold the PCS-face registers to
425 ps. If you build the tree so that they are clocked later, the falling-edge
hold fails first.

Units
-----

The block is split into four units under the top module: the transmit path, the
receive path and link control in the link domain, and the ring node in the ring
domain. Every link-domain unit receives ``clk`` (the muxed link clock) and
``rst`` (active high and synchronous, from the reset pipeline, at least 2 cycles
long as the unit sees it). Every flip-flop
resets synchronously except those of the reset synchronizer, which assert
asynchronously. Wide data registers (beats and messages) have no reset, and every
control register has one. A unit that loads wide registers under an enable does
so through the clock-gate wrapper and receives ``scan_en`` for it.

The transmit path ``cxl_tx_path`` (instance ``u_tx``) runs from the channel
transmit ports to the PCS pins. It owns the ingress buffers, ARB/MUX, packer,
beat builder, transmit select, CRC, FEC and the T5 output register, and the
replay control with the eight replay SRAM wrappers. Link control tells it when to
send, whether to build init flits, which ack to merge, the next sequence number,
whether the window is full, which channels have credits, and when to replay. It
reports every grant, the start of every new payload flit, every merged header
and whether a replay is under way.

The receive path ``cxl_rx_path`` (instance ``u_rx``) runs from the PCS pins to
the channel receive ports. It owns the capture registers, delay line, syndromes,
error evaluation, correction, CRC, dispatch with speculative writes and rollback,
the three queues with their ten SRAM wrappers, and egress. At R8 it reports every
completed flit to link control with its verdict, type, ack field, init seen bit,
sequence number and the far end's freed counts. It gives the transmit path its
own freed counts for the control slot.

Link control ``cxl_link_ctrl`` (instance ``u_link``) holds the INIT and RUN
states with the seen bit, the sequence numbers ``A``, ``N`` and ``E``, ack and
nak, the replay request and timer, the credits and the status counters. The ring
node ``cxl_ring_node`` (instance ``u_ring``) holds the ring registers. The top
module ``cxl_ll`` instantiates ``u_pcs``, the clock muxes, the ``link_clk_out``
buffer, the reset synchronizers and pipelines, and the settings and counter
crossings.

.. list-table:: Unit boundaries
   :header-rows: 1
   :widths: 18 34 48

   * - Unit
     - Inputs from other units
     - Outputs to other units
   * - ``u_tx``
     - ``lc_send_enable``, ``lc_init_mode``, ``lc_init_seen``, ``lc_ack_cmd``,
       ``lc_ack_seq``, ``lc_next_seq``, ``lc_window_full``,
       ``lc_credit_nonzero``, ``lc_replay_req`` with ``lc_replay_seq``,
       ``arb_weight_io``, ``arb_weight_cachemem``, ``rx_freed_cache``,
       ``rx_freed_mem``, ``rx_freed_io``
     - ``tx_grant`` (one pulse per granted message), ``tx_payload_start``,
       ``tx_header_taken`` with ``tx_header_cmd``, ``tx_replay_active``, and
       ``tx_beat``, ``tx_valid`` and ``tx_first`` to ``u_pcs``
   * - ``u_rx``
     - ``lc_expect_seq``, ``lc_payload_enable`` (a payload flit with sequence
       ``E`` may commit), ``lc_restart`` (set each own freed count to its queue's
       free entries), and ``rx_beat``, ``rx_valid`` and ``rx_first`` from
       ``u_pcs``
     - at R8 ``rx_flit_valid`` with ``rx_flit_good``, ``rx_flit_type``,
       ``rx_ack_cmd``, ``rx_ack_seq``, ``rx_init_seen``, ``rx_seq``,
       ``rx_remote_freed_cache``, ``rx_remote_freed_mem``,
       ``rx_remote_freed_io`` and ``rx_flit_accepted``, then ``rx_corrected``
       with ``rx_corrected_valid``, and the own ``rx_freed_cache``,
       ``rx_freed_mem`` and ``rx_freed_io`` to ``u_tx``
   * - ``u_link``
     - the reports of ``u_tx`` and ``u_rx``, ``link_up``, the settings from the
       ring domain
     - the ``lc_*`` controls, ``STATUS`` and the counters to the ring domain
   * - ``u_ring``
     - ``ring_in_valid``, ``ring_in_data``, ``STATUS`` and counters from the
       crossing
     - ``ring_out_valid``, ``ring_out_data``, settings to the crossing

The SRAMs, clock gates, clock muxes and synchronizers are used only through
their wrappers: ``cxl_replay_sram``, ``cxl_queue_sram``, ``cxl_clock_gate``
(around ``ICGx1_ASAP7_75t_L``), ``cxl_clock_mux``, ``cxl_sync2`` and
``cxl_reset_sync``.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 30 12 12 30

   * - Clock
     - Source
     - Period
     - Mode
     - Sinks (estimate)
   * - ``link_clk``
     - output pin ``u_pcs/link_clk``
     - 1.000 ns
     - func
     - about 10,400 flip-flops, 8 replay SRAM and 20 queue SRAM clock pins
   * - ``ring_clk``
     - port ``ring_clk``
     - 5.000 ns
     - func
     - about 400 flip-flops
   * - ``scan_clk``
     - port ``scan_clk``
     - 10.0 ns
     - shift
     - every scanned flip-flop
   * - ``link_clk_out``
     - generated at the port from the muxed link clock
     - 1.000 ns
     - func
     - the transaction layers

``ring_clk`` is asynchronous to ``link_clk``. A ``cxl_clock_mux`` sits at the
root of each tree. The link mux takes ``u_pcs/link_clk`` and ``scan_clk``, the
ring mux takes ``ring_clk`` and ``scan_clk``, and both select ``scan_clk`` while
``test_mode`` is 1. The link mux is placed next to the ``link_clk`` pin at the
centre of the PCS face. The PCS Liberty gives every data pin against that output
pin, so the PCS-face registers are timed from the same point as the rest of the
tree.

Sign-off holds ``test_mode`` and ``scan_en`` by case analysis (both 0 in
``func``, both 1 in ``shift``). The flow's own SDC leaves ``scan_en`` free,
because a gate whose SE is held at 1 passes no edge in OpenSTA and its registers
would then get no hold repair. In ``shift`` the PCS is held in reset, so its
transmit pins are declared false paths for that reason, and its receive pins
reach only deselected scan inputs. The channel and ring ports have no budget in
``shift`` and no functional clock runs, so their inputs and outputs are bounded
by one link period with no hold relation to the outside.

The SRAM clock pins are clocked about 40 ps ahead of the flip-flops. Every SRAM
input needs 50 ps of hold, and the lead covers it without hold buffers on some
2,000 inputs (see the timing budgets below).

The clock-tree stage (``flow/cts.tcl``) first repairs slew, capacitance and
fanout on the stitched design. It then splits the port registers of the channel
ports into clusters of at most 20 registers and 30 um by place, and gives each
cluster a copy of its clock gate or, for free registers, a buffer of its own. It
takes the SRAM clock pins, ``link_clk_out`` and the cluster drivers off the link
clock, builds both trees from the mux outputs with ``BUFx12`` and clock wires
estimated as M5, and hangs everything it took off on the register tree, each
through a tap buffer on the tap whose arrival gives the wanted offset from the
mean register arrival ``M``: the lead for each SRAM and the stated lead for
``link_clk_out``. A gated register sits a gate and two or three buffer levels
below its gate, so each remaining clock gate is moved up the tree to the tap
whose arrival brings its registers to the free ones. Each replay SRAM's lead is
set from its own write and read slack, between 20 and 60 ps. These taps are
corrected against ``M`` in six passes. A tap buffer sits at its tap and drives
the wire to its pins, so a far pin's slew is set by that wire's resistance: in
power-3, two SRAM clock taps 202 and 210 um long read 348 and 366 ps at SS
(limit 320 ps) where the buffer's own output read 147 ps. A non-default rule
of twice the width and spacing on M4 to M7 for such nets left Rect Only markers
on M4 and M5 that the detailed route did not clear (power-5). A pin more than
150 um from its tap is therefore fed through a second ``BUFx4`` halfway along,
on the diagonal of points as far by wire from both ends, at the point nearest
its centre that lies off the macros. The repeater is in place while the passes
correct the taps, so its delay is trimmed with the rest; a re-hung pin drops
its repeater and may gain a new one. The forwarded clock's wrapper gets none,
since its own step moves the buffer at its tap.

The port clusters aim at 10 ps ahead of ``M``. Each is hung on a near tap at
least 20 ps early, chosen by earliness plus 0.5 ps per um, and ``BUFx2`` delay
buffers at its driver's input make up the rest; in each pass an early cluster
gains buffers, a late one loses them, and a late one without any takes an earlier
tap in the first four passes. Every pass reads all arrivals before it edits. In
route-2, with every cluster re-hung on the nearest tap in each pass, the port
registers spread from -62.8 to +52.4 ps around ``M`` at SS (run cts-2); with this
scheme the cluster means came within -14.6 to +18.4 ps of their target and the
port skew to 25.8 ps at SS (run cts-3). The link clock reached its registers at
299.6 ps on average at SS there (287.3 ps in route-2, 338.6 in route-1).

Hold is repaired in both modes: with the flow's functional constraints, and in
a stage of its own (``flow/shift_hold.tcl``) with the shift constraints, in which
``scan_clk`` drives both trees and the settings crossing has a hold check across
trees about 170 ps apart.

Timing is repaired three times: at SS and FF after the tree, with estimated wires,
again on the global route's own wires before detailed routing, and once more on
the extracted wires of the routed design, by an ECO stage (``flow/eco.tcl``) that
routes only the nets it touched. The extraction for that stage runs in a session
of its own, because extraction re-encodes the routed wires.

Forwarded clock
~~~~~~~~~~~~~~~

The muxed link clock leaves the block on ``link_clk_out`` at the centre of the
north edge, through a clock-buffer wrapper so that it stays a clock net. The
transaction layers' tree starts at that port and can only add delay. Their
registers must be clocked at this block's mean register arrival ``M``, because
the channel port budgets are set against ``M``. With ``D`` the insertion delay
of their tree, the port must therefore switch at ``M - D``, so ``link_clk_out``
must lead the mean register arrival by exactly ``D``, at SS and at FF.

The block states ``D`` for SS and FF, with a tolerance, in the interface
specification (section Forwarded clock): 120 +/- 15 ps at SS and 73 +/- 10 ps at
FF. The tree stage hangs the wrapper's input on a tap of the register tree near
that lead, but it times both corners in one session, and there a generated
clock's latency mixes them: in route-2 it read the lead as 123.6 ps at SS, and
the final design had 66.5 ps at SS and 46.4 ps at FF (signoff-2). A step of its
own after the tree stage's repair (``flow/clock_out_trim.tcl``) therefore times
SS alone, moves the tap buffer ahead of the wrapper to an earlier tap while the
lead is short (where no tap is early enough, it first makes that buffer a
BUFx12f, which drives the wire to the wrapper at the north edge), and adds whole
delay buffers while the lead exceeds its aim by one or more; a second session
times FF alone and reports the lead there. In cts-3 it read 96.2 ps at SS, moved
the tap from 57.8 to 21.8 ps and reached 113.6 ps, with 71.0 ps at FF. A larger ``D``
would need a later ``M``, and the PCS-face registers then lose hold margin at the
falling edge (``L`` must stay below 425 ps). ``make check-clock-out``
compares the port's arrival with ``M`` at both corners against the stated figures
on the final design.

Resets and crossings
--------------------

Each domain has its own active-low reset, ``link_rst_n`` and ``ring_rst_n``. A
``cxl_reset_sync`` asserts its output asynchronously and releases it after two
edges of its clock. One pipeline register then distributes it to the units, and
the ready outputs are registered, so ready rises in the fourth cycle after the
release. While ``test_mode`` is 1 the synchronizers are bypassed. The PCS
``rst_n`` is low while ``link_rst_n`` is low or ``test_mode`` is 1.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 18 18 64

   * - Reset
     - Minimum
     - Derivation
   * - ``link_rst_n``
     - 16 cycles (16 ns)
     - 2 synchronizer cycles, 1 pipeline cycle and 2 cycles at the units make 5.
       The 16 cycles also hold the link side of the settings crossing in its
       reset state, and the link reset that the counter crossing's ring side
       reads, for more than two ``ring_clk`` periods (10 ns), so the ring side
       is sure to sample them.
   * - ``ring_rst_n``
     - 8 cycles (40 ns)
     - 5 cycles as above, with 3 cycles of margin. 40 ns is 40 link periods, far
       longer than the link side needs to see it.

Settings (the arbiter weights, the replay timeout and the link enable) cross from
the ring domain to the link domain, and ``STATUS`` and the counters cross the
other way. Each crossing is a four-phase request and acknowledge handshake on
two-flop synchronizers, with the data word held stable while the request is up.
Both crossings run continuously, so a reset of either domain is followed by a
fresh copy without a new write. A request reaches the link side in about 3 link
cycles (3 ns), and an acknowledge returns in about 3 ring cycles (15 ns). The
four phases take two of each, about 36 ns or 7.2 ``ring_clk`` cycles.

.. list-table:: Crossing latency
   :header-rows: 1
   :widths: 30 40 30

   * - Crossing
     - Worst case
     - Limit in the interface specification
   * - settings, write response to the link domain
     - one round under way plus one capture, about 9 ``ring_clk`` cycles
     - 20 ``ring_clk`` cycles
   * - counters, age when read
     - two rounds, about 15 ``ring_clk`` cycles
     - 40 ``ring_clk`` cycles

The settings word held on the ring side is left out of the ring reset, since it
would otherwise change while the link side might be capturing it, and a link
setting could then be a mixture of old and reset bits. After a reset the next
round carries the values then current.

The counter crossing's handshake has no reset of its own and runs through a
reset of either domain alone: in a link reset its snapshots take the cleared
values, so that a read 40 ``ring_clk`` cycles into the reset gives them, and in a
ring reset the copy goes on being refreshed, so that the first read after the
release is current. Only while both domains are in reset, which the ring side
tells from the link reset through a two-flop synchronizer of its own, does the
ring side clear its copy and hold its acknowledge at 0. That also brings the
handshake to a known state from any start. The first request seen after it may
carry a snapshot that was never loaded, so it is acknowledged and not copied.
The snapshot still changes only at the start of a round, after the last
acknowledge has been seen to fall, so a ring read is never a mixture.

``link_up`` low from the PCS clears the link state as a link reset does. A link
reset loses every flit in flight in both pipelines, and the far end recovers
through the init exchange.

The link reset relies on ``link_clk`` running while the PCS is held in reset,
because every link-domain flip-flop resets synchronously and the 16-cycle
minimum counts link clock cycles. The PCS description does not say whether its
clock runs in reset, so this is listed as open.

Scan and clock gating
---------------------

All functional flip-flops are scan flip-flops on 16 chains between
``scan_in[15:0]`` and ``scan_out[15:0]``, stitched by location after placement
(``flow/scan_stitch.py``). The core is cut into 16 horizontal stripes of equal
flip-flop count, and each chain runs out and back across its stripe, so that it
starts and ends on the west side next to its ports. With about 11,800 scan
flip-flops a chain holds about 740, and a load takes about 7.4 us at 100 MHz.
ASAP7 scan flip-flops have only an inverted output, so the chains invert, and the
stage records each chain's length and parity in its report.

The 515 falling-edge flip-flops go at the head of their chains, so no chain
passes from a rising-edge flip-flop to a falling-edge one. The 184 ring-clock
flip-flops stay together in one chain. Where that chain passes to the link
clock tree, a lockup latch (``DLLx1``) holds the bit for half a cycle. No chain
ends on the first stage of a synchronizer, because its capture would then be
seen at a port. The reset synchronizer flip-flops are not scanned.

Wide registers that load under an enable (ingress entries, queue head registers
and the crossing words) are clocked through ``cxl_clock_gate``, whose SE pin is
driven by ``scan_en`` so that every gated register shifts. The pipeline registers
T1 to T5 and the delay line load in every cycle of a flit and are not gated.

Memories
--------

.. list-table:: Memories
   :header-rows: 1
   :widths: 18 20 8 54

   * - Group
     - Cell
     - Count
     - Organization
   * - replay buffer
     - ``fakeram_256x128``
     - 8
     - two banks of four, one 512-bit beat per row, 4 rows per flit,
       REPLAY_FLITS = 128, bank from bit 6 of the slot
   * - CXL.cache queue
     - ``fakeregfile_128x64``
     - 4
     - 128 entries of 256 bits
   * - CXL.mem queue
     - ``fakeregfile_128x64``
     - 4
     - 128 entries of 256 bits
   * - CXL.io queue
     - ``fakeregfile_128x64``
     - 2
     - 128 entries of 128 bits
   * - PCS
     - ``cxl_pcs``
     - 1
     - black box with its own LEF, Liberty and Verilog stub

Both SRAM types return read data one cycle after the edge that samples the read,
and a read and a write of one address in one cycle return the old data. Both clock pins of each
queue SRAM are on the link clock, and its write mask is tied to all ones.
Access time is 218 ps, with 50 ps of setup and hold. These are the typical-only
figures of the SRAM views, so they carry a 10% derate and every result that rests
on them is an estimate.

REPLAY_FLITS may be 64 (one bank) or 128 and is set after the first synthesis to
come nearest the planned size. Throughput does not need 128. A flit takes 6 + 8
cycles to reach the far end's R8, up to 4 more until the far end's next flit
starts, and 6 + 8 back, so its ack returns after 32 cycles plus twice the one-way
latency ``D1`` of the PCS and channel. At one flit per 4 cycles the window must
cover ``(32 + 2 D1) / 4`` flits, which is 28 flits at 40 ns, and 64 flits suffice
up to 112 ns.

The queues must cover the credit loop. A message granted at cycle 0 reaches the
far end's PCS at 6 + ``D1``, commits and leaves an empty queue within 12 more
cycles, and its freed count leaves in the next flit within about 10 cycles. The
count then takes ``D1`` + 9 cycles back into the transmitter's credits, so the
loop is 37 + 2 ``D1`` cycles. A channel sending alone fills 4 pairs per flit,
one message per cycle, so 128 entries cover a loop of 128 cycles and ``D1`` up
to 45 ns. With CXL.cache and CXL.mem evenly mixed each channel averages 3.5
messages per flit, and ``D1`` may reach 54 ns. The testbench's link partner
runs at 40 ns.

Floorplan
---------

Sizes
~~~~~

.. list-table:: Macro area
   :header-rows: 1
   :widths: 30 26 10 34

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 8
     - 8 x 1,404.5 = 11,236
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 10
     - 10 x 280.9 = 2,809
   * - ``cxl_pcs``
     - 120 x 20
     - 1
     - 2,400
   * - total
     -
     -
     - 16,445

The standard cells are estimated at 8,000 um2. About 10,800 scan flip-flops at
0.365 um2 (``SDFHx1``) take 3,940 um2, about 14,300 XOR2 cells of the two CRC
engines and the two FEC sum trees at 0.131 um2 take 1,870 um2, and the other
25,000 cells at an average of 0.09 um2 take 2,250 um2, which makes 8,060 um2.

At 56% utilization the core must hold (8,000 + 16,445) / 0.56 = 43,650 um2. A
1.6:1 outline then has a width of sqrt(1.6 x 43,650) = 264 um and a height of
165 um. The outline is set at 265 x 165 um (43,725 um2, 55.9%). This is an
estimate. When the first synthesis gives its own cell area, you repeat the same
two steps with that area in place of 8,000 um2.

Placement
~~~~~~~~~

.. code-block:: text

   y=165 +------------------------------------------+-------+-------------+
         | MY|9|R0   MY|9|R0   MY|9|R0   MY|9|R0    | link  | queue SRAMs |
         | replay SRAMs, 170 x 84 um                | ctrl  | 71 x 72 um  |
    y=81 +------------------------------------------+       +-------------+
         | ingress, ARB/MUX, packer, beat builder,  |  dispatch, egress,  |
         | transmit select, CRC, FEC                |  delay line, CRC,   |
         |                                          |  FEC decode         |
    y=25 |            [ T5 registers | capture and R1 registers ]         |
         | ring node  +-----------------------------+                     |
         |            |  PCS 120 x 20, 5 um halo    |                     |
     y=0 +------------+-----------------------------+---------------------+
         x=0         72.5                        192.5                  265

The sketch is not to scale. The table gives the places.

.. list-table:: Placement
   :header-rows: 1
   :widths: 30 70

   * - Object
     - Place
   * - PCS
     - centred on the south edge (x 72.5 to 192.5 um, y 0 to 20 um), R0, with a
       5 um placement halo and a routing blockage for signals on M7 above it
   * - transmit output and receive input registers
     - the band directly above the PCS face and its halo, transmit west and
       receive east, about 5 um deep for the 514 T5 registers and 10 um for the
       1,028 receive capture registers
   * - replay SRAMs
     - a row along the north edge from the north-west corner, four facing pairs (MY on
       the west, R0 on the east, pins into a 9 um channel), 4 x (2 x 16.72 + 9)
       = 170 um wide and 84 um deep
   * - receive queue SRAMs
     - the north-east corner, five facing pairs in two rows (three pairs above
       two), 3 x (2 x 8.36 + 7) = 71 um wide and 2 x 33.6 + 4.8 = 72 um deep
   * - transmit logic
     - below the replay row and west of the PCS
   * - receive logic
     - east of the PCS and below the queues
   * - link control
     - the column between the replay row and the queues
   * - ring node and ring-side crossings
     - the south-west corner, next to the west-edge ports

All SRAM signal pins are on the macros' west edge on M4, so a facing pair puts
both macros' pins into one channel. The channels hold no rows and no power
straps, and a wire leaving a pin turns to a vertical layer to run along the
channel. The vertical layers in a channel are M3, M5 and M7, with pitches of
0.036, 0.048 and 0.064 um, which give 27.8 + 20.8 + 15.6 = 64.2 tracks per um.

.. list-table:: Pin channels
   :header-rows: 1
   :widths: 26 24 26 24

   * - Pair
     - Signal pins (LEF)
     - Width needed
     - Width used
   * - replay, 2 x ``fakeram_256x128``
     - 2 x 267 = 534
     - 534 / 64.2 = 8.3 um
     - 9 um (92% of tracks)
   * - queue, 2 x ``fakeregfile_128x64``
     - 2 x 210 = 420
     - 420 / 64.2 = 6.5 um
     - 7 um (93% of tracks)

The width assumes that every wire runs the length of its channel. The macros
block only M1 to M4, so wires can also leave over them on M5 to M7, and this is
where the margin comes from. The pins enter the channel on M4 at 0.288 um
(replay) and 0.144 um (queue) spacing, which is 6 and 3 M4 tracks of 0.048 um,
so the horizontal direction is not the limit. The first placement's congestion
map checks both channel kinds.

The north edge is 265 um long. The replay row and the queue block take 170 + 71 =
241 um of it, and the remaining 24 um hold link control. A single row of all 18
macros would have needed 8 x 16.72 + 10 x 8.36 + 4 x 8.3 + 5 x 6.5 = 283 um.

Pins
~~~~

Counted port by port, the transmit ports have 646 pins (258 for CXL.cache, 258
for CXL.mem and 130 for CXL.io) and the receive ports as many, so with
``link_clk_out`` the north edge carries 1,293 pins. They are placed on the
vertical layers M5 and M7, at a minimum pitch of 0.192 um on each layer (4 M5
tracks and 3 M7 tracks), which gives 2 / 0.192 = 10.4 pins per um of edge.

.. list-table:: Edge pins
   :header-rows: 1
   :widths: 24 12 30 34

   * - Group
     - Pins
     - Layers and pitch
     - Span
   * - transmit ports
     - 646
     - M5 and M7, 0.192 um or more
     - x 3 to 171 um, over the replay row, bit by bit across the three
       channels, 0.52 um per layer
   * - ``link_clk_out``
     - 1
     - M5
     - x 172 um, the replay row's east end
   * - receive ports
     - 646
     - M5 and M7, 0.192 um
     - x 173 to 266 um, above the queues
   * - ring, scan, clocks and resets
     - 136
     - M4 and M6
     - west edge, y 5 to 75 um, below the replay row

At the minimum pitch the 1,293 north pins need 124 um of the 265 um edge, which
could take about 2,750 at that pitch.

The transmit pins are ordered by bit and then by channel (``cache_tx_data[N]``,
``mem_tx_data[N]``, ``io_tx_data[N]``). Bit N of every channel is written into the same
two replay lanes, so the ingress registers of each bit sit above the lanes they feed,
and the replay write data need not cross the block. With the channels one after the
other, the CXL.io ingress registers were placed 100 um east of their lanes, and the
placed design had 108 global-route overflows and -27.7 ps of setup on the replay
write data. Bit order gave 0 overflows and +70.8 ps worst setup, with 12% less wire
(place-6).

The PCS face carries 1,031 signal pins: ``tx_beat``, ``tx_valid`` and
``tx_first`` (514) on the west half, ``rx_beat``, ``rx_valid`` and ``rx_first``
(514) on the east half, and ``link_clk``, ``rst_n`` and ``link_up`` near the
centre. That is 514 pins in 60 um, 8.6 per um, against 20.8 + 15.6 = 36.4 tracks
per um on M5 and M7 just above the halo, so the escape takes about a quarter of
them. M7 is free again beyond the PCS outline, and the registers sit within
15 um of the pins.

Power plan
----------

Static IR drop must stay within 2% of 0.7 V, which is 14 mV on each rail,
including at the PCS power pins. The block is one level, so the whole 14 mV is
its own, measured from its M9 power pins, and the drop in the controller's grid
above those pins belongs to the top-level owner.

.. list-table:: Supply current at 0.7 V
   :header-rows: 1
   :widths: 40 20 20 20

   * - Load
     - Power (mW)
     - Current (mA)
     - Basis
   * - PCS
     - 63.0
     - 90.0
     - requirement
   * - 8 replay SRAMs at 4 mW
     - 32.0
     - 45.7
     - requirement
   * - 10 queue SRAMs at 2.5 mW
     - 25.0
     - 35.7
     - requirement
   * - standard cells
     - 40
     - 57
     - estimate
   * - total
     - 160
     - 229
     -

The cell figure is an estimate until the workload run gives the activity. It
comes from about 16 mW of clock (10,800 clock pins of 0.49 fF plus the tree, and
the flip-flops' internal power), about 15 mW of data switching in the XOR trees,
and a few mW of leakage, rounded up to 40 mW.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 12 14 12 18 44

   * - Layer
     - Direction
     - Width (um)
     - Pitch per net (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - row rails
     - cell rails
   * - M5
     - vertical
     - 0.12
     - 5.4
     - from the rails to M6, and onto the SRAMs' M4 pins
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - core straps
   * - M7
     - vertical
     - 0.544
     - 5.4 in the core, 1.536 over the PCS
     - from M6 and the PCS's M6 pins up to M8
   * - M8
     - horizontal
     - 2.0 in the core, 1.6 over the PCS
     - 10.8 in the core, 5.2 over the PCS
     - mesh
   * - M9
     - vertical
     - 2.0
     - 10.8, eleven VDD straps across the PCS
     - mesh and block power pins

No strap runs inside an SRAM pin channel. The SRAMs are fed by the M5 straps
that cross their bodies, about three per net over each replay macro.

The PCS LEF draws its supply pins as M6 straps 0.544 um wide across its full
width, seven VDD and six VSS, alternating every 1.28 um. Because no signal may
run over the PCS, M7 above it is given entirely to power. The PCS has a grid of
its own (``flow/pdn.tcl``): 77 pairs of M7 straps at 1.536 um, with a VSS strap on
the centre line, four M8 straps per net 1 um apart, and via arrays at every
crossing from its M6 straps up to M9. The core's M9 pin straps cross it every
10.8 um, eleven per net, and the stage stops if fewer than eight VDD straps do.

In sign-off 1, with one M8 strap pair and thin M7 over the PCS, its pins dropped
53.4 mV on VDD and 38.0 mV on VSS. More than half of that was in the single M8
strap and most of the rest in the two M7 straps nearest the centre. With the grid
above, the PCS alone at 90 mA drops 7.6 mV on VDD and 9.0 mV on VSS at its pins, by
the same analysis on the placed design. With the whole block's 246 mW, the worst
point was then two queue register files in the north-east, at 28.0 mV (VDD) and
22.2 mV (VSS), split about equally between M8 and M6, with the last core VDD M9
strap 14 um away.

The core grid was therefore made twice as dense on M7, M8 and M9. On the route-2
placement, with the flow's own activity estimate, the worst drop more than 18 um
north of the PCS fell from 33.4 to 15.7 mV on VDD and from 34.4 to 16.4 mV on VSS.
That estimate
gives the transmit FEC and CRC trees just north of the PCS about 150 uW a cell,
a hundred times a toggling gate's, because it propagates activity through deep
XOR trees, so its worst point (85 to 102 mV there) is not a figure of the design;
sign-off's drop uses the simulated workload's power. With this grid, sign-off
gave 1.68% (11.8 mV) for the whole block, against 4.06% with the sparser one, and
11.09 mV on VDD and 5.86 mV on VSS at the PCS pins (run route-3).

The first estimate of the drop, made for an M8 and M9 mesh at 10.8 um per net, follows
from the sheet resistance of M7 in the kit's RC
table (12.5 ohm/um at 0.032 um, 0.40 ohm per square), taken for M8 and M9 as
well, and from the kit's via resistances (8.2 ohm for V6 and V7, 6.3 ohm for V8). The
via counts are conservative (9, 12 and 36 cuts per crossing).

.. list-table:: Drop to the PCS pins (VDD, and VSS alike)
   :header-rows: 1
   :widths: 36 34 30

   * - Segment
     - Current
     - Drop (estimate)
   * - M9 to M8, 22 crossings
     - 4.1 mA each
     - 0.7 mV
   * - M8, 10.8 um between M9 straps
     - 45 mA per strap over 120 um
     - 1.1 mV
   * - M8 to M7, 50 crossings
     - 1.8 mA each
     - 1.2 mV
   * - M7 over 20 um
     - 3.6 mA per strap
     - 1.9 mV
   * - M7 to the PCS's M6, 175 crossings
     - 0.5 mA each
     - 0.5 mV
   * - total
     -
     - 5.4 mV (39% of 14 mV)

For the cells, the same arithmetic at three times the average current density
(3 x 2.7 = 8.0 uA/um2, for the XOR trees) gives about 5.3 mV from the M9 pins to
the M1 rails, of which the M6 and M7 straps take 1.8 mV. Each SRAM draws 5.7 mA
(replay) or 3.6 mA (queue) through 100 or more M4 pin crossings, which adds
under 0.5 mV. Both estimates leave more than half of the budget for what the
extracted grid shows. The grid takes about 7% of the M5 tracks, 14% of M6 and
12% of M7 in the core.

Timing budgets
--------------

Every budget below uses the same figures as the capture margins: ``L`` about
200 ps at SS and 120 ps at FF, 70 ps (SS) and 35 ps (FF) of clock-to-output,
25 ps of setup, 35 ps per XOR2 level at SS, uncertainties of 30 ps and 8 ps and
the 5% derate. All of them are estimates until the first placement, and you
should read each placed worst path against the budget of its row here.

PCS interface
~~~~~~~~~~~~~

The PCS views give ``tx_beat``, ``tx_valid`` and ``tx_first`` 250 ps of setup and
30 ps of hold against the ``link_clk`` pin. They give each receive output a
latest change of 350 ps and an earliest change of 0 ps, in every corner, so
setup is checked against the first and hold against the second.

.. list-table:: PCS interface
   :header-rows: 1
   :widths: 28 10 40 22

   * - Check
     - Corner
     - Slack
     - Estimate
   * - T5 to PCS, setup
     - SS
     - 1000 - 250 - 30 - (1.05 L + 70 + 20) = 630 - 1.05 L
     - 420 ps (L = 200)
   * - T5 to PCS, hold
     - FF
     - 0.95 L + 35 + 5 - 30 - 8 = 2 + 0.95 L
     - 116 ps (L = 120)
   * - PCS to falling edge, setup
     - SS
     - 75 + 0.95 L
     - 265 ps
   * - PCS to falling edge, hold
     - FF
     - 497 - 1.05 L
     - 371 ps

Channel ports
~~~~~~~~~~~~~

Channel inputs arrive 400 ps after the mean register arrival ``M`` and may change
0 ps after it, and outputs must arrive 400 ps before the next ``M``. ``dM`` is a
port register's clock arrival minus ``M``. The driver and the 90 um of wire to the
register take about 40 ps at SS and 15 ps at FF.

.. list-table:: Channel ports (M about 200 ps at SS, 120 ps at FF)
   :header-rows: 1
   :widths: 22 10 46 22

   * - Check
     - Corner
     - Slack
     - Estimate
   * - input setup
     - SS
     - 1000 + 0.95 (M + dM) - M - 440 - 25 - 30
     - 495 + dM ps less logic
   * - input hold
     - FF
     - M + 15 - 1.05 (M + dM) - 8
     - 1 - dM ps
   * - output setup
     - SS
     - M + 570 - 1.05 (M + dM) - 70 - 40
     - 450 - dM ps less logic
   * - output hold
     - FF
     - 0.95 (M + dM) + 40 - M - 8
     - 26 + dM ps

The clock tree therefore places the port registers from 20 ps ahead of the mean
to the mean (``dM`` from -20 ps to 0 ps). The inputs then keep 1 ps to 21 ps of
hold, and the flow repairs any remainder at FF.

The ring ports have 2.0 ns each way on the 5 ns ring clock and the scan ports
4.0 ns on the 10 ns scan clock. After clock-to-output, setup and uncertainty
that leaves about 2.9 ns and 5.9 ns inside the block, so these ports only need
the ring node near the west edge.

SRAM paths
~~~~~~~~~~

The SRAM clock pins lead the flip-flops by 40 ps. The 218 ps access, with the
10% derate, is 240 ps, and setup and hold become 55 ps.

.. list-table:: SRAM paths
   :header-rows: 1
   :widths: 26 52 22

   * - Path
     - Arithmetic
     - Slack
   * - replay read to T2, SS
     - data at 1.05 (L - 40) + 240, then about 250 um of buffered wire
       (125 ps), the bank and transmit select (60 ps) and the header merge
       (30 ps), against 1000 + 0.95 L - 25 - 30, so 532 - 0.1 L
     - 510 ps
   * - T1 beat to the replay SRAM inputs, SS
     - 0.95 (L - 40) + 1000 - 55 - 30 - (1.05 L + 70 + 125) = 682 - 0.1 L
     - 660 ps
   * - SRAM input hold, FF
     - 0.95 L + 35 + 5 - (1.05 (L - 40) + 55 + 8) = 19 - 0.1 L
     - 7 ps (without the lead, -35 ps)
   * - R4 to R7 message to a queue SRAM, SS
     - 0.95 (L - 40) + 1000 - 55 - 30 - (1.05 L + 70 + 150 correction
       + 50 select + 60 wire) = 547 - 0.1 L
     - 525 ps

The replay read path, which the requirements list as a risk, fits with about
half a cycle to spare. The lead turns a hold miss on every SRAM input into a
small positive slack.

CRC-64 and FEC trees
~~~~~~~~~~~~~~~~~~~~

The CRC polynomial is ``x^64 + x^4 + x^3 + x + 1``. Counting the ones in the
576-input update matrix, before any sharing of terms, gives its XOR2 count. The
same count for a dense polynomial shows why the sparse one was chosen. Its
error detection was checked over the 2,000 protected bits (bytes 0 to 249). No
error pattern of two, three or four bits leaves a zero remainder, so its minimum
distance is at least 5.

.. list-table:: CRC update cost
   :header-rows: 1
   :widths: 34 22 22 22

   * - Polynomial
     - XOR2 per update
     - Widest row (inputs)
     - XOR2 depth
   * - ``x^64 + x^4 + x^3 + x + 1``
     - 4,918
     - 110
     - 7
   * - ECMA-182 (dense)
     - 18,550
     - 321
     - 9

Each of the two CRC engines is therefore about 4,900 XOR2, and each FEC sum tree
(transmit parity and receive syndromes) is about 2,230 XOR2 per beat (3 x 8 bits
of ``C(1)`` and of ``C(alpha)`` over the 22, 21 and 21 bytes of each class, with
the widest row at 94 inputs, depth 7).

.. list-table:: Flit-wide logic paths at SS
   :header-rows: 1
   :widths: 28 12 36 24

   * - Path
     - Stage
     - Depth
     - Slack (estimate)
   * - CRC update
     - T3
     - 7 XOR2, 245 ps
     - 560 ps
   * - FEC with CRC fold and insertion
     - T4
     - 7 + 1 + 3 + 1 = 12 levels, 420 ps
     - 385 ps
   * - syndromes
     - R2
     - 7 XOR2, 245 ps
     - 560 ps
   * - error evaluation
     - R3
     - log table, subtraction modulo 255 and compare, about 17 simple levels
       at 25 ps, 425 ps
     - 380 ps
   * - correction and CRC update
     - R4 to R7
     - 5 + 7 = 12 levels, 420 ps
     - 385 ps

Each slack is 1000 - 70 - 25 - 30, less 20 ps for the derate on ``L``, 50 ps of
wire across the 512-bit bus, and the logic. None of these paths needs an extra
stage, which is as well, since the latency limits leave none to spare.

Cell budget
-----------

.. list-table:: Cell budget per unit
   :header-rows: 1
   :widths: 38 14 14 34

   * - Unit
     - Cells (estimate)
     - Flip-flops (estimate)
     - Main logic
   * - transmit ingress buffers and ARB/MUX
     - 3,000
     - 1,320
     - two entries per channel, weights
   * - packer and beat builder
     - 5,000
     - 610
     - slot multiplexers over 512 bits
   * - transmit select, CRC, FEC and output
     - 12,000
     - 2,270
     - 4,918 + 2,230 XOR2, 512-bit select
   * - replay control and SRAM wrappers
     - 1,000
     - 60
     - slot and bank addressing
   * - receive input and delay line
     - 8,796
     - 4,143
     - 514 falling-edge and 7 x 512 rising-edge
   * - receive FEC decode and correction
     - 6,071
     - 572
     - 2,230 XOR2, six log tables, 64 byte correctors
   * - receive CRC
     - 6,000
     - 180
     - 4,918 XOR2, 64-bit compare
   * - dispatch, queues and egress
     - 6,000
     - 1,400
     - pointers, rollback, head registers
   * - link control, ring node, crossings, resets
     - 3,000
     - 760
     - sequence, ack, credits, counters
   * - buffers and repair
     - 4,500
     - 0
     -
   * - total
     - 55,367
     - 11,315
     -

The rows of the receive input and delay line and of the receive FEC decode and
correction are not estimates. They give the counts of the synthesized netlist of
the frozen RTL (``u_input`` and ``u_delay_line``, and ``u_syndrome``,
``u_error_eval`` and ``u_correct``). They include the inverter that synthesis
adds on the output of every flip-flop, because the flip-flops that it may use
have only an inverted output, so the delay line has about twice as many cells as
flip-flops.

SLVT cells are at most 35% of all cells. The first synthesis counts the cells per
unit against this table and sets REPLAY_FLITS.

Verification
------------

A Python reference model implements the flit format, CRC-64, the Reed-Solomon
encoder and single-error decoder, the arbitration and the link control rules. The
testbench uses it as its scoreboard and vector source.

Two Murphi models run under ``make model``, outside CI, before the link control
and replay RTL. ``link_protocol`` has two ends over a channel that corrupts and
drops flits, with payload, idle and init flits, cumulative ack, nak, go-back-N
replay, the replay timer, freed counts and a link reset or ``link_up`` drop at
one end. It checks exactly-once, in-order delivery, that credits plus occupied
entries plus messages in flight never exceed the queue size, and freedom from
deadlock, and it treats an unexpected message as an error. It is reduced to one
channel, one message per flit and the smallest sequence, window and queue sizes
at which requests collide, and it leaves out the FEC, the CRC arithmetic and the
slot placement (a bad flit is a flag). ``tx_replay_pipeline`` follows T0 to T2
and the replay SRAM cycle by cycle, with only the stalls and bypasses stated
here, and checks that every beat sent is the beat stored for its sequence number
and that no cycle makes two SRAM accesses. Each counterexample becomes a
testbench case.

The self-checking testbench drives the block through a behavioral PCS and a link
partner written from the interface specification. The behavioral PCS generates
the link clock at the period that it is given and changes its receive outputs at
a random time from 0 ps to 350 ps after each rising edge. Every run asserts the
transmit latency of 6 cycles, the receive latency of at most 8 cycles to the
queue write ports and at most 12 to the receive ports, one write per queue per
cycle, and no transfer while in reset, and the bench ends with ``BENCH PASS``.

The receive latency to the write ports is measured inside ``cxl_rx_path``,
because the bench cannot see the queues. The measurement is simulation code,
which synthesis skips. It samples the PCS pins on the falling edge, as the
capture registers do, and notes the cycle of each flit's last beat. Every
message that then reaches a queue's write port is asserted to arrive at most 8
cycles after the last beat of its flit, which covers the first message that the
specification names. At the end of the run it prints the largest latency as
``FIGURE rx_write_port_latency_max_cycles`` (7 cycles, at R7). The bench itself
measures the port latency on the first message of a flit that finds its queue
empty with ready at 1, and prints ``FIGURE rx_port_latency_max_cycles``.

.. list-table:: Testbench runs (``+test=NAME``)
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it drives
   * - ``workload``
     - sustained traffic with CXL.cache and CXL.mem evenly mixed, printing
       ``FIGURE tx_line_rate_pct`` and ``FIGURE rx_line_rate_pct``, and the
       activity for power
   * - ``errors``
     - correctable errors in every codeword and field, uncorrectable and
       miscorrected flits, misplaced slots, cut flits, a bad flit followed
       directly by a good one
   * - ``replay``
     - nak, lost nak, timer replay, nak during a replay, a replay directly after
       a new flit in the same bank
   * - ``credits``
     - credit exhaustion, transaction layer not ready, full queues, a double-error
       flit against a full queue
   * - ``ring``
     - ring accesses, weights changed in mid-traffic with the eight-flit bound
       asserted, counters
   * - ``reset_link``
     - link reset alone in mid-traffic, at the minimum length from a random
       state, in each cycle of a settings and a counter transfer, and an access
       in the first cycle after it
   * - ``reset_ring``
     - the same for the ring reset
   * - ``reset_both``
     - both resets together
   * - ``partner``
     - the link partner restarts alone or drops ``link_up``, with 40 cycles of
       one-way latency and inits in flight, and with messages left in its queues
   * - ``idle_error``
     - one-way traffic in which an idle flit from the partner arrives
       uncorrectable
   * - ``restart_hold``
     - init flits with seen 1 still in flight around the block's first payload
       flit after a link reset, a ``link_up`` fall and ``LINK_CTRL.enable`` at
       0, and init flits sent just inside and just after the restart hold
   * - ``scan``
     - ``test_mode`` at 1 with ``scan_clk`` at 10 ns. The run first stops both
       clock trees while every ready, receive valid and ``ring_out_valid``
       register holds 1, then asserts both resets, and every one of these
       outputs must fall with no clock edge.

Beyond the sign-off command, the project's own scripts run a scan shift
simulation through every chain, a four-state simulation in which no control
output is unknown after reset, a proof that ``ring_out_valid`` stays 0 through
a ring reset of the minimum length from any start state, and the checks of
utilization, SLVT share, IR drop at the PCS pins and clock arrival at the port
registers. A CI script holds the placed design to this floorplan.

Open items
----------

The items below are those of release 1.2 (commit 7b7fe88, run release-1.2).
The lead of ``link_clk_out``, the outline and REPLAY_FLITS, the cell power and
IR drop, and release 1.2's power recovery were open in this plan and are
closed: the tree stage builds the port's lead to the stated insertion delay
(113.2 ps at SS, 64.6 ps at FF in release-1.2), the outline is 267.84 x
169.02 um with 128 replay flits from the RTL freeze, the workload run's drop
is 1.58% on VDD and 1.56% on VSS, and release 1.2 signs off with 44.0 mW of
standard-cell power against 45.6 mW and 1,937 hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Needed to close it
   * - port register offsets
     - a per-cluster delay that moves the SS and FF arrivals differently, since
       the clusters' SS and FF offsets differ by up to 20 ps
   * - earliest change of the receive outputs
     - the SerDes team's figure, with 0 ps used until then
   * - PCS duty cycle and clock in reset
     - confirmation that ``link_clk`` stays high for 450 to 550 ps of its
       period (45 to 55%, the range that the functional constraints time) and
       keeps running while ``rst_n`` is low
   * - SRAM timing and power
     - typical-only views with a 10% derate, so every figure that rests on them
       stays an estimate
